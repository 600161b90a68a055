"""Picture of the clk tree over the floorplan, from the lines written by flow/clock_picture.tcl.

Draws the die outline and the SRAM outlines, one line from each clock cell to each of its loads,
coloured by the load's depth below the clk pin, and the clock sinks as dots. Usage:

    $PYTHON_EXE flow/clock_picture.py LINES OUT.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

# colour of each depth from the clk pin: root and trunk, three distribution levels, taps,
# gates and matching buffers, leaves, then sinks
LEVEL_COLOURS = [0xD02020, 0xE06000, 0xE0A000, 0xA0A000, 0x20A020, 0x2080E0, 0x8040C0, 0x909090]
SINK_COLOUR = 0x404040
OUTLINE_COLOUR = 0x000000


def read_lines(path):
    die, macros, edges, sinks = None, [], [], []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                sys.exit(f"clock_picture: {path}:{number}: not a number in: {line.strip()}")
            if kind == "die" and len(numbers) == 4:
                die = numbers
            elif kind == "macro" and len(numbers) == 4:
                macros.append(numbers)
            elif kind == "edge" and len(numbers) == 5:
                edges.append((int(numbers[0]), numbers[1:]))
            elif kind == "sink" and len(numbers) == 2:
                sinks.append(numbers)
            else:
                sys.exit(f"clock_picture: {path}:{number}: unknown line: {line.strip()}")
    if die is None or not edges or not sinks:
        sys.exit(f"clock_picture: {path} has no die, edge or sink line")
    return die, macros, edges, sinks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_picture.py LINES OUT.png")
    source, out = sys.argv[1:]
    die, macros, edges, sinks = read_lines(source)
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("clock_tree")

    def layer(number):
        return layout.layer(number, 0)

    outline = layer(1)
    for box in [die] + macros:
        top.shapes(outline).insert(db.DBox(*box))
    sink_layer = layer(2)
    for x, y in sinks:
        top.shapes(sink_layer).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    levels = max(level for level, _ in edges) + 1
    for level, (x0, y0, x1, y1) in edges:
        width = max(1.0, 8.0 - 1.2 * level)
        top.shapes(layer(10 + level)).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "clock_tree"
    view.clear_layers()
    entries = [(1, OUTLINE_COLOUR, "die and SRAMs", False), (2, SINK_COLOUR, "sinks", True)]
    entries += [(10 + level, LEVEL_COLOURS[min(level, len(LEVEL_COLOURS) - 1)], f"level {level}", True)
                for level in reversed(range(levels))]
    for number, colour, name, filled in entries:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if filled else 1
        props.width = 1
        props.xfill = False
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, 900, 900)
    print(f"{out}: {len(edges)} clock edges over {levels} levels, {len(sinks)} sinks, {len(macros)} SRAMs")


if __name__ == "__main__":
    main()

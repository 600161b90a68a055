"""Picture of the ECO's neighbourhood: met1 to met3 and the cell outlines of the final GDS in a
window around the new cells, which are outlined in red. Usage:

    $PYTHON_EXE flow/eco_picture.py GDS CELLS.json X1 Y1 X2 Y2 OUT.png
"""
import json
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    ((236, 0), 0xC0C0C0, "boundary"),
    ((68, 20), 0x9090FF, "met1"),
    ((69, 20), 0x3060FF, "met2"),
    ((70, 20), 0x30C030, "met3"),
]


def main():
    gds, cells_file, x1, y1, x2, y2, out = sys.argv[1:]
    x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
    view = lay.LayoutView()
    index = view.load_layout(gds, True)
    view.clear_layers()
    for (layer, datatype), colour, name in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    markers = []
    for name, cx1, cy1, cx2, cy2 in json.load(open(cells_file)):
        marker = lay.Marker(view)
        marker.set(db.DBox(cx1, cy1, cx2, cy2))
        marker.color = 0xFF0000
        marker.frame_color = 0xFF0000
        marker.line_width = 3
        marker.dither_pattern = 5
        markers.append(marker)
    view.save_image(out, 900, int(900 * (y2 - y1) / (x2 - x1)))
    print(f"{out}: {gds}, window ({x1}, {y1}) to ({x2}, {y2}) um")


if __name__ == "__main__":
    main()

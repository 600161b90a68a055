import os

import pya

width = int(globals().get("width", "900"))
height = int(globals().get("height", "700"))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("draw-cell-box-text", "false")
index = view.load_layout(gds, False)
view.load_layer_props(layers)

# met2 and met3, which carry only signals, and the outlines; the rails and straps would hide the rest
shown = {(69, 20), (70, 20), (235, 4)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(node, properties)
    node.next()

# routing of the top cell only, with cells and macros as outlines
view.min_hier_levels = 0
view.max_hier_levels = int(globals().get("depth", "1"))
box = top.dbbox()
margin = 20.0
target = pya.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin)
view.save_image_with_options(png, width, height, 0, 1, 0, target, False)
print("%s: %s, %.2f x %.2f um" % (png, os.path.basename(gds), box.width(), box.height()))

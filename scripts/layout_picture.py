# Layout picture of a level from the instance boxes that layout_boxes.tcl writes
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "cell", "tile", "sram", "hot"], 1)}

with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        shape = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                       db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.5))
        else:
            top.shapes(layers[kind]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
colors = {"die": 0x000000, "cell": 0x9fb8d8, "tile": 0x2f5f9f, "sram": 0xc0504d, "hot": 0xff9900}
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer + 1}/0@1"
    properties.source_layer_index = layer
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
height = int(sys.argv[4]) if len(sys.argv) > 4 else 320
view.save_image(image_path, width, height)

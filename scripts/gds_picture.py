"""Picture of a level's GDS (python gds_picture.py GDS PNG WIDTH HEIGHT)."""
import sys

import klayout.lay as lay

gds_path, image_path, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()

# Metal layers only: the kit's implant and boundary layers cover every cell
metals = {19, 20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in metals and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(image_path, width, height)
print(f"{image_path}: {gds_path} at {width} x {height}")

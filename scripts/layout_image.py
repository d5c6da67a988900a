# ============================================================================
# layout_image.py
# Picture of a GDS with the kit's layer colours
# ============================================================================
import sys

import klayout.lay as lay

gds, layer_properties, image, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Routing layers only (met1 to met5 drawing), so wells and implants don't
# cover the wires
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = view.cellview(0).layout().top_cell().dbbox()
height = round(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(image, width, height)
print(f"layout image: {image} {width} x {height}")

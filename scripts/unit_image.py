# ============================================================================
# unit_image.py
# PNG picture of the placed cells, coloured by unit
# ============================================================================
import pya

colours = {
    "sram":       "#9e9e9e",
    "front_end":  "#1f77b4",
    "lane0":      "#d62728",
    "lane1":      "#ffbf00",
    "lane2":      "#808000",
    "lane3":      "#1a1aff",
    "lane4":      "#333333",
    "bank_port":  "#ff7f0e",
    "sequencer":  "#2ca02c",
    "selector":   "#8c564b",
    "statistics": "#9467bd",
    "message":    "#e377c2",
    "other":      "#17becf",
    "die":        "#000000",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
for number, name in enumerate(colours):
    layers[name] = layout.layer(number + 1, 0)

with open(units_csv) as source:
    for line in source:
        unit, x1, y1, x2, y2 = line.split()
        box = pya.Box(int(x1), int(y1), int(x2), int(y2))
        if unit == "die":
            top.shapes(layers[unit]).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                                      pya.Point(box.right, box.bottom), box.p1], 2000))
        else:
            top.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "units"
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if name != "sram" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1200, 760)

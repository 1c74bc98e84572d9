import pya

# klayout -zz -r flow/layout_image.py -rd boxes=BOXES -rd image=IMAGE.png
colors = {
    "die": 0x404040, "core": 0x808080, "macro": 0x4a6fa5, "blockage": 0xe0a030,
    "tap": 0x909090, "cell": 0x3fa34d, "flop": 0xc0392b, "pin": 0xffffff,
    "congestion": 0xff00ff,
}
order = ["die", "core", "blockage", "macro", "tap", "cell", "flop", "pin", "congestion"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
with open(boxes) as source:
    for line in source:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        if kind in ("die", "core"):
            for edge in (pya.DBox(x0, y0, x1, y0 + 0.3), pya.DBox(x0, y1 - 0.3, x1, y1),
                         pya.DBox(x0, y0, x0 + 0.3, y1), pya.DBox(x1 - 0.3, y0, x1, y1)):
                top.shapes(layers[kind]).insert(edge)
        else:
            top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(kind) + 1}/0"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0 if kind in ("macro", "cell", "flop", "tap", "pin", "congestion") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 700)

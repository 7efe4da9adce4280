# klayout -zz -r flow/lib/image.py -rd boxes=FILE -rd png=FILE
# Draws a placement from the boxes that flow/lib/report.tcl writes: one line per
# object, its class and its corners in um.
import pya

colours = {
    "die": 0x000000,
    "channel": 0xd08030,
    "block": 0x8c8c8c,
    "sram": 0x5a5a5a,
    "logic": 0x9fd49f,
    "buffer": 0xf0a040,
    "flop": 0x4c7fb8,
    "gate": 0xe02020,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for index, name in enumerate(colours):
    layers[name] = layout.layer(index + 1, 0, name)
with open(boxes) as file:
    for line in file:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("die", "channel") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.box()
width = 900
view.save_image(png, width, int(width * box.height() / box.width()))

# klayout -zz -r flow/lib/picture.py -rd gds=FILE -rd png=FILE
# Draws the routed layout's own wires on M2 to M5, without the cells' insides,
# so that the straps, the clock and the signal routes show.
import pya

colours = {
    "20/0": 0x9ec5e8,
    "30/0": 0x7fbf7f,
    "40/0": 0xf0a040,
    "50/0": 0xc03030,
}

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for source, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
box = view.box()
width = 600
view.save_image(png, width, int(width * box.height() / box.width()))

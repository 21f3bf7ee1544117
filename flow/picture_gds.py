# Layout picture of a level, from its GDS

import pya

# The GDS and the picture come from klayout -rd gds=FILE -rd picture=FILE;
# -rd size=WIDTHxHEIGHT sets the picture's pixels (the tile's by default)
gds_file, png_file = gds, picture  # noqa: F821
width, height = (int(n) for n in globals().get("size", "380x790").split("x"))

# Routing layers from M2 to M7, drawn solid, lowest first. The tile has
# nothing on M7; the top routes its vertical signals there.
layers = [
    (20, "#c8c8c8"),
    (30, "#7fa7d6"),
    (40, "#7cc47f"),
    (50, "#e0b050"),
    (60, "#d0605a"),
    (70, "#9a6fc0"),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
layout = view.cellview(0).layout()
for number, colour in layers:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layout.layer(number, 0)
    properties.source_cellview = 0
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = properties.frame_color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
print("picture_gds.py: wrote", png_file)

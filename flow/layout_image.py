import os

import pya

# Routed layout picture: met2 to met4 of the final GDS on white. met1, which
# carries the rails across every row, is left out so that the routing and the
# SRAM field show.
build = os.environ["BUILD_DIR"]
gds = os.path.join(build, "6_final.gds")
png = os.environ["IMAGE_PNG"]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
# sky130 drawing layers, lowest first so that the upper ones stay visible.
layers = [
    ("met2", 69, 20, 0xd89f9f),
    ("met3", 70, 20, 0x9fd8a6),
    ("met4", 71, 20, 0xc9a0dc),
]
for name, layer, datatype, color in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

box = view.cellview(0).layout().top_cell().dbbox()
width = 1200
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height}")

# ---------------------------------------------------------------------------
# cxp_gds_image.py  Picture of a routed GDS in KLayout
# ---------------------------------------------------------------------------

import os

import pya

gds_path = os.environ["IMAGE_GDS"]
png_path = os.environ["IMAGE_PNG"]
width = int(os.environ.get("IMAGE_WIDTH", "700"))

view = pya.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Metal layers only, upper layers drawn over the lower ones. ASAP7 GDS
# numbers: M1 19, M2 20, M3 30, M4 40, M5 50, M6 60, M7 70, pins 16 aside.
colors = {19: 0x9090c0, 20: 0x6fa0d8, 30: 0x58b058, 40: 0xd8b040,
          50: 0xd07030, 60: 0xb04090, 70: 0x505050}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    if number in colors and properties.source_datatype == 0:
        properties.fill_color = colors[number]
        properties.frame_color = colors[number]
        properties.dither_pattern = 1
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

bbox = view.active_cellview().layout().top_cell().dbbox()
height = int(width * bbox.height() / bbox.width())
view.zoom_box(bbox)
view.save_image(png_path, width, height)
print(f"cxp_gds_image: {png_path} {width} x {height}")

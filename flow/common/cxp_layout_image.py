# ---------------------------------------------------------------------------
# cxp_layout_image.py  Placement picture of a partition from its DEF
# ---------------------------------------------------------------------------

# klayout -zz -r cxp_layout_image.py, with CXP_IMAGE_DEF, CXP_IMAGE_LEFS
# (technology LEF first) and CXP_IMAGE_PATH (PNG) in the environment.
# The picture is redrawn from the instance boxes and the signal pins, since
# the cells' own shapes and names turn into a dark mass at this scale.

import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["CXP_IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
source = pya.Layout()
source.read(os.environ["CXP_IMAGE_DEF"], options)
top = source.top_cell()

# Picture layers
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
outline = picture.layer(1, 0)
cells = picture.layer(2, 0)
taps = picture.layer(3, 0)
macros = picture.layer(4, 0)
pins = picture.layer(5, 0)

canvas.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        layer = macros
    elif name.startswith("TAPCELL"):
        layer = taps
    else:
        layer = cells
    canvas.shapes(layer).insert(instance.bbox())

for index in source.layer_indexes():
    if source.get_info(index).name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(pins).insert(shape.bbox().enlarged(200, 200))

# Drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
styles = [
    (outline, 0x000000, 1),
    (cells, 0x4a78c8, 0),
    (taps, 0x9cb8e8, 0),
    (macros, 0x707070, 2),
    (pins, 0xd02020, 0),
]
for layer, color, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % picture.get_info(layer).layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = view.box()
height = 900
width = max(200, int(height * box.width() / box.height()))
view.save_image(os.environ["CXP_IMAGE_PATH"], width, height)

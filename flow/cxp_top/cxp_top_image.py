# ---------------------------------------------------------------------------
# cxp_top_image.py  Picture of the placed top in KLayout
# ---------------------------------------------------------------------------

import os

import pya

# Layers of the picture: number, fill colour, frame colour, dither pattern
STYLES = {
    "die":       (1, 0xffffff, 0x000000, 1),
    "partition": (2, 0xc8d7ee, 0x2b4f8c, 0),
    "keepout":   (3, 0xf2c0c0, 0xb02020, 5),
    "cell":      (4, 0x2f8f3f, 0x2f8f3f, 0),
    "pin":       (5, 0xd07000, 0xd07000, 0),
}

picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("cxp_top")
layers = {name: picture.layer(style[0], 0) for name, style in STYLES.items()}

# Boxes from the database, in database units of 1 nm. Ports are drawn a
# little larger than their shapes so that they show at this scale.
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2, *label = line.split()
        box = pya.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "pin":
            box = box.enlarged(400, 400)
        cell.shapes(layers[kind]).insert(box)
        if label:
            text = pya.Text(label[0], box.center().x, box.center().y)
            cell.shapes(layers[kind]).insert(text)

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, (number, fill, frame, dither) in STYLES.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "6")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 700, 1000)

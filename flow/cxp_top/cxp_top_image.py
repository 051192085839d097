# ---------------------------------------------------------------------------
# cxp_top_image.py  Floorplan picture of the top in KLayout
# ---------------------------------------------------------------------------

import os
from collections import defaultdict

import pya

DBU = 0.001

# Layers: number, fill, frame, dither pattern (0 solid, 1 hollow, 11 hatched)
STYLES = {
    "die":        (1, 0xffffff, 0x000000, 1),
    "partition":  (2, 0xdde6f3, 0x1f3f7a, 0),
    "macro":      (3, 0x8c8c8c, 0x3c3c3c, 0),
    "block_cell": (4, 0x6f94c8, 0x6f94c8, 0),
    "top_cell":   (5, 0xd9862b, 0xd9862b, 0),
    "keepout":    (6, 0xb02020, 0xb02020, 11),
    "pin":        (7, 0x202020, 0x202020, 0),
    "backing":    (8, 0xffffff, 0xffffff, 0),
    "label":      (9, 0x000000, 0x000000, 0),
}

# Orientation as quarter turns after a mirror about the x axis
ORIENTATIONS = {"R0": (0, False), "R180": (2, False), "MX": (0, True), "MY": (2, True)}

picture = pya.Layout()
picture.dbu = DBU
layers = {name: picture.layer(style[0], 0) for name, style in STYLES.items()}
cells = {}


def picture_cell(name):
    if name not in cells:
        cells[name] = picture.create_cell(name)
    return cells[name]


# ===========================================================================
# Boxes from the databases (1 nm units)
# ===========================================================================

cell_areas = defaultdict(pya.Region)
partitions = []
die = None

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        owner, kind, x1, y1, x2, y2, *names = line.split()
        box = pya.Box(int(x1), int(y1), int(x2), int(y2))
        shapes = picture_cell(owner).shapes
        if kind == "cell":
            cell_areas[owner].insert(box)
        elif kind == "partition" and owner == "cxp_top":
            partitions.append((box, names))
        elif kind == "die":
            die = box
            shapes(layers["die"]).insert(box)
        elif kind == "pin":
            shapes(layers["pin"]).insert(box.enlarged(300, 300))
        else:
            shapes(layers[kind]).insert(box)

if die is None or not partitions:
    raise RuntimeError("cxp_top_image: no die or no partition in " + os.environ["IMAGE_BOXES"])

# Cells are merged into areas, so rows of single cells do not draw as noise
for owner, area in cell_areas.items():
    kind = "top_cell" if owner == "cxp_top" else "block_cell"
    picture_cell(owner).shapes(layers[kind]).insert(area.merged())

top = picture_cell("cxp_top")
for box, (name, master, orientation, x, y) in partitions:
    inner = picture_cell(master)
    rotation, mirror = ORIENTATIONS[orientation]
    instance = top.insert(pya.CellInstArray(inner.cell_index(),
                                            pya.Trans(rotation, mirror, int(x), int(y))))
    if instance.bbox() != box:
        raise RuntimeError(f"cxp_top_image: {name} drawn at {instance.bbox()}, placed at {box}")

# ===========================================================================
# Labels
# ===========================================================================

# The view font is a bitmap of fixed pixel size, so the picture frame and
# its scale are fixed first and each white backing is sized in pixels. At
# font size 1 and 2x oversampling a character takes 9.2 x 14 pixels.
width = int(os.environ.get("IMAGE_WIDTH", "800"))
frame = pya.DBox(die.left * DBU - 3.0, die.bottom * DBU - 30.0,
                 die.right * DBU + 3.0, die.top * DBU + 3.0)
height = int(width * frame.height() / frame.width())
pixel = frame.width() / width


def text(string, x, y, centred=True):
    entry = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    entry.halign = pya.HAlign.HAlignCenter if centred else pya.HAlign.HAlignLeft
    entry.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(entry)


def label(string, x, y):
    half_width = (len(string) * 4.6 + 3) * pixel
    half_height = 10 * pixel
    top.shapes(layers["backing"]).insert(pya.DBox(x - half_width, y - half_height,
                                                  x + half_width, y + half_height))
    text(string, x, y)


def centre(box):
    return box.center().x * DBU, box.center().y * DBU


# Partitions, the tracker's name below it in the east column
for box, (name, *_) in partitions:
    x, y = centre(box)
    if box.width() < box.height() / 4:
        y = box.bottom * DBU - 6.0
    label(name, x, y)

for shape in top.shapes(layers["keepout"]).each():
    label("keep-out", *centre(shape.box))

# Spine, the gap between the slice rows, labelled where it holds few cells
slices = [box for box, names in partitions if names[1] == "cxp_slice"]
south_edge = max(box.top for box in slices if box.center().y < die.center().y)
north_edge = min(box.bottom for box in slices if box.center().y > die.center().y)
east_column = max(slices, key=lambda box: box.left)
label("spine", (east_column.left + east_column.width() * 3 // 4) * DBU,
      (south_edge + north_edge) / 2 * DBU)

# West strip, from the die edge to the first slice column
strip_x = (die.left + min(box.left for box in slices)) / 2 * DBU
strip_y = (north_edge + die.top) / 2 * DBU
label("west", strip_x, strip_y + 3.0)
label("strip", strip_x, strip_y - 3.0)

# ===========================================================================
# Scale and legend
# ===========================================================================

scale_y = die.bottom * DBU - 10.0
bar = pya.Region(pya.DBox(0, scale_y, 50.0, scale_y + 1.0).to_itype(DBU))
for tick in (0.0, 25.0, 50.0):
    bar.insert(pya.DBox(tick - 0.4, scale_y - 1.5, tick + 0.4, scale_y + 2.5).to_itype(DBU))
top.shapes(layers["label"]).insert(bar.merged())
text("50 um", 25.0, scale_y - 6.5)

legend = [("partition", "partition"), ("macro", "SRAM macro"),
          ("block_cell", "partition cells"), ("top_cell", "top cells"), ("keepout", "keep-out")]
for index, (kind, string) in enumerate(legend):
    column, row = divmod(index, 3)
    x = 70.0 + column * 90.0
    y = scale_y + 1.0 - row * 7.0
    top.shapes(layers[kind]).insert(pya.DBox(x, y - 2.2, x + 6.0, y + 2.2).to_itype(DBU))
    text(string, x + 9.0, y, centred=False)

# ===========================================================================
# Rendering
# ===========================================================================

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, (number, fill, frame_colour, dither) in STYLES.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = dither
    node.width = 2 if name == "die" else 1
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-font-size", "1")
view.set_config("drawing-workers", "1")
view.max_hier()

view.save_image_with_options(os.environ["IMAGE_PNG"], width, height, 1, 2, 0, frame, False)
print(f"cxp_top_image: {os.environ['IMAGE_PNG']} {width} x {height}")

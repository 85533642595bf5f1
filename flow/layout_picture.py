import argparse
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Picture of the routed metals from the GDS.")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="box to show, in um")
parser.add_argument("--marks", help="file of lines 'name x0 y0 x1 y1' in um, drawn as named boxes")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels (1600)")
arguments = parser.parse_args()

# MARKS
marks = []
if arguments.marks:
    with open(arguments.marks) as mark_file:
        for number, line in enumerate(mark_file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                name, x0, y0, x1, y1 = fields[0], *map(float, fields[1:])
            except ValueError:
                sys.exit(f"{arguments.marks} line {number} is not 'name x0 y0 x1 y1': {line.strip()}")
            if x1 <= x0 or y1 <= y0:
                sys.exit(f"{arguments.marks} line {number} has an empty box: {line.strip()}")
            marks.append((name, db.DBox(x0, y0, x1, y1)))

# LAYERS
# Only the metals are drawn, M1 dimmest.
metals = {
    "M1 19/0": 0x303030, "M2 20/0": 0x1f4e79, "M3 30/0": 0x2e7d32, "M4 40/0": 0xb8860b,
    "M5 50/0": 0xc0392b, "M6 60/0": 0x8e44ad, "M7 70/0": 0x17a2b8,
}

# RENDER SETTINGS
# KLayout's grid and its ruler stay off. The scale bar is an annotation between two points given in um, so its
# length and label do not depend on the grid settings.
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ruler-color", "#ffffff")
view.set_config("ruler-halo", "true")
view.set_config("default-font-size", "2")
view.load_layout(arguments.gds, False)
view.clear_layers()
for name, colour in metals.items():
    node = lay.LayerPropertiesNode()
    node.name, node.source = name.split()
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# PICTURE BOX
# The whole block gets a margin and a strip below it for the scale bar.
die = view.active_cellview().cell.dbbox()
if die.empty():
    sys.exit(f"no shapes in the top cell of {arguments.gds}")
if arguments.window:
    x0, y0, x1, y1 = arguments.window
    if x1 <= x0 or y1 <= y0:
        sys.exit(f"empty window {arguments.window}")
    box = db.DBox(x0, y0, x1, y1)
else:
    margin = 0.03 * max(die.width(), die.height())
    box = db.DBox(die.left - margin, die.bottom - 2.5 * margin, die.right + margin, die.top + margin)
width = arguments.width
height = round(width * box.height() / box.width())
scale = width / box.width()

# SCALE BAR
# A length of 1, 2 or 5 times a power of ten, at most an eighth of the width, at the lower left.
target = box.width() / 8
exponent = math.floor(math.log10(target))
bar_length = max(step * 10 ** exponent for step in (1, 2, 5) if step * 10 ** exponent <= target)
bar_x = box.left + 20 / scale
bar_y = box.bottom + 20 / scale
bar = lay.Annotation()
bar.p1 = db.DPoint(bar_x, bar_y)
bar.p2 = db.DPoint(bar_x + bar_length, bar_y)
bar.style = lay.Annotation.StyleRuler
bar.fmt = f"{bar_length:g} um"
view.insert_annotation(bar)

# MARKERS
# Each box is drawn thick on a layer of its own, at least 12 pixels across so that a single spare cell stays
# visible. Its name sits on a leader line above the box, moved up a line, or below the box, until it clears the
# names already placed. A name takes 11 pixels a character and 18 pixels in height.
layout = view.active_cellview().layout()
marker_layer = layout.layer(10000, 0)
node = lay.LayerPropertiesNode()
node.name, node.source = "marks", "10000/0"
node.fill_color = 0xffffff
node.frame_color = 0xffffff
node.dither_pattern = 1
node.width = 3
view.insert_layer(view.end_layers(), node)
smallest = 12 / scale
placed = []


def pixels(point):
    return (point.x - box.left) * scale, (box.top - point.y) * scale


def free(left, top, label_width):
    inside = 0 <= left and left + label_width <= width and 6 <= top and top + 18 <= height
    return inside and all(left + label_width < other[0] or other[2] < left or top + 18 < other[1] or other[3] < top
                          for other in placed)


for name, mark in sorted(marks, key=lambda item: (-item[1].top, item[1].left)):
    centre = mark.center()
    half_width = max(mark.width(), smallest) / 2
    half_height = max(mark.height(), smallest) / 2
    drawn = db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
    view.active_cellview().cell.shapes(marker_layer).insert(drawn)
    label_width = 11 * len(name) + 4
    x, box_top = pixels(db.DPoint(centre.x, drawn.top))
    _, box_bottom = pixels(db.DPoint(centre.x, drawn.bottom))
    candidates = [(x, box_top - 24 - 18 * level, drawn.top) for level in range(24)]
    candidates += [(x, box_bottom + 10 + 18 * level, drawn.bottom) for level in range(24)]
    left, top, start = next((candidate for candidate in candidates if free(candidate[0], candidate[1], label_width)),
                            candidates[0])
    placed.append((left, top, left + label_width, top + 18))
    label = lay.Annotation()
    label.p1 = db.DPoint(centre.x, start)
    label.p2 = db.DPoint(centre.x, box.top - (top + (14 if top < box_top else 0)) / scale)
    label.outline = lay.Annotation.OutlineDiag
    label.style = lay.Annotation.StyleLine
    label.fmt = name
    label.main_position = lay.Annotation.PositionP2
    label.main_xalign = lay.Annotation.AlignLeft
    label.main_yalign = lay.Annotation.AlignBottom if top < box_top else lay.Annotation.AlignTop
    view.insert_annotation(label)

# RENDER
view.save_image_with_options(arguments.png, width, height, 0, 1, 0, box, False)
if not os.path.isfile(arguments.png) or not os.path.getsize(arguments.png):
    sys.exit(f"no picture written to {arguments.png}")
shown = sum(1 for _, mark in marks if mark.overlaps(box))
print(f"layout_picture: {arguments.png} {width} x {height}, box {box}, scale bar {bar_length:g} um, "
      f"{shown} of {len(marks)} marks in the box")

#!/usr/bin/env python3
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22"]
FIXED = {"die": "#000000", "core": "#a0a0a0", "macro": "#404040", "pin": "#d00000", "other": "#b0b0b0"}

shapes_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 400

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("placed")

kinds = {}
centres = {}
with open(shapes_path) as handle:
    for line in handle:
        kind, *numbers = line.split()
        if kind not in kinds:
            kinds[kind] = layout.layer(len(kinds) + 1, 0, kind)
        box = db.DBox(*[float(number) for number in numbers])
        if kind in ("die", "core"):
            top.shapes(kinds[kind]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                     db.DPoint(box.left, box.top), box.p1], 0.15))
        else:
            top.shapes(kinds[kind]).insert(box)
            centres.setdefault(kind, []).append(box.center())
if not kinds:
    sys.exit(f"picture: nothing in {shapes_path}")

# Each unit's name at the centre of its cells.
labels = layout.layer(100, 0, "label")
for kind, points in centres.items():
    if kind not in FIXED:
        x = sum(point.x for point in points) / len(points)
        y = sum(point.y for point in points) / len(points)
        top.shapes(labels).insert(db.DText(kind, x, y))

view.select_cell(top.cell_index(), index)
view.add_missing_layers()
units = sorted(kind for kind in kinds if kind not in FIXED)
view.set_config("default-text-size", "3")
view.set_config("text-font", "1")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source_name
    colour = "#000000" if name == "label" else FIXED.get(name) or COLOURS[units.index(name) % len(COLOURS)]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.name = name
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
box = top.dbbox().enlarged(1.0, 1.0)
height = max(1, int(width * box.height() / box.width()))
view.save_image_with_options(picture_path, width, height, 0, 1, 0, box, False)
print(f"picture: {picture_path}, {width} x {height}, units {', '.join(units)}")

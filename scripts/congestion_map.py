#!/usr/bin/env python3
# Congestion map: the global router's overflowing GCells over the die and macros.
# usage: congestion_map.py BOXES CONGESTION_REPORT PNG [WIDTH]
# BOXES is what layout_boxes.tcl writes; the report is global_route's
# -congestion_report_file. Each GCell is coloured by its summed overflow.
# Fails when an entry of the report cannot be read, so that a picture never
# shows less overflow than the report holds.
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, report_path, png_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

entry = re.compile(
    r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S,
)
text = open(report_path).read()
overflow = {}
for _, amount, x0, y0, x1, y1 in entry.findall(text):
    key = (float(x0), float(y0), float(x1), float(y1))
    overflow[key] = overflow.get(key, 0) + int(amount)
if text.count("violation type:") != len(entry.findall(text)):
    sys.exit(f"congestion_map: {report_path}: {text.count('violation type:')} entries, "
             f"{len(entry.findall(text))} read")

picture = db.Layout()
picture.dbu = 0.01
canvas = picture.create_cell("dsrx")
styles = {
    "die": (1, 0xffffff, 0x000000, 1),
    "macro": (3, 0x8e7cc3, 0x351c75, 0),
    "low": (5, 0xf6b26b, 0xf6b26b, 0),
    "mid": (6, 0xe06666, 0xe06666, 0),
    "high": (7, 0x990000, 0x990000, 0),
}
layers = {kind: picture.layer(number, 0) for kind, (number, *_) in styles.items()}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind in ("die", "macro"):
            canvas.shapes(layers[kind]).insert(db.DBox(*(float(value) for value in corners)))
for (x0, y0, x1, y1), amount in overflow.items():
    level = "low" if amount <= 2 else "mid" if amount <= 6 else "high"
    canvas.shapes(layers[level]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for kind, (number, fill, frame, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = canvas.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"congestion_map: {png_path}, {len(overflow)} overflowing GCells, total overflow {sum(overflow.values())}")

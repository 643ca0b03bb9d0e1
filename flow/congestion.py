# ============================================================================
# congestion.py    Picture of the global route's crowded gcells
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# ----------------------------------------------------------------------------
# Outline and macros from the DEF
# ----------------------------------------------------------------------------

text = open(def_file).read()
to_um = 1.0 / float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

# Macro sizes come from their LEFs, which are named after the DEF.
sizes = {}
for lef in sys.argv[4:]:
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                          open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))

macros = []
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) * to_um, int(y) * to_um, width, height))

# ----------------------------------------------------------------------------
# Crowded gcells
# ----------------------------------------------------------------------------

# Each entry gives the overflow of one gcell edge and its box. Entries of one
# box add up, so that a gcell short in both directions shows as such.
# A route without overflow writes no report, and the picture is then bare.
overflow = {}
report = open(report_file).read() if os.path.exists(report_file) else ""
pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = "
                     r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
for direction, tracks, left, bottom, right, top in pattern.findall(report):
    box = (float(left), float(bottom), float(right), float(top))
    overflow[box] = overflow.get(box, 0) + int(tracks)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [(1, 3, layout.layer(10, 0)), (4, 7, layout.layer(11, 0)), (8, 10 ** 9, layout.layer(12, 0))]

top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in die]))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
for (left, bottom, right, top_edge), tracks in overflow.items():
    for low, high, layer in levels:
        if low <= tracks <= high:
            top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(0, index)

styles = [(1, "#000000", "#ffffff", 0), (2, "#4060a0", "#c8d4ec", 0),
          (10, "#e0c000", "#e0c000", 0), (11, "#f08000", "#f08000", 0), (12, "#d00000", "#d00000", 0)]
for number, frame, fill, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 800)
print(f"congestion: {len(overflow)} crowded gcells drawn to {png_file}")

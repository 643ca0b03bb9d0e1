#!/usr/bin/env python3
# ============================================================================
# spare_picture.py    Spare clusters marked on a layout picture
# ============================================================================
"""Usage: spare_picture.py DEF PICTURE OUTPUT [SPARE_TABLE]

PICTURE spans the DEF's die exactly (flow/picture.tcl with PICTURE_DIE=1).
Each spare cluster is drawn as a box around its cells, at least 10 pixels
wide. With a spare table that shows each spare's use (spare_table.tcl with
SPARE_USE=1), every taken spare is marked by a red square.
"""

import re
import subprocess
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_path, picture, output = sys.argv[1:4]
    taken = set()
    if len(sys.argv) == 5:
        lines = [line.rstrip("\n").split("\t") for line in open(sys.argv[4]) if not line.startswith("#")]
        header, rows = lines[0], lines[1:]
        if "use" not in header:
            sys.exit("spare picture: %s has no use column" % sys.argv[4])
        taken = {row[0] for row in rows if row[header.index("use")] == "taken"}
        if not taken:
            sys.exit("spare picture: no taken spare in " + sys.argv[4])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    xs, ys = die[0::2], die[1::2]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)

    size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True)
    width, height = (int(v) for v in size.stdout.split())
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    clusters = {}
    spots = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (spare_(\d+)_\S+) \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        cluster = int(match.group(2))
        x, y = int(match.group(3)), int(match.group(4))
        if match.group(1) in taken:
            spots.append((x, y))
        box = clusters.setdefault(cluster, [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + 20 * units), max(box[3], y + 4 * units)
    if not clusters:
        sys.exit("spare picture: no spare cells in " + def_path)

    draw = []
    for cluster, (bx0, by0, bx1, by1) in sorted(clusters.items()):
        left = (bx0 - x0) * scale_x
        right = (bx1 - x0) * scale_x
        top = height - (by1 - y0) * scale_y
        bottom = height - (by0 - y0) * scale_y
        pad_x = max(0.0, (10 - (right - left)) / 2)
        pad_y = max(0.0, (10 - (bottom - top)) / 2)
        draw += ["-draw", "rectangle %d,%d %d,%d" % (left - pad_x, top - pad_y, right + pad_x, bottom + pad_y)]
    marks = []
    for x, y in spots:
        px = (x - x0) * scale_x
        py = height - (y - y0) * scale_y
        marks += ["-draw", "rectangle %d,%d %d,%d" % (px - 3, py - 3, px + 3, py + 3)]
    if taken and len(spots) != len(taken):
        sys.exit("spare picture: %d taken spares in the table, %d found in the DEF" % (len(taken), len(spots)))
    command = ["convert", picture, "-fill", "none", "-stroke", "cyan", "-strokewidth", "2"] + draw
    if marks:
        command += ["-fill", "red", "-stroke", "red", "-strokewidth", "1"] + marks
    subprocess.run(command + [output], check=True)
    print("spare picture: %d clusters marked on %s%s" % (len(clusters), output,
          ", %d taken spares in red" % len(spots) if spots else ""))


if __name__ == "__main__":
    main()

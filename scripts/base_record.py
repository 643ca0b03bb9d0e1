#!/usr/bin/env python3
# ============================================================================
# base_record.py    Digest record of a layout's layers and placement
# ============================================================================
"""Usage: base_record.py GDS DEF OUT

GDS and DEF are given relative to the project's root, as they are written
into the record's first line.
"""

import hashlib
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WORKERS = 4
LAYER_MAP = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# Read once by the parent and shared with the forked workers
layout = None
top = None


def fail(message):
    sys.exit(f"base_record: {message}")


def sha256(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


# ----------------------------------------------------------------------------
# Layer names from the kit
# ----------------------------------------------------------------------------

# The kit's layer map is required, because a record written without the
# names would differ from the committed one for no change of the layout.
def layer_names():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set, so the kit's layer names can't be read")
    path = os.path.join(kit, LAYER_MAP)
    try:
        entries = ElementTree.parse(path).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer map: {error}")
    names = {}
    for entry in entries:
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        name = "_".join((entry.findtext("name") or "").split())
        if source and name:
            names.setdefault((int(source[1]), int(source[2])), name)
    if not names:
        fail(f"no layer names in {path}")
    return names


# ----------------------------------------------------------------------------
# Layer digests
# ----------------------------------------------------------------------------

# Every flat shape is printed as a normalized polygon in database units and
# the list is sorted, so the digest follows neither the file's order, nor its
# cell names, nor its hierarchy. Merging first would also hide how shapes are
# cut, but takes about a minute for each large layer of this block.
def shape_digest(index):
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.remove_properties()
    count = shapes.count()
    polygons = shapes.to_s(count + 1)[1:-1].split(");(")
    if len(polygons) != count:
        raise RuntimeError(f"{len(polygons)} polygons printed for {count} shapes on layer {layout.get_info(index)}")
    polygons.sort()
    return count, sha256(polygons)


def text_digest(index):
    labels = sorted(f"{text.string} {text.x} {text.y}" for text in db.Texts(top.begin_shapes_rec(index)).each())
    return len(labels), sha256(labels)


def digest(job):
    kind, index = job
    count, value = (shape_digest if kind == "layer" else text_digest)(index)
    return kind, index, count, value


def has_texts(index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    return not iterator.at_end()


# ----------------------------------------------------------------------------
# Placement from the DEF
# ----------------------------------------------------------------------------

# Instance names and placement status are left out, since neither is drawn
# on a mask.
def placements(path):
    statements = []
    inside = False
    declared = None
    with open(path) as source:
        for line in source:
            if not inside:
                header = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if header:
                    inside, declared = True, int(header[1])
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                break
            statements.append(line)
    if declared is None:
        fail(f"no COMPONENTS section in {path}")

    rows = []
    for statement in "".join(statements).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"cannot read the component '{' '.join(words[:6])}'")
        master, place = words[2], "unplaced"
        for at, word in enumerate(words[3:], 3):
            if word in ("PLACED", "FIXED", "COVER"):
                point = words[at + 1:at + 6]
                if len(point) != 5 or point[0] != "(" or point[3] != ")":
                    fail(f"cannot read the place of {words[1]}")
                place = f"{point[1]} {point[2]} {point[4]}"
                break
        rows.append((master, place))
    if len(rows) != declared:
        fail(f"{path} declares {declared} components and holds {len(rows)}")
    return rows


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def main():
    global layout, top

    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds_path, def_path, out_path = sys.argv[1:]
    for path in (gds_path, def_path):
        if os.path.isabs(path):
            fail(f"give {path} relative to the project's root, so that the record rebuilds equal")
        if not os.path.isfile(path):
            fail(f"no file {path}")
    names = layer_names()

    rows = placements(def_path)
    masters = {}
    for master, _ in rows:
        masters[master] = masters.get(master, 0) + 1
    placement = sha256(sorted(f"{master} {place}" for master, place in rows))

    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    layout.update()

    # Largest layers first, so that the workers end together
    jobs = []
    for index in layout.layer_indexes():
        count = db.Region(top.begin_shapes_rec(index)).count()
        if count:
            jobs.append((count, "layer", index))
        if has_texts(index):
            jobs.append((0, "text", index))
    if not jobs:
        fail(f"{gds_path} holds no shapes")
    jobs.sort(key=lambda job: -job[0])

    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        results = pool.map(digest, [(kind, index) for _, kind, index in jobs], chunksize=1)

    lines = [f"# Written by scripts/base_record.py from {gds_path} and {def_path}",
             f"{'top':<11} {top.name}",
             f"{'dbu':<11} {layout.dbu:g}"]
    for kind, index, count, value in sorted(results, key=lambda result: (result[0] != "layer",
                                            layout.get_info(result[1]).layer, layout.get_info(result[1]).datatype)):
        info = layout.get_info(index)
        number = f"{info.layer}/{info.datatype}"
        lines.append(f"{kind:<11} {number:<8} {names.get((info.layer, info.datatype), ''):<20} {count:>9}  {value}")
    lines.append(f"{'components':<11} {'':<8} {'':<20} {len(rows):>9}  {placement}")
    for master in sorted(masters):
        lines.append(f"{'master':<11} {master:<38} {masters[master]:>7}")

    with open(out_path, "w") as record:
        record.write("\n".join(line.rstrip() for line in lines) + "\n")
    print(f"base_record: {out_path} with {len(jobs)} layer digests, {len(rows)} components of {len(masters)} masters")


if __name__ == "__main__":
    main()

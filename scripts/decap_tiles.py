#!/usr/bin/env python3
# ============================================================================
# decap_tiles.py    Decap charge against cell charge per core tile
# ============================================================================
"""Usage: decap_tiles.py --def DEF --power TSV --decap TSV [options]

Each tile of the core that holds standard cells gets the charge its cells
draw in one clock period (Q = P * T / VDD, macros left out) and the droop
if its decap alone supplied that charge (Q / C). There is no pass bar.
"""

import argparse
import collections
import math
import os
import pathlib
import re
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Zero-power spacer rows of the power table that the DEF may lack, as a
# share of the table. Anything else missing from the DEF fails.
SPACER_TOLERANCE = 0.01

COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "PROPERTY", "MASKSHIFT",
                      "HALO", "ROUTEHALO", "GENERATE", "FOREIGN"}
SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}

Cell = collections.namedtuple("Cell", "name kind width height")
Component = collections.namedtuple("Component", "name cell x y width height")


class Failure(Exception):
    pass


def normalise(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, cells, sites):
    macro = site = None
    lef_class = size = None
    with open_text(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                macro, lef_class, size = fields[1], None, None
            elif fields[0] == "SITE" and len(fields) == 2 and macro is None:
                site, size = fields[1], None
            elif fields[0] == "CLASS" and macro and lef_class is None:
                lef_class = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE" and (macro or site) and size is None:
                try:
                    size = (float(fields[1]), float(fields[3]))
                except (IndexError, ValueError):
                    raise Failure(f"unparsed SIZE line in {path}: {line.strip()}")
            elif fields[0] == "END" and len(fields) == 2:
                if macro and fields[1] == macro:
                    if size is None or lef_class is None:
                        raise Failure(f"{macro} has no CLASS or SIZE in {path}")
                    cells[macro] = Cell(macro, lef_class, *size)
                    macro = None
                elif site and fields[1] == site:
                    if size is None:
                        raise Failure(f"site {site} has no SIZE in {path}")
                    sites[site] = size
                    site = None


def cell_role(cell, decap_cells):
    if cell.kind.startswith("BLOCK"):
        return "macro"
    if not cell.kind.startswith("CORE"):
        raise Failure(f"{cell.name} is of class {cell.kind}, neither CORE nor BLOCK")
    if cell.name in decap_cells:
        return "decap"
    if "SPACER" in cell.kind:
        if "decap" in cell.name:
            raise Failure(f"{cell.name} is a decap cell with no capacitance in the table")
        return "fill"
    return "logic"


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

ROW_PATTERN = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?"
                         r"(?:\s+\+\s+PROPERTY\s+.*)?\s*;$")
PLACEMENT_PATTERN = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


def parse_component(statement, path):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-":
        raise Failure(f"unparsed component in {path}: {statement[:120]}")
    name, cell = fields[1], fields[2]
    placement = PLACEMENT_PATTERN.search(statement)
    if not placement:
        raise Failure(f"component {name} is not placed in {path}")

    rest = PLACEMENT_PATTERN.sub(" ", " ".join(fields[3:]))
    for option in rest.split("+")[1:]:
        words = option.split()
        if not words or words[0] not in COMPONENT_KEYWORDS:
            raise Failure(f"unparsed component option '+ {option.strip()}' of {name} in {path}")
    return name, cell, int(placement.group(2)), int(placement.group(3)), placement.group(4)


def read_def(path):
    units = None
    rows = []
    components = []
    declared = None
    section = None
    statement = ""
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section == "components":
                if text.startswith("END COMPONENTS"):
                    if statement:
                        raise Failure(f"unterminated component at line {number} of {path}")
                    section = "done"
                    break
                if not text:
                    continue
                if not statement and not text.startswith("-"):
                    raise Failure(f"unparsed line {number} of {path}: {text[:120]}")
                statement = f"{statement} {text}" if statement else text
                if statement.endswith(";"):
                    components.append(parse_component(statement[:-1], path))
                    statement = ""
            elif text.startswith("UNITS DISTANCE MICRONS"):
                match = re.fullmatch(r"UNITS DISTANCE MICRONS\s+(\d+)\s*;", text)
                if not match:
                    raise Failure(f"unparsed line {number} of {path}: {text}")
                units = int(match.group(1))
            elif text.startswith("ROW "):
                match = ROW_PATTERN.fullmatch(text)
                if not match:
                    raise Failure(f"unparsed line {number} of {path}: {text}")
                rows.append(match.groups())
            elif text.startswith("COMPONENTS "):
                match = re.fullmatch(r"COMPONENTS\s+(\d+)\s*;", text)
                if not match:
                    raise Failure(f"unparsed line {number} of {path}: {text}")
                declared = int(match.group(1))
                section = "components"

    if units is None:
        raise Failure(f"no UNITS DISTANCE MICRONS in {path}")
    if not rows:
        raise Failure(f"no ROW in {path}")
    if section != "done":
        raise Failure(f"no complete COMPONENTS section in {path}")
    if declared != len(components):
        raise Failure(f"{path} declares {declared} components and holds {len(components)}")
    return units, rows, components


def row_rectangles(rows, units, sites):
    rectangles = []
    for name, site, x, y, orientation, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise Failure(f"row {name} uses site {site}, which no LEF defines")
        site_width, site_height = sites[site]
        if orientation in SWAPPED_ORIENTATIONS:
            site_width, site_height = site_height, site_width
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        step_x = int(step_x) / units if step_x else site_width
        step_y = int(step_y) / units if step_y else site_height
        if count_x > 1 and abs(step_x - site_width) > 1e-6 or count_y > 1 and abs(step_y - site_height) > 1e-6:
            raise Failure(f"row {name} steps apart from its site size")
        left, bottom = int(x) / units, int(y) / units
        rectangles.append((left, bottom, left + count_x * site_width, bottom + count_y * site_height))
    return rectangles


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def read_power(path):
    power = {}
    with open_text(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise Failure(f"{path} has columns {header}, not {POWER_COLUMNS}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_COLUMNS):
                    raise ValueError
                total = float(fields[5])
                if not all(math.isfinite(float(value)) for value in fields[2:]) or total < 0:
                    raise ValueError
            except ValueError:
                raise Failure(f"unparsed line {number} of {path}: {line.strip()[:120]}")
            name = normalise(fields[0])
            if name in power:
                raise Failure(f"{fields[0]} appears twice in {path}")
            power[name] = (fields[1], total)
    if not power:
        raise Failure(f"{path} holds no instance")
    return power


def read_capacitance(path, corner):
    capacitance = {}
    with open_text(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        for column in ("cell", "corner", "cap_ff"):
            if column not in header:
                raise Failure(f"{path} has no column {column}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"unparsed line {number} of {path}: {line.strip()}")
            row = dict(zip(header, fields))
            if row["corner"] != corner:
                continue
            try:
                value = float(row["cap_ff"]) * 1e-15
            except ValueError:
                raise Failure(f"unparsed line {number} of {path}: {line.strip()}")
            if not value > 0:
                raise Failure(f"{row['cell']} has no positive capacitance in {path}")
            capacitance[row["cell"]] = value
    if not capacitance:
        raise Failure(f"{path} holds no cell at corner {corner}")
    return capacitance


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def ruled(title):
    return ["=" * 78, title, "=" * 78]


def tile_line(tile, vdd, decap_cells):
    charge_pc = tile["charge"] * 1e12
    capacitance_pf = tile["capacitance"] * 1e12
    if tile["capacitance"] > 0:
        ratio = f"{tile['capacitance'] * vdd / tile['charge']:9.2f}" if tile["charge"] > 0 else "      inf"
        droop = f"{tile['charge'] / tile['capacitance'] * 1e3:9.1f}"
    else:
        ratio, droop = "     0.00", "      inf"
    return (f"{tile['column']:4d} {tile['row']:4d} {tile['x']:8.1f} {tile['y']:8.1f} {tile['sites']:7.0f} "
            f"{max(tile['sites'] - tile['logic_area'], 0.0):7.0f} {tile['logic']:6d} "
            f"{tile['power'] * 1e3:9.4f} {charge_pc:8.4f} "
            + "".join(f"{tile['decaps'][cell]:7d} " for cell in decap_cells)
            + f"{capacitance_pf:8.3f} {capacitance_pf * vdd:8.3f} {ratio} {droop}")


def tile_header(decap_cells):
    counts = "".join(f"{cell.split('_')[-2] + cell.split('_')[-1]:>7s} " for cell in decap_cells)
    return f"   i    j    x(um)    y(um)   sites    free  cells power(mW)    Q(pC) {counts}   C(pF)   CV(pC)      CV/Q droop(mV)"


# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

def estimate(arguments, lefs):
    vdd = arguments.vdd
    period = arguments.period_ns * 1e-9
    tile_size = arguments.tile_um

    # inputs
    capacitance = read_capacitance(arguments.decap, arguments.corner)
    cells, sites = {}, {}
    for lef in lefs:
        read_lef(lef, cells, sites)
    units, rows, components = read_def(arguments.def_path)
    power = read_power(arguments.power)

    for _, cell, _, _, _ in components:
        if cell not in cells:
            macro_lef = pathlib.Path(arguments.macro_lef_dir) / f"{cell}.lef"
            if not macro_lef.is_file():
                raise Failure(f"cell {cell} is in no LEF")
            read_lef(macro_lef, cells, sites)
            if cell not in cells:
                raise Failure(f"{macro_lef} does not define {cell}")
    roles = {name: cell_role(cell, capacitance) for name, cell in cells.items()}

    # power table against the DEF
    placed = {}
    for name, cell, x, y, orientation in components:
        width, height = cells[cell].width, cells[cell].height
        if orientation in SWAPPED_ORIENTATIONS:
            width, height = height, width
        placed[normalise(name)] = Component(name, cell, x / units, y / units, width, height)
    if len(placed) != len(components):
        raise Failure(f"{arguments.def_path} repeats a component name")

    spacers_missing = 0
    for name, (cell, total) in power.items():
        if name in placed:
            continue
        if roles.get(cell) in ("fill", "decap") and total == 0:
            spacers_missing += 1
        else:
            raise Failure(f"instance {name} ({cell}) of the power table is not in the DEF")
    if spacers_missing > SPACER_TOLERANCE * len(power):
        raise Failure(f"{spacers_missing} spacer cells of the power table are not in the DEF")

    swapped_spacers = 0
    for name, component in placed.items():
        role = roles[component.cell]
        if name not in power:
            if role in ("logic", "macro"):
                raise Failure(f"{component.name} ({component.cell}) has no row in the power table")
            continue
        table_cell = power[name][0]
        if table_cell != component.cell:
            if role in ("logic", "macro") or roles.get(table_cell) in ("logic", "macro"):
                raise Failure(f"{component.name} is {component.cell} in the DEF and {table_cell} in the power table")
            swapped_spacers += 1

    # tiles
    rectangles = row_rectangles(rows, units, sites)
    origin_x = min(rectangle[0] for rectangle in rectangles)
    origin_y = min(rectangle[1] for rectangle in rectangles)
    tiles = {}
    area = collections.Counter()
    counts = collections.Counter()
    macro_power = 0.0
    macro_boxes = []
    for name, component in placed.items():
        role = roles[component.cell]
        counts[component.cell if role == "decap" else role] += 1
        cell_power = power[name][1] if name in power else 0.0
        if role == "macro":
            macro_power += cell_power
            macro_boxes.append((component.x, component.y, component.x + component.width, component.y + component.height))
            continue
        area[role] += component.width * component.height

        column = int((component.x + component.width / 2 - origin_x) // tile_size)
        row = int((component.y + component.height / 2 - origin_y) // tile_size)
        tile = tiles.setdefault((column, row), {
            "column": column, "row": row, "x": origin_x + column * tile_size, "y": origin_y + row * tile_size,
            "logic": 0, "logic_area": 0.0, "power": 0.0, "decaps": collections.Counter(), "capacitance": 0.0})
        tile["power"] += cell_power
        if role == "logic":
            tile["logic"] += 1
            tile["logic_area"] += component.width * component.height
        elif role == "decap":
            tile["capacitance"] += capacitance[component.cell]
            tile["decaps"][component.cell] += 1

    kept = [tile for tile in tiles.values() if tile["logic"]]
    if not kept:
        raise Failure(f"no tile of {arguments.def_path} holds standard cells")
    # Rows go to tiles by their centre line, as cells do, so that a row cut
    # by a tile edge is counted once.
    for tile in tiles.values():
        tile["sites"] = 0.0
    for left, bottom, right, top in rectangles:
        row = int(((bottom + top) / 2 - origin_y) // tile_size)
        for column in range(int((left - origin_x) // tile_size), int((right - origin_x) // tile_size) + 1):
            if (column, row) in tiles:
                tile = tiles[(column, row)]
                width = min(right, tile["x"] + tile_size) - max(left, tile["x"])
                tile["sites"] += max(width, 0.0) * (top - bottom)

    for tile in kept:
        tile["charge"] = tile["power"] * period / vdd
        tile["droop"] = tile["charge"] / tile["capacitance"] if tile["capacitance"] > 0 else math.inf

    bare = [tile for tile in kept if tile["capacitance"] == 0]
    if bare:
        worst = max(bare, key=lambda tile: tile["charge"])
    else:
        worst = max(kept, key=lambda tile: tile["droop"])
    kept.sort(key=lambda tile: (-tile["droop"], -tile["charge"]))

    # A tile at a macro edge can hold a single row of pin buffers and ties,
    # so the worst tile with at least half a tile of rows is named as well.
    full = [tile for tile in kept if tile["sites"] >= 0.5 * tile_size * tile_size]
    worst_full = None
    if full:
        bare_full = [tile for tile in full if tile["capacitance"] == 0]
        worst_full = max(bare_full, key=lambda tile: tile["charge"]) if bare_full else full[0]

    # free sites
    row_area = sum((rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1]) for rectangle in rectangles)
    under_macros = sum(overlap(rectangle, box) for rectangle in rectangles for box in macro_boxes)
    free_area = row_area - under_macros - area["logic"]
    decap_area = area["decap"]
    empty_area = free_area - decap_area - area["fill"]
    if abs(empty_area) < 0.5:
        empty_area = 0.0
    total_capacitance = sum(tile["capacitance"] for tile in tiles.values())
    decap_counts = {cell: counts[cell] for cell in sorted(capacitance)}
    tile_power = sum(tile["power"] for tile in tiles.values())

    def describe(tile):
        if tile is None:
            return "none"
        text = (f"tile ({tile['column']}, {tile['row']}) at ({tile['x']:.0f}, {tile['y']:.0f}) um, "
                f"{tile['sites']:.0f} um2 of rows, Q {tile['charge'] * 1e12:.3f} pC, ")
        if tile["capacitance"] > 0:
            return text + f"C {tile['capacitance'] * 1e12:.3f} pF, droop {tile['droop'] * 1e3:.1f} mV"
        return text + "no decap"

    summary = ruled("Decap tile summary") + [
        f"DEF                       {arguments.def_path}",
        f"power table               {arguments.power}",
        f"capacitance               {arguments.decap} ({arguments.corner})",
        f"supply, period, tile      {vdd:g} V, {arguments.period_ns:g} ns, {tile_size:g} um",
        f"tiles with cells          {len(kept)}",
        f"tiles without decap       {len(bare)}",
        f"standard-cell power       {tile_power * 1e3:.3f} mW (macros left out: {macro_power * 1e3:.3f} mW)",
        f"charge per period         {tile_power * period / vdd * 1e12:.2f} pC",
    ]
    for cell, count in decap_counts.items():
        summary.append(f"{cell:<25s} {count} cells, {capacitance[cell] * 1e15:.2f} fF each")
    summary += [
        f"decap capacitance         {total_capacitance * 1e12:.2f} pF",
        f"row site area             {row_area:.0f} um2 ({under_macros:.0f} um2 under macros)",
        f"standard cells            {area['logic']:.0f} um2 (fill and decap left out)",
        f"free site area            {free_area:.0f} um2",
        f"  decap                   {decap_area:.0f} um2",
        f"  fill                    {area['fill']:.0f} um2",
        f"  empty                   {empty_area:.0f} um2",
        f"decap share of free area  {decap_area / free_area * 100 if free_area > 0 else 0:.2f} %",
        f"spacers not in the DEF    {spacers_missing}, spacers of another cell {swapped_spacers}",
        f"worst tile                {describe(worst)}",
        f"worst half-full tile      {describe(worst_full)}",
    ]

    columns = sorted(capacitance, reverse=True)
    report = summary + [""] + ruled("Tiles by droop") + [tile_header(columns)]
    report += [tile_line(tile, vdd, columns) for tile in kept]
    summary += ["", "Ten worst tiles", tile_header(columns)] + [tile_line(tile, vdd, columns) for tile in kept[:10]]
    return report, summary


def main():
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "$PDK_ROOT")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description="Decap charge against cell charge per core tile")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--power", required=True, help="sign-off instance power table (TSV)")
    parser.add_argument("--decap", required=True, help="decap capacitance table (TSV)")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's)")
    parser.add_argument("--macro-lef-dir", default=str(kit / "sg13g2_sram" / "lef"),
                        help="folder of CELL.lef for cells that no --lef holds")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--vdd", type=float, default=1.2, help="supply (V)")
    parser.add_argument("--period-ns", type=float, default=8.0, help="sys_clk period (ns)")
    parser.add_argument("--tile-um", type=float, default=100.0)
    parser.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()
    lefs = arguments.lef or [str(kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef")]

    try:
        report, summary = estimate(arguments, lefs)
    except Failure as error:
        print(f"DECAP TILES FAIL: {error}")
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"DECAP TILES FAIL: unreadable input: {error}")
        return 1

    try:
        pathlib.Path(arguments.out).write_text("\n".join(report) + "\n")
    except OSError as error:
        print(f"DECAP TILES FAIL: cannot write {arguments.out}: {error.strerror}")
        return 1
    print("\n".join(summary))
    print(f"decap tiles: report in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

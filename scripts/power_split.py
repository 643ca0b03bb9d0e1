#!/usr/bin/env python3
# ============================================================================
# power_split.py    Sign-off power by group, unit, clock and bank
# ============================================================================
"""Usage: power_split.py RUN [--members FILE] [--output FILE]

RUN is the output folder of a sign-off power check (report.json, power/ and
activity/). FILE from --members is written by scripts/clock_members.tcl on
the same layout, and adds the clock network and the clock-pin estimates.
Tables are written as reStructuredText. Exits 1 on a missing file, a line
that cannot be read, or group sums more than 0.5% off the report.
"""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

SUM_TOLERANCE = 0.005
RARE_TOGGLES = 0.01
CANDIDATE_BITS = 8

GROUPS = ["clock", "sequential", "combinational", "macro"]


class SplitError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise SplitError(f"missing file {path}")
    return path


# ----------------------------------------------------------------------------
# Sign-off files
# ----------------------------------------------------------------------------

def read_report(run):
    path = need(os.path.join(run, "report.json"))
    try:
        report = json.load(open(path))
        figures = report["figures"]
        power = report["checks"]["power"]
    except (ValueError, KeyError, TypeError) as error:
        raise SplitError(f"{path}: no power figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "workload_ns"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise SplitError(f"{path}: figures missing: {', '.join(missing)}")
    items = {item["name"]: item["text"] for item in power.get("items", [])}
    return figures, power.get("status", "?"), items


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with open(path) as source:
        reader = csv.reader(source, delimiter="\t")
        first = next(reader, None)
        if first != header:
            raise SplitError(f"{path}:1: unexpected header {first}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6:
                raise SplitError(f"{path}:{number}: cannot read {fields[:6]}")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot read {fields[:6]}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def read_clock_groups(run):
    path = need(os.path.join(run, "power", "clocks.log"))
    sequential = set()
    clock = set()
    sources = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or line.startswith("SCRIPT FINISHED"):
                continue
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
                (sequential if fields[1] == "sequential" else clock).add(fields[2])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                sources[fields[1]] = (float(fields[2]) * 1e9, int(fields[3]))
            else:
                raise SplitError(f"{path}:{number}: cannot read {line.strip()[:80]}")
    return sequential, clock, sources


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            # The annotation loop closes the file.
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise SplitError(f"{path}:{number}: cannot read {line[:80]}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SplitError(f"{path}: no activity")
    return activity


def read_members(path):
    need(path)
    periods = {}
    network = {}
    sinks = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "CLOCK" and len(fields) == 3:
                    periods[fields[1]] = float(fields[2])
                elif fields[0] == "NETWORK" and len(fields) == 4:
                    network[fields[1]] = (fields[2], fields[3].split(","))
                elif fields[0] == "SINK" and len(fields) == 7:
                    sinks.append((fields[1], fields[2], fields[3], fields[4].split(","),
                                  float(fields[5]), float(fields[6])))
                else:
                    raise ValueError
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot read {line.strip()[:80]}")
    if not network or not sinks:
        raise SplitError(f"{path}: no clock cells or sinks")
    return periods, network, sinks


def liberty_files(run):
    path = need(os.path.join(run, "power", "power.tcl"))
    text = open(path).read()
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not match:
        raise SplitError(f"{path}: no Liberty list")
    return [need(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


# ----------------------------------------------------------------------------
# Liberty clock-pin energy
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|\[\]\']+|[(){}:;,]')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, index):
    """Parses NAME ( args ) { body } from tokens[index]; returns node, next."""
    node = {"type": tokens[index], "args": [], "attrs": {}, "groups": []}
    index += 1
    if tokens[index] != "(":
        raise SplitError(f"Liberty: expected ( after {node['type']}")
    index += 1
    while tokens[index] != ")":
        if tokens[index] != ",":
            node["args"].append(tokens[index].strip('"'))
        index += 1
    index += 1
    if tokens[index] != "{":
        raise SplitError(f"Liberty: expected {{ in {node['type']}")
    index += 1
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            node["attrs"][name] = tokens[index + 2].strip('"')
            index += 3
        elif tokens[index + 1] == "(":
            end = index + 2
            while tokens[end] != ")":
                end += 1
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                child, index = parse_group(tokens, index)
                node["groups"].append(child)
                continue
            node["attrs"][name] = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            index = end + 1
        else:
            raise SplitError(f"Liberty: cannot read {name} in {node['type']}")
        if index < len(tokens) and tokens[index] == ";":
            index += 1
    return node, index + 1


def read_cells(paths, wanted):
    """The parsed cell groups of the wanted cells, and each file's energy scale."""
    cells = {}
    for path in paths:
        text = open(path).read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        scale = 1.0
        if unit:
            scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            node, _ = parse_group(tokens_of(text[match.start():end + 1]), 0)
            cells[name] = (node, scale)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise SplitError(f"Liberty: no cell {', '.join(missing)} in {', '.join(paths)}")
    return cells


def supply_voltage(path):
    match = re.search(r"nom_voltage\s*:\s*([\d.]+)", open(path).read())
    if not match:
        raise SplitError(f"{path}: no nom_voltage")
    return float(match.group(1))


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def table_value(table, slew):
    values = numbers(table["attrs"].get("values", ["0"]))
    if "index_1" not in table["attrs"] or len(values) == 1:
        return values[0]
    index = numbers(table["attrs"]["index_1"])
    if slew <= index[0]:
        return values[0]
    if slew >= index[-1]:
        return values[len(index) - 1]
    for point in range(1, len(index)):
        if slew <= index[point]:
            share = (slew - index[point - 1]) / (index[point] - index[point - 1])
            return values[point - 1] + share * (values[point] - values[point - 1])
    return values[-1]


def probability(expression, duty):
    """Probability of a Liberty 'when' expression with independent pins."""
    text = expression.replace("*", "&").replace("+", "|")
    text = re.sub(r"\s+", " ", text).strip()
    position = 0

    def term():
        nonlocal position
        while text[position] == " ":
            position += 1
        if text[position] == "!":
            position += 1
            return 1.0 - term()
        if text[position] == "(":
            position += 1
            value = either()
            position += 1
            return value
        name = re.match(r"[A-Za-z_][\w\[\]]*", text[position:]).group(0)
        position += len(name)
        return duty(name)

    def both():
        nonlocal position
        value = term()
        while True:
            while position < len(text) and text[position] == " ":
                position += 1
            if position < len(text) and text[position] == "&":
                position += 1
                value *= term()
            elif position < len(text) and (text[position] == "!" or text[position].isalpha()):
                value *= term()
            else:
                return value

    def either():
        nonlocal position
        value = both()
        while position < len(text) and text[position] == "|":
            position += 1
            other = both()
            value = value + other - value * other
        return value

    return either()


def clock_pin_energy(cell, pin, slew_rise, slew_fall, duty):
    """Energy in pJ per clock cycle at the pin, over its internal_power states."""
    node, scale = cell
    for group in node["groups"]:
        if group["type"] == "pin" and group["args"] == [pin]:
            break
    else:
        raise SplitError(f"Liberty: {node['args'][0]} has no pin {pin}")
    energy = 0.0
    for power in group["groups"]:
        if power["type"] != "internal_power":
            continue
        weight = probability(power["attrs"]["when"], duty) if "when" in power["attrs"] else 1.0
        for table in power["groups"]:
            if table["type"] == "rise_power":
                energy += weight * table_value(table, slew_rise)
            elif table["type"] == "fall_power":
                energy += weight * table_value(table, slew_fall)
    return energy * scale


def pin_capacitance(cell, pin):
    """Pin capacitance in pF."""
    node, scale = cell
    for group in node["groups"]:
        if group["type"] == "pin" and group["args"] == [pin]:
            return float(group["attrs"].get("capacitance", 0.0)) * scale
    raise SplitError(f"Liberty: {node['args'][0]} has no pin {pin}")


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

FLAT_KINDS = [
    (r"^clkbuf_", "clock tree (flow)"),
    (r"^clk_\w+_delay_\d+$", "clock delay chains (flow)"),
    (r"^(hold|macro_hold)\d+$", "hold cells (flow)"),
    (r"^(rebuffer|fanout|load_slew|max_cap|remap|split)\d+$", "repair buffers (flow)"),
    (r"^(input|output)\d+$", "port buffers (flow)"),
    (r"^scan_", "scan ports and lockups"),
    (r"^_\d+_$", "logic without a unit name"),
]


def unit_path(name):
    """Hierarchy of an instance: the name without its leaf."""
    depth = 0
    cut = -1
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = position
    return name[:cut] if cut > 0 else ""


def flat_kind(name):
    for pattern, kind in FLAT_KINDS:
        if re.match(pattern, name):
            return kind
    return "other top-level cells"


REGISTER_NAME = re.compile(r"^(?P<base>[^\[$]+)(?P<index>(\[\d+\])*)(\$\w+)?$")


def register_parts(name):
    path = unit_path(name)
    leaf = name[len(path) + 1:] if path else name
    match = REGISTER_NAME.match(leaf)
    if not match:
        return path, leaf, []
    indices = [int(value) for value in re.findall(r"\d+", match.group("index"))]
    return path, match.group("base"), indices


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(headers, rows, aligns=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells
              else len(headers[column]) for column in range(len(headers))]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(f"{value:{align}{width}}" for value, align, width
                               in zip(row, aligns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def section(title, text):
    return f"{title}\n{'-' * len(title)}\n\n{text}\n"


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def split(run, members_path):
    figures, status, items = read_report(run)
    instances = read_instances(run)
    sequential, clock, sources = read_clock_groups(run)
    activity = read_activity(run)
    members = read_members(members_path) if members_path else None

    sys_period = figures.get("period_sys_clk_ns", sources.get("sys_clk", (8.0, 0))[0])
    out = []
    out.append(f"Sign-off output {run}: power check {status}, "
               f"{figures['power_mw']:.3f} mW over {figures['workload_ns']:.0f} ns.\n")
    if "total" in items:
        out.append(f"Power check: {items['total']}\n")

    # Groups
    group_of = {}
    totals = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, cell, internal, switching, leakage, total in instances:
        if cell.startswith("RM_IHPSG13_"):
            group = "macro"
        elif name in sequential:
            group = "sequential"
        elif name in clock:
            group = "clock"
        else:
            group = "combinational"
        group_of[name] = group
        for position, value in enumerate((internal, switching, leakage, total)):
            totals[group][position] += value

    rows = []
    for group in GROUPS:
        rows.append([group, *map(mw, totals[group])])
    summed = [sum(totals[group][position] for group in GROUPS) for position in range(4)]
    rows.append(["all", *map(mw, summed)])
    out.append(section("Groups (mW)", rst_table(
        ["group", "internal", "switching", "leakage", "total"], rows)))

    checks = [(f"{group}_power_mw", totals[group][3]) for group in GROUPS]
    checks += [("internal_power_mw", summed[0]), ("switching_power_mw", summed[1]),
               ("leakage_power_mw", summed[2]), ("power_mw", summed[3])]
    for figure, value in checks:
        reported = figures[figure]
        if abs(value - reported) > SUM_TOLERANCE * max(abs(reported), 1e-9) and abs(value - reported) > 1e-6:
            raise SplitError(f"{figure}: instances sum to {value:.4f} mW, report gives {reported:.4f} mW")

    # Units
    unit_totals = defaultdict(lambda: defaultdict(float))
    top_power = defaultdict(float)
    for name, cell, internal, switching, leakage, total in instances:
        path = unit_path(name)
        if path:
            top_power[path.split(".")[0]] += total
    # A unit above 5% of the total is split one level further.
    big = {unit for unit, power in top_power.items() if power >= 0.05 * figures["power_mw"]}

    def unit_of(name):
        path = unit_path(name)
        if not path:
            return flat_kind(name)
        parts = path.split(".")
        return ".".join(parts[:2]) if parts[0] in big else parts[0]

    for name, cell, internal, switching, leakage, total in instances:
        if total == 0.0 and cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
            continue
        entry = unit_totals[unit_of(name)]
        entry["cells"] += 1
        entry[group_of[name]] += total
        entry["total"] += total
        if group_of[name] == "sequential":
            entry["registers"] += 1
    rows = []
    for unit, entry in sorted(unit_totals.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, int(entry["cells"]), int(entry["registers"]),
                     *(mw(entry[group]) for group in GROUPS), mw(entry["total"]),
                     f"{100 * entry['total'] / figures['power_mw']:.1f}"])
    out.append(section("Units (mW)", rst_table(
        ["unit", "cells", "registers", "clock", "sequential", "combinational", "macro", "total", "%"], rows)))

    # Clock network and sinks
    pin_power = {}
    clock_of = {}
    if members:
        periods, network, sinks = members
        power_of = {row[0]: row for row in instances}
        network_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, clocks) in network.items():
            if name not in power_of:
                raise SplitError(f"{members_path}: {name} is not in instances.tsv")
            if re.match(r"^clk_\w+_delay_\d+$", name) or cell.startswith("sg13g2_dlygate"):
                kind = "delay chain"
            elif re.match(r"^sg13g2_s?lgcp_", cell):
                kind = "clock gate"
            elif name.startswith("u_clock_reset."):
                kind = "root and ingest muxes"
            else:
                kind = "tree buffers and inverters"
            row = network_rows[(",".join(sorted(clocks)), kind)]
            row[0] += 1
            row[1] += power_of[name][2]
            row[2] += power_of[name][3]
            row[3] += power_of[name][5]

        wanted = sorted({cell for _, cell, *_ in sinks})
        cells = read_cells(liberty_files(run), wanted)
        voltage = supply_voltage(liberty_files(run)[0])
        sink_rows = defaultdict(lambda: [0, 0.0, 0.0])
        missing_duty = 0
        for inst, cell, pin, clocks, slew_rise, slew_fall in sinks:
            def duty(pin_name, inst=inst):
                nonlocal missing_duty
                key = f"{inst}.{pin_name}"
                if key not in activity:
                    missing_duty += 1
                    return 0.5
                return activity[key][1]
            rate = activity.get(f"{inst}.{pin}", (0.0, 0.0))[0]
            energy = clock_pin_energy(cells[cell], pin, slew_rise, slew_fall, duty)
            watts = energy * 1e-12 * rate / 2.0
            load = pin_capacitance(cells[cell], pin) * 1e-12 * voltage ** 2 * rate / 2.0
            pin_power[inst] = pin_power.get(inst, 0.0) + watts * 1e3
            clock_of[inst] = ",".join(sorted(clocks))
            kind = "SRAM clock pins" if cell.startswith("RM_IHPSG13_") else "register clock pins"
            row = sink_rows[(",".join(sorted(clocks)), kind)]
            row[0] += 1
            row[1] += watts * 1e3
            row[2] += load * 1e3

        rows = []
        for (clocks, kind), (count, internal, switching, total) in sorted(network_rows.items()):
            rows.append([clocks, kind, count, mw(internal), mw(switching), mw(total)])
        for (clocks, kind), (count, internal, load) in sorted(sink_rows.items()):
            rows.append([clocks, kind + " (estimate)", count, mw(internal), mw(load), mw(internal + load)])
        network_total = sum(row[3] for row in network_rows.values())
        register_pins = sum(row[1] for (_, kind), row in sink_rows.items() if kind == "register clock pins")
        sram_pins = sum(row[1] for (_, kind), row in sink_rows.items() if kind == "SRAM clock pins")
        text = rst_table(["clocks", "part", "cells", "internal", "switching", "total"], rows,
                         ["<", "<", ">", ">", ">", ">"])
        text += (f"\n\nClock cells found by the timer: {mw(network_total)} mW, against the clock group's "
                 f"{mw(totals['clock'][3])} mW.\n"
                 f"Register clock pins {mw(register_pins)} mW of the sequential group's "
                 f"{mw(totals['sequential'][3])} mW, so {mw(totals['sequential'][3] - register_pins)} mW "
                 f"is data-related. SRAM clock pins {mw(sram_pins)} mW of the macro group's "
                 f"{mw(totals['macro'][3])} mW.\n")
        pin_load = sum(row[2] for row in sink_rows.values())
        text += (f"The switching power of the sink pins' own capacitance, {mw(pin_load)} mW, is part of "
                 f"the tree cells' switching, which the sign-off charges to each net's driver.\n")
        if missing_duty:
            text += f"{missing_duty} 'when' pins had no activity and were taken at duty 0.5.\n"
        out.append(section("Clock network (mW)", text))

    # Banks
    per_cycle = sys_period * 1e-9
    registers = defaultdict(list)
    for name, cell, internal, switching, leakage, total in instances:
        if group_of[name] != "sequential":
            continue
        key = f"{name}.Q"
        if key not in activity:
            continue
        path, base, indices = register_parts(name)
        registers[(path, base)].append((indices, activity[key][0] * per_cycle, total, name))

    # Entry arrays are split by entry, with the entry count taken from a
    # one-bit-per-entry valid register of the same unit.
    entries_of = {path: len(bits) for (path, base), bits in registers.items() if base == "entry_valid"}
    banks = defaultdict(list)
    for (path, base), bits in registers.items():
        count = entries_of.get(path)
        for indices, toggles, total, name in bits:
            if count and len(bits) % count == 0 and indices:
                bank = f"{path} entry {indices[-1] // (len(bits) // count)}"
            elif len(indices) >= 2:
                bank = f"{path}.{base}[{indices[0]}]"
            else:
                bank = f"{path}.{base}" if path else base
            banks[bank].append((toggles, total, name))

    def natural(text):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]

    unit_rare = defaultdict(lambda: [0, 0])
    rows = []
    candidates = []
    for bank, bits in sorted(banks.items(), key=lambda item: natural(item[0])):
        toggles = [bit[0] for bit in bits]
        unit = unit_of(bits[0][2])
        unit_rare[unit][0] += len(bits)
        unit_rare[unit][1] += sum(1 for value in toggles if value <= RARE_TOGGLES)
        pins = sum(pin_power.get(bit[2], 0.0) for bit in bits)
        mean = sum(toggles) / len(bits)
        power = sum(bit[1] for bit in bits)
        clocks = ",".join(sorted({clock_of.get(bit[2], "") for bit in bits})) or "-"
        rows.append([bank, clocks, len(bits), f"{mean:.4f}", f"{max(toggles):.4f}",
                     mw(power), mw(pins) if pin_power else ""])
        if len(bits) >= CANDIDATE_BITS and mean <= RARE_TOGGLES:
            candidates.append((pins if pin_power else power, bank, clocks, len(bits), mean, max(toggles),
                               power, pins))
    rare_rows = []
    for unit, (count, rare) in sorted(unit_rare.items(), key=lambda item: -item[1][0]):
        rare_rows.append([unit, count, rare, f"{100 * rare / count:.0f}"])
    out.append(section("Rarely toggling registers by unit", rst_table(
        ["unit", "registers", f"Q at most {RARE_TOGGLES} per cycle", "%"], rare_rows)))
    candidates.sort(key=lambda item: -item[0])
    rows_kept = [[bank, clocks, bits, f"{mean:.4f}", f"{top:.4f}", mw(power), mw(pins) if pin_power else ""]
                 for _, bank, clocks, bits, mean, top, power, pins in candidates]
    rows_kept.append(["all of these", "", sum(item[3] for item in candidates), "", "",
                      mw(sum(item[6] for item in candidates)),
                      mw(sum(item[7] for item in candidates)) if pin_power else ""])
    headers = ["bank", "clock", "bits", "mean", "max", "register power", "clock pins"]
    aligns = ["<", "<", ">", ">", ">", ">", ">"]
    out.append(section(f"Banks of {CANDIDATE_BITS} bits or more whose Q toggles at most {RARE_TOGGLES} per cycle",
                       rst_table(headers, rows_kept, aligns)))
    out.append(section("Register banks (Q toggles per sys_clk cycle, mW)", rst_table(headers, rows, aligns)))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit, clock and bank")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--members", help="output of scripts/clock_members.tcl")
    parser.add_argument("--output", help="file to write (default: standard output)")
    arguments = parser.parse_args()
    try:
        text = split(arguments.run, arguments.members)
    except SplitError as error:
        print(f"power split: {error}", file=sys.stderr)
        print("POWER SPLIT FAIL", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

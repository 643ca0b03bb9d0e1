#!/usr/bin/env python3
# ============================================================================
# model_change.py    Table changes between two releases' timing models
# ============================================================================
"""Usage: model_change.py OLD.lib NEW.lib [ROWS]

Prints, for each pin, timing arc and table whose values differ, the largest
change (ns for delays, slews and checks, pF for capacitances), largest
first. The writer chooses each table's breakpoints from the design, so the
new table is read at the old table's breakpoints by linear interpolation.
"""

import bisect
import re
import sys

NUMBER = re.compile(r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(word) for word in NUMBER.findall(text)]


def read(path):
    """{(pin, related pin, timing type, table): (index_1, index_2, rows)} and pin capacitances"""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        index = {}
        for axis, values in re.findall(r"(index_[12])\s*\(\s*\"([^\"]*)\"", body):
            index[axis] = numbers(values)
        templates[name] = index
    tables = {}
    capacitances = {}
    pin = related = kind = ""
    lines = text.splitlines()
    position = 0
    while position < len(lines):
        line = lines[position]
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin, related, kind = found.group(1), "", ""
        found = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
        if found and pin:
            capacitances[pin] = float(found.group(1))
        found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
        found = re.match(r"\s*(%s)\s*\(\s*\"?(\w*)\"?\s*\)\s*\{" % "|".join(TABLES), line)
        if found:
            table, template = found.groups()
            body = []
            position += 1
            while "}" not in lines[position]:
                body.append(lines[position])
                position += 1
            body = " ".join(body)
            index = dict(templates.get(template, {}))
            for axis, values in re.findall(r"(index_[12])\s*\(\s*\"([^\"]*)\"", body):
                index[axis] = numbers(values)
            rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body.split("values", 1)[1])]
            tables[(pin, related, kind, table)] = (index.get("index_1", [0.0]), index.get("index_2", [0.0]), rows)
        position += 1
    return tables, capacitances


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    share = (point - low) / (high - low)
    return values[at - 1] + share * (values[at] - values[at - 1])


def read_at(table, first, second):
    index_1, index_2, rows = table
    if len(rows) == 1 and len(index_1) > 1:
        return interpolate(index_1, rows[0], first)
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def main():
    old_path, new_path = sys.argv[1:3]
    limit = int(sys.argv[3]) if len(sys.argv) > 3 else 12
    old_tables, old_caps = read(old_path)
    new_tables, new_caps = read(new_path)
    if set(old_tables) != set(new_tables):
        sys.exit("model_change: the models hold different arcs (%d and %d tables)" % (len(old_tables), len(new_tables)))

    changes = {}
    for key, table in old_tables.items():
        index_1, index_2, rows = table
        worst = 0.0
        for row_number, row in enumerate(rows):
            for column_number, value in enumerate(row):
                first = index_1[row_number] if len(rows) > 1 else index_1[column_number]
                second = index_2[column_number] if len(rows) > 1 else 0.0
                worst = max(worst, abs(read_at(new_tables[key], first, second) - value))
        if worst > 0.0005:
            changes[key] = worst
    for pin, capacitance in old_caps.items():
        change = abs(new_caps.get(pin, capacitance) - capacitance)
        if change > 0.0005:
            changes[(pin, "", "", "capacitance")] = change

    ranked = sorted(changes.items(), key=lambda item: -item[1])
    pins = sorted(set(key[0] for key, _ in ranked))
    print("model_change: %d of %d tables differ by over 0.5 ps or 0.5 fF, on %d pins" % (len(ranked), len(old_tables), len(pins)))
    for (pin, related, kind, table), change in ranked[:limit]:
        print("  %-18s %-10s %-16s %-16s %.4f" % (pin, related or "-", kind or "-", table, change))


if __name__ == "__main__":
    main()

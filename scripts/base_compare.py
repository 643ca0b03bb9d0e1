#!/usr/bin/env python3
# ============================================================================
# base_compare.py    Masks that differ between two base-layer records
# ============================================================================
"""Usage: base_compare.py RECORD_A RECORD_B

Exits 0 when only metal and via layers differ and the placement is equal,
1 when a base layer or the placement differs, 2 when a record can't be read.
"""

import sys

# SG13G2 GDS layers that a metal-only change may redraw
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
VIAS = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1", 133: "TopVia2"}
METAL_PURPOSES = {0: "drawing", 1: "label", 2: "pin", 22: "filler", 23: "nofill", 24: "slit", 25: "text"}


class RecordError(Exception):
    pass


def is_metal(number):
    layer, datatype = (int(part) for part in number.split("/"))
    return (layer in METALS and datatype in METAL_PURPOSES) or (layer in VIAS and datatype == 0)


def read_record(path):
    digests, masters, settings = {}, {}, {}
    placement = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind in ("top", "dbu") and len(words) == 2:
            settings[kind] = words[1]
        elif kind in ("layer", "text") and len(words) in (4, 5) and "/" in words[1]:
            name = words[2] if len(words) == 5 else ""
            if (kind, words[1]) in digests:
                raise RecordError(f"{path}:{number}: {kind} {words[1]} is listed twice")
            digests[(kind, words[1])] = (name, int(words[-2]), words[-1])
        elif kind == "components" and len(words) == 3:
            placement = (int(words[1]), words[2])
        elif kind == "master" and len(words) == 3:
            masters[words[1]] = int(words[2])
        else:
            raise RecordError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not digests or placement is None or set(settings) != {"top", "dbu"}:
        raise RecordError(f"{path} lacks its layer, components, top or dbu lines")
    return settings, digests, placement, masters


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    first_path, second_path = sys.argv[1:]
    try:
        first, second = read_record(first_path), read_record(second_path)
    except (RecordError, ValueError) as error:
        print(f"base_compare: {error}")
        return 2
    settings_a, digests_a, placement_a, masters_a = first
    settings_b, digests_b, placement_b, masters_b = second
    failed = []

    # Top cell and units
    for key in ("top", "dbu"):
        if settings_a[key] != settings_b[key]:
            failed.append(f"{key} {settings_a[key]} against {settings_b[key]}")

    # Layers whose digest differs
    changed = []
    for kind, number in sorted(digests_a.keys() | digests_b.keys(),
                               key=lambda key: (key[0], *(int(part) for part in key[1].split("/")))):
        a, b = digests_a.get((kind, number)), digests_b.get((kind, number))
        if a and b and a[2] == b[2]:
            continue
        name = (a or b)[0]
        counts = f"{a[1] if a else 'absent'} -> {b[1] if b else 'absent'}"
        metal = is_metal(number)
        changed.append((kind, number, name, counts, metal))
        if not metal:
            failed.append(f"{kind} {number} {name}".rstrip())

    print(f"Layers whose digest differs between {first_path} and {second_path}:")
    print(f"  {'kind':<6} {'layer':<8} {'name':<20} {'shapes':<22} class")
    for kind, number, name, counts, metal in changed:
        print(f"  {kind:<6} {number:<8} {name:<20} {counts:<22} {'metal' if metal else 'BASE'}")
    if not changed:
        print("  none")

    # GDS layers, whatever their datatypes
    gds_layers = {}
    for kind, number, name, _, _ in changed:
        layer = int(number.split("/")[0])
        if kind == "layer":
            gds_layers[layer] = METALS.get(layer) or VIAS.get(layer) or name.split(".")[0] or str(layer)
    print(f"GDS layers that differ: {', '.join(gds_layers[layer] for layer in sorted(gds_layers)) if gds_layers else 'none'}")

    # Placement
    if placement_a == placement_b:
        print(f"Placement digest: equal ({placement_a[0]} components)")
    else:
        print(f"Placement digest: differs ({placement_a[0]} against {placement_b[0]} components)")
        failed.append("placement")
        for master in sorted(masters_a.keys() | masters_b.keys()):
            if masters_a.get(master, 0) != masters_b.get(master, 0):
                print(f"  {master:<38} {masters_a.get(master, 0):>7} -> {masters_b.get(master, 0)}")

    if failed:
        print(f"base_compare: FAIL, not a metal-only change: {'; '.join(failed)}")
        return 1
    print(f"base_compare: PASS, {len(changed)} metal and via digests differ, base layers and placement equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# trace_chains.py    Scan chains traced through a gate-level netlist
# ============================================================================
#
# Usage: trace_chains.py NETLIST.v TOP CHAINS PLUSARGS LIBERTY... > table
# NETLIST.v is a flat gate-level netlist. PLUSARGS receives each chain's
# length and inversion for the shift simulation.

import re
import sys

# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------


def read_liberty(path):
    cells = {}
    cell = pin = group = None
    depth = 0
    for line in open(path):
        text = line.split("//")[0].strip()
        opened = text.count("{")
        closed = text.count("}")
        head = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if head:
            kind, name = head.group(1), head.group(2)
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, {"pins": {}, "state": None})
            elif cell is not None and depth == 2 and kind in ("pin", "bus"):
                pin = cell["pins"].setdefault(name, {})
            elif cell is not None and depth == 2 and kind in ("ff", "latch", "statetable"):
                group = kind
                cell["state"] = kind
                cell["vars"] = [v.strip() for v in name.split(",")]
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            if pin is not None and depth == 3 and key in ("direction", "function", "nextstate_type"):
                pin[key] = value
            elif group == "latch" and depth == 3 and key == "data_in":
                cell["data_in"] = value
            elif group == "ff" and depth == 3 and key == "clocked_on":
                cell["clock"] = value.lstrip("!")
        depth += opened - closed
        if depth <= 2:
            pin = None
            group = None
        if depth <= 1:
            cell = None
    return cells


def classify(cell):
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
    model = {"kind": "logic"}
    if cell["state"] is None and len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
        if function == inputs[0]:
            model.update(kind="buffer", input=inputs[0], outputs={outputs[0]: 0})
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            model.update(kind="buffer", input=inputs[0], outputs={outputs[0]: 1})
        return model
    if cell["state"] in ("ff", "latch"):
        plain, inverted = (cell["vars"] + [None, None])[:2]
        stored = {}
        for pin in outputs:
            function = re.sub(r"[\s()]", "", cell["pins"][pin].get("function", ""))
            if function == plain:
                stored[pin] = 0
            elif function == inverted:
                stored[pin] = 1
        if cell["state"] == "ff":
            scan = [p for p in inputs if cell["pins"][p].get("nextstate_type") == "scan_in"]
            if scan:
                model.update(kind="scan_flop", input=scan[0], outputs=stored,
                             clock=cell.get("clock", ""))
            else:
                model.update(kind="flop")
        else:
            model.update(kind="latch", input=cell.get("data_in", ""), outputs=stored)
    return model


library = {}
directions = {}
for path in sys.argv[5:]:
    for name, cell in read_liberty(path).items():
        library[name] = classify(cell)
        directions[name] = {pin: data.get("direction") for pin, data in cell["pins"].items()}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The netlist is read into the form that the tracing below walks: ports and
# cell pins hold lists of net numbers, and a constant bit is a string.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def statements(tokens, top):
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "module" and tokens[index + 1].lstrip("\\") == top:
            start = index
            break
    if start is None:
        sys.exit(f"ERROR the netlist has no module {top}")
    statement = []
    for token in tokens[start:]:
        if token == "endmodule":
            break
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" * 4 if d == "x" else "z" * 4 if d == "z" else f"{int(d, 16):04b}" for d in digits)
    elif base == "o":
        bits = "".join("x" * 3 if d == "x" else "z" * 3 if d == "z" else f"{int(d, 8):03b}" for d in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [bit if bit in "01" else "x" for bit in bits]


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ranges = {}
    port_list = []
    instances = []
    aliases = []

    for statement in statements(tokens, top):
        if not statement or statement[0] == "module":
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            words = [w for w in statement[1:] if w not in ("wire", "reg", "signed")]
            bounds = None
            if words and words[0] == "[":
                bounds = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in words[::2]:
                if bounds:
                    ranges[name] = bounds
                if keyword in ("input", "output", "inout"):
                    port_list.append((name, keyword))
        elif keyword == "assign":
            equal = statement.index("=")
            aliases.append((statement[1:equal], statement[equal + 1:]))
        else:
            cell_type, rest = statement[0], statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for index, token in enumerate(rest[1:], 1):
                    depth += (token == "(") - (token == ")")
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            name = rest[0].lstrip("\\")
            connections = {}
            index = 2
            while index < len(rest) and rest[index] == ".":
                pin = rest[index + 1]
                depth = 0
                for end in range(index + 2, len(rest)):
                    depth += (rest[end] == "(") - (rest[end] == ")")
                    if depth == 0:
                        break
                connections[pin] = rest[index + 3:end]
                index = end + 2
            instances.append((name, cell_type, connections))

    numbers = {}

    def net(name):
        return numbers.setdefault(name, len(numbers))

    def bits(expression):
        if not expression:
            return []
        if expression[0] == "{":
            found = []
            item = []
            for token in expression[1:-1] + [","]:
                if token == "{":
                    sys.exit("ERROR the netlist holds a nested concatenation, which this reader does not take")
                if token == ",":
                    found += bits(item)
                    item = []
                else:
                    item.append(token)
            return found
        first = expression[0]
        if "'" in first:
            return constant_bits(first)
        if len(expression) == 4:
            return [net(f"{first}[{expression[2]}]")]
        if len(expression) == 6:
            high, low = int(expression[2]), int(expression[4])
            step = -1 if high >= low else 1
            return [net(f"{first}[{i}]") for i in range(high, low + step, step)]
        if first in ranges:
            high, low = ranges[first]
            step = -1 if high >= low else 1
            return [net(f"{first}[{i}]") for i in range(high, low + step, step)]
        return [net(first)]

    same = {}
    for left, right in aliases:
        for target, source in zip(bits(left), bits(right)):
            same[target] = source

    def resolve(bit):
        while bit in same:
            bit = same[bit]
        return bit

    ports = {}
    for name, direction in port_list:
        high, low = ranges.get(name, (0, 0))
        if name in ranges:
            found = [resolve(net(f"{name}[{i}]")) for i in range(min(high, low), max(high, low) + 1)]
        else:
            found = [resolve(net(name))]
        ports[name] = {"direction": direction, "bits": found, "offset": min(high, low)}

    cells = {}
    for name, cell_type, connections in instances:
        pins = directions.get(cell_type, {})
        cells[name] = {"type": cell_type,
                       "connections": {pin: [resolve(b) for b in bits(e)] for pin, e in connections.items()},
                       "port_directions": {pin: pins.get(pin) for pin in connections}}
    return {"ports": ports, "cells": cells}


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------

top = sys.argv[2]
chain_count = int(sys.argv[3])
module = read_netlist(sys.argv[1], top)

loads = {}
port_bits = {}
for port, data in module["ports"].items():
    width = len(data["bits"])
    for index, bit in enumerate(data["bits"]):
        name = port if width == 1 else f"{port}[{index + data.get('offset', 0)}]"
        port_bits[name] = bit
        if data["direction"] == "output":
            loads.setdefault(bit, []).append(("port", name, None))

drivers = {}
failures = []
for instance, data in module["cells"].items():
    if data["type"] not in library:
        failures.append(f"cell {instance} is of type {data['type']}, which no Liberty file holds")
        continue
    for pin, bits in data["connections"].items():
        direction = data["port_directions"].get(pin)
        for bit in bits:
            if direction == "input":
                loads.setdefault(bit, []).append(("cell", instance, pin))
            elif direction == "output":
                drivers[bit] = instance


def targets(bit, inversion):
    found = []
    pending = [(bit, inversion)]
    seen = set()
    while pending:
        bit, inversion = pending.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        for kind, name, pin in loads.get(bit, []):
            if kind == "port":
                if name.startswith("scan_out"):
                    found.append(("port", name, inversion))
                continue
            cell = module["cells"][name]
            model = library.get(cell["type"], {"kind": "logic"})
            if model["kind"] == "buffer" and pin == model["input"]:
                for output, inverts in model["outputs"].items():
                    for next_bit in cell["connections"].get(output, []):
                        pending.append((next_bit, inversion ^ inverts))
            elif model["kind"] in ("scan_flop", "latch") and pin == model["input"]:
                found.append(("cell", name, inversion))
    return found


def clock_tree(name, pin):
    bits = module["cells"][name]["connections"].get(pin, [])
    bit = bits[0] if bits else None
    while bit in drivers:
        driver = drivers[bit]
        model = library.get(module["cells"][driver]["type"], {"kind": "logic"})
        if model["kind"] != "buffer":
            return driver
        bit = module["cells"][driver]["connections"][model["input"]][0]
    return str(bit)


def stored_outputs(name):
    cell = module["cells"][name]
    model = library[cell["type"]]
    return [(bit, inverts) for output, inverts in model["outputs"].items()
            for bit in cell["connections"].get(output, [])]


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

on_chain = set()
chains = []
for chain in range(chain_count):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    result = {"chain": chain, "flops": 0, "latches": 0, "inversion": 0, "complete": False,
              "crossings": 0, "unlatched": 0}
    chains.append(result)
    if start not in port_bits or end not in port_bits:
        failures.append(f"chain {chain}: the netlist has no port {start} or {end}")
        continue
    fronts = [(port_bits[start], 0)]
    last = start
    last_tree = None
    latched = False
    while True:
        found = []
        for bit, inversion in fronts:
            found += targets(bit, inversion)
        found = sorted(set(found))
        if not found:
            failures.append(f"chain {chain}: {last} reaches no scan input, latch or scan_out "
                            f"after {result['flops']} flops")
            break
        if len(found) > 1:
            names = ", ".join(name for _, name, _ in found[:4])
            failures.append(f"chain {chain}: {last} reaches {len(found)} scan inputs ({names})")
            break
        kind, name, inversion = found[0]
        if kind == "port":
            if name != end:
                failures.append(f"chain {chain}: ends at {name} after {result['flops']} flops")
                break
            result["inversion"] = inversion
            result["complete"] = result["flops"] > 0
            if not result["complete"]:
                failures.append(f"chain {chain}: holds no flop")
            break
        if name in on_chain:
            failures.append(f"chain {chain}: {name} is reached twice")
            break
        on_chain.add(name)
        model = library[module["cells"][name]["type"]]
        if model["kind"] == "scan_flop":
            result["flops"] += 1
            tree = clock_tree(name, model["clock"])
            if last_tree is not None and tree != last_tree:
                result["crossings"] += 1
                result["unlatched"] += 0 if latched else 1
            last_tree = tree
            latched = False
        else:
            result["latches"] += 1
            latched = True
        fronts = [(bit, inversion ^ inverts) for bit, inverts in stored_outputs(name)]
        last = name

# ----------------------------------------------------------------------------
# Flops off the chains
# ----------------------------------------------------------------------------

scan_flops = [n for n, c in module["cells"].items()
              if library.get(c["type"], {}).get("kind") == "scan_flop"]
plain_flops = [n for n, c in module["cells"].items()
               if library.get(c["type"], {}).get("kind") == "flop"]
orphans = sorted(set(scan_flops) - on_chain)
if orphans:
    failures.append(f"{len(orphans)} scan flops lie on no chain, first {orphans[0]}")
if not scan_flops:
    failures.append("the netlist holds no scan flop")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"{'chain':<8}{'flops':>8}{'latches':>10}{'crossings':>11}{'unlatched':>11}"
      f"{'inverted':>10}{'traced':>8}")
for result in chains:
    print(f"{result['chain']:<8}{result['flops']:>8}{result['latches']:>10}"
          f"{result['crossings']:>11}{result['unlatched']:>11}"
          f"{result['inversion']:>10}{'yes' if result['complete'] else 'no':>8}")
print(f"scan flops {len(scan_flops)}, on chains {len(on_chain & set(scan_flops))}, "
      f"flops without scan {len(plain_flops)}")
for failure in failures:
    print(f"ERROR {failure}")

with open(sys.argv[4], "w") as plusargs:
    for result in chains:
        plusargs.write(f"+length{result['chain']}={result['flops']} "
                       f"+invert{result['chain']}={result['inversion']}\n")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
# ============================================================================
# metal_patch.py    Changed cones as a patch on spare cells
# ============================================================================
"""Usage:
  metal_patch.py cones NEW_NETLIST LAYOUT_NETLIST CELL_LIB OUT_DIR LEF... [--registers PATTERN]
  metal_patch.py patch OUT_DIR MIX_FILE

cones finds the registers whose next state the new netlist changes, walks
their fan-in back to nets that the layout already computes, and writes the
logic between as OUT_DIR/cone.v, with OUT_DIR/cone.json for the rest.
patch reads the cone mapped onto sets of spare types (OUT_DIR/cone_mapped_*.v),
keeps the mapping that the fewest clusters of MIX_FILE can hold, and writes
OUT_DIR/patch.tcl for the layout stage.
"""

import glob
import importlib.util
import json
import os
import re
import sys
from collections import Counter

# The walk, the simulation and the netlist reader are release 1.1's.
HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("cone_patch", os.path.join(HERE, "..", "eco", "cone_patch.py"))
cone_patch = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(cone_patch)

FLOP = re.compile(r"^sg13g2_(s?dfrbp|sdfbbp|dfrbpq|sdfrbpq)\w*$")
GATE = re.compile(r"^sg13g2_s?lgcp\w*$")
MACRO = re.compile(r"^RM_\w+$")
SPARE = re.compile(r"^spare_\d+_")
# Two nets are proved alike over every value of their inputs when these
# number at most this many.
EXACT_INPUTS = 16
FANOUT = 8

# Spare types that do another type's job, each with a map of that type's
# pins onto its own and its other pins held at a level. A pin held low
# mostly stays on the tie it has.
SUBSTITUTES = {
    "sg13g2_inv_2": [
        ("sg13g2_nor2_2", {"A": "A", "Y": "Y"}, {"B": "low"}),
        ("sg13g2_nand2_2", {"A": "A", "Y": "Y"}, {"B": "high"}),
        ("sg13g2_a21oi_2", {"A": "B1", "Y": "Y"}, {"A1": "low", "A2": "low"}),
        ("sg13g2_o21ai_1", {"A": "B1", "Y": "Y"}, {"A1": "high", "A2": "low"}),
        ("sg13g2_xor2_1", {"A": "A", "Y": "X"}, {"B": "high"}),
    ],
    "sg13g2_nand2_2": [
        ("sg13g2_a21oi_2", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": "low"}),
        ("sg13g2_o21ai_1", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "low"}),
    ],
    "sg13g2_nor2_2": [
        ("sg13g2_o21ai_1", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": "high"}),
        ("sg13g2_a21oi_2", {"A": "A1 A2", "B": "B1", "Y": "Y"}, {}),
    ],
}


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def read_netlist(path, outputs):
    """A netlist with its port bits and the bus pins of its macros"""
    netlist = cone_patch.Netlist(path, outputs)
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for high, low, names in re.findall(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+([^;]+);", body, re.M):
        for name in names.split(","):
            name = cone_patch.plain(name)
            netlist.ports.discard(name)
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                netlist.ports.add("%s[%d]" % (name, bit))
    for master, name, pins in re.findall(r"^\s*(RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        name = cone_patch.plain(name)
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", pins):
            words = [cone_patch.plain(word) for word in nets.split(",")]
            for index, net in enumerate(reversed(words)):
                bit = "%s[%d]" % (pin, index)
                netlist.cells[name][1][bit] = net
                if bit in outputs.get(master, ()):
                    netlist.driver[net] = (name, bit)
    return netlist


def state_elements(netlist):
    """Flops and clock gates by name, with the pin that takes their next state"""
    found = {}
    for name, (master, _) in netlist.cells.items():
        if FLOP.match(master):
            found[name] = "D"
        elif GATE.match(master):
            found[name] = "GATE"
    return found


def boundary_key(netlist, net):
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        master = netlist.cells[name][0]
        if cone_patch.TIE.match(master):
            return ("tie", master)
        return ("register", name, pin)
    return ("port", net)


def support(netlist, net, limit, memo):
    """Boundary keys under a net, or None past limit"""
    if net in memo:
        return memo[net]
    if netlist.is_boundary(net):
        key = boundary_key(netlist, net)
        memo[net] = frozenset() if key[0] == "tie" else frozenset([key])
        return memo[net]
    memo[net] = None
    name, _ = netlist.driver[net]
    found = set()
    for _, other in netlist.inputs_of(name):
        below = support(netlist, other, limit, memo)
        if below is None:
            return None
        found |= below
        if len(found) > limit:
            return None
    memo[net] = frozenset(found)
    return memo[net]


def evaluate(netlist, functions, net, columns, mask, memo):
    if net in memo:
        return memo[net]
    if netlist.is_boundary(net):
        key = boundary_key(netlist, net)
        if key[0] == "tie":
            value = mask if key[1].startswith("sg13g2_tiehi") else 0
        else:
            value = columns[key]
        memo[net] = value
        return value
    name, pin = netlist.driver[net]
    scope = {other_pin: evaluate(netlist, functions, other, columns, mask, memo)
             for other_pin, other in netlist.inputs_of(name)}
    value = eval(functions[netlist.cells[name][0]][pin], {"MASK": mask}, scope) & mask
    memo[net] = value
    return value


class Prover:
    """Proves a net of one netlist equal to a net of the other over every
    value of their inputs, where those are few"""

    def __init__(self, new, old, functions):
        self.new, self.old, self.functions = new, old, functions
        self.new_support, self.old_support = {}, {}

    def same(self, new_net, old_net):
        first = support(self.new, new_net, EXACT_INPUTS, self.new_support)
        second = support(self.old, old_net, EXACT_INPUTS, self.old_support)
        if first is None or second is None or len(first | second) > EXACT_INPUTS:
            return None
        keys = sorted(first | second)
        size = 1 << len(keys)
        mask = (1 << size) - 1
        columns = {}
        for index, key in enumerate(keys):
            period = 1 << index
            block = ((1 << period) - 1) << period
            word = 0
            for start in range(0, size, 2 * period):
                word |= block << start
            columns[key] = word & mask
        return (evaluate(self.new, self.functions, new_net, columns, mask, {})
                == evaluate(self.old, self.functions, old_net, columns, mask, {}))


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def ident(net):
    return "n_" + re.sub(r"\W", "_", net)


def function_texts(lib_path):
    texts = {}
    cell = pin = None
    with open(lib_path) as lib:
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                texts[cell] = {}
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                texts[cell][pin] = found.group(1)
    return texts


def clock_reference(new, old, name, changed):
    """An unchanged register of the layout on the same clock net as a new
    one, and the clock gate in between, if any"""
    clock = new.cells[name][1].get("CLK")
    gate = None
    if clock in new.driver and GATE.match(new.cells[new.driver[clock][0]][0]):
        gate = new.driver[clock][0]
        clock = new.cells[gate][1].get("CLK")
    # The nearest kin in the hierarchy is taken, rather than a synchronizer
    # or a flop of another unit on a branch of its own.
    scope = name.split(".")[:-1]
    best, best_shared = None, -1
    for other, (master, connections) in sorted(new.cells.items()):
        if other in changed or other not in old.cells or not FLOP.match(master):
            continue
        if connections.get("CLK") != clock:
            continue
        words = other.split(".")[:-1]
        shared = 0
        while shared < min(len(scope), len(words)) and scope[shared] == words[shared]:
            shared += 1
        if shared > best_shared:
            best, best_shared = other, shared
    return best, gate


def cones(arguments):
    registers_pattern = None
    if "--registers" in arguments:
        at = arguments.index("--registers")
        registers_pattern = arguments[at + 1]
        del arguments[at:at + 2]
    new_path, old_path, lib_path, out_dir = arguments[:4]
    outputs = {}
    for lef in arguments[4:]:
        outputs.update(cone_patch.read_outputs(lef))
    functions = cone_patch.read_functions(lib_path)
    texts = function_texts(lib_path)
    new = read_netlist(new_path, outputs)
    old = read_netlist(old_path, outputs)
    new_values = new.simulate(functions, cone_patch.stimulus)
    old_values = old.simulate(functions, cone_patch.stimulus)
    prover = Prover(new, old, functions)

    # Changed state
    new_state = state_elements(new)
    old_state = {name: pin for name, pin in state_elements(old).items() if not SPARE.match(name)}
    added = sorted(set(new_state) - set(old_state))
    removed = sorted(set(old_state) - set(new_state))
    differing = []
    for name in sorted(set(new_state) & set(old_state)):
        new_net = new.cells[name][1].get(new_state[name])
        old_net = old.cells[name][1].get(old_state[name])
        if new_values.get(new_net) != old_values.get(old_net):
            differing.append(name)
    named = []
    if registers_pattern:
        named = [name for name in sorted(set(new_state) & set(old_state)) if re.search(registers_pattern, name)]
    targets = sorted(set(differing) | set(named))
    changed = set(targets) | set(added)
    if not changed:
        sys.exit("metal_patch: the new netlist changes no register")
    for name in added:
        if not FLOP.match(new.cells[name][0]):
            sys.exit("metal_patch: %s is a new %s, and only flops have spares" % (name, new.cells[name][0]))

    # Layout nets by value. Port nets take no new load, and a net that reads a
    # changed register is shared only where it is proved alike.
    # Among nets alike, one with room under the fanout limit comes first,
    # then one whose driver is no buffer.
    reads_target = old.reads(set(name for name in targets if name in old.cells))
    loads = Counter(net for name in old.cells for pin, net in old.inputs_of(name))
    by_value = {}
    for net in sorted(old_values):
        if net in old.ports:
            continue
        buffered = bool(net in old.driver and cone_patch.BUFFER.match(old.cells[old.driver[net][0]][0]))
        by_value.setdefault(old_values[net], []).append((loads[net] >= FANOUT - 1, buffered, net))
    for candidates in by_value.values():
        candidates.sort()

    def layout_net(net):
        value = new_values[net]
        ones = bin(value).count("1")
        dense = ones >= cone_patch.SPARSE and cone_patch.WIDTH - ones >= cone_patch.SPARSE
        for _, _, candidate in by_value.get(value, ()):
            proved = prover.same(net, candidate)
            if proved:
                return candidate
            if proved is None and dense and not reads_target.get(candidate):
                return candidate
        return None

    # Outputs of the cone: next states of changed registers, and the data and
    # reset pins of new ones
    cone_outputs = []
    registers = []
    for name in targets:
        cone_outputs.append({"name": "d_" + ident(name), "net": new.cells[name][1][new_state[name]],
                             "kind": "target", "register": cone_patch.layout_name(name), "pin": old_state[name]})
    for name in added:
        master, connections = new.cells[name]
        reference, gate = clock_reference(new, old, name, changed)
        if reference is None:
            sys.exit("metal_patch: no register of the layout shares the clock of " + name)
        set_net = connections.get("SET_B")
        reset_net = connections.get("RESET_B")
        ties = {net for net in (set_net, reset_net)
                if net in new.driver and cone_patch.TIE.match(new.cells[new.driver[net][0]][0])}
        set_used = set_net is not None and set_net not in ties
        reset_used = reset_net is not None and reset_net not in ties
        if set_used and reset_used:
            sys.exit("metal_patch: %s has both a set and a reset, which no spare has" % name)
        register = {"name": name, "net": connections["Q"], "reference": cone_patch.layout_name(reference),
                    "gate": gate, "inverted": set_used, "reset": None}
        enable = new.cells[gate][1].get("GATE") if gate else None
        cone_outputs.append({"name": "d_" + ident(name), "net": connections["D"], "kind": "register_d",
                             "register": name, "enable": enable, "inverted": set_used})
        if set_used or reset_used:
            register["reset"] = "r_" + ident(name)
            cone_outputs.append({"name": "r_" + ident(name), "net": set_net if set_used else reset_net,
                                 "kind": "register_reset", "register": name})
        registers.append(register)

    # Walk back from each output
    cone = []
    seen = set()
    sources = {}
    stack = [output["net"] for output in cone_outputs] + [output["enable"] for output in cone_outputs if output.get("enable")]
    new_registers = {register["net"]: register["name"] for register in registers}
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new_registers:
            sources[net] = ("new_register", new_registers[net])
            continue
        if net in new.driver:
            name, pin = new.driver[net]
            master = new.cells[name][0]
            if cone_patch.TIE.match(master):
                sources[net] = ("tie", "high" if master.startswith("sg13g2_tiehi") else "low")
                continue
            if new.is_boundary(net):
                if name not in old.cells:
                    sys.exit("metal_patch: %s is read by the change but is not in the layout" % name)
                sources[net] = ("register", cone_patch.layout_name(name), pin)
                continue
        found = layout_net(net) if net in new_values else None
        if found is not None:
            sources[net] = ("net", found)
            continue
        if net not in new.driver:
            if net not in new.ports:
                sys.exit("metal_patch: net %s has no driver" % net)
            sources[net] = ("port", net)
            continue
        cone.append(new.driver[net][0])
        stack.extend(other for _, other in new.inputs_of(new.driver[net][0]))
    cone = sorted(set(cone))

    # The cone as a module of its own, each gate by its Liberty function
    inputs = sorted(sources)
    header = [ident(net) for net in inputs] + [output["name"] for output in cone_outputs]
    lines = ["module metal_cone (", "  " + ",\n  ".join(header), ");", ""]
    lines += ["  input  %s;" % ident(net) for net in inputs]
    lines += ["  output %s;" % output["name"] for output in cone_outputs]
    lines.append("")
    assigned = []
    for name in cone:
        master, connections = new.cells[name]
        for pin, net in sorted(connections.items()):
            if pin not in outputs.get(master, ()):
                continue
            text = texts[master][pin].replace("*", "&").replace("+", "|").replace("!", "~")
            text = re.sub(r"\b([A-Z]\w*)\b", lambda found: ident(connections[found.group(1)]), text)
            assigned.append((ident(net), "1'b1" if text == "1" else "1'b0" if text == "0" else text))
    inverted = {register["net"] for register in registers if register["inverted"]}
    lines += ["  wire %s;" % net for net, _ in assigned]
    lines += ["  wire q_%s;" % ident(net) for net in sorted(inverted)]
    lines.append("")
    lines += ["  assign %s = %s;" % pair for pair in assigned]

    # A new register that sets to 1 is a reset flop between two inverters,
    # and one behind a clock gate holds its value through a multiplexer.
    def inside(net):
        return "q_" + ident(net) if net in inverted else ident(net)

    for net in sorted(inverted):
        lines.append("  assign q_%s = ~%s;" % (ident(net), ident(net)))
    if inverted:
        renamed = []
        for line in lines:
            if line.startswith("  assign ") and not line.startswith("  assign q_"):
                left, right = line.split("=", 1)
                for net in inverted:
                    right = re.sub(r"\b%s\b" % re.escape(ident(net)), "q_" + ident(net), right)
                line = left + "=" + right
            renamed.append(line)
        lines = renamed
    for output in cone_outputs:
        value = inside(output["net"])
        if output["kind"] == "register_d" and output.get("enable"):
            register = next(item for item in registers if item["name"] == output["register"])
            value = "(%s & %s) | (~%s & %s)" % (inside(output["enable"]), value, inside(output["enable"]),
                                                  inside(register["net"]))
        if output.get("inverted"):
            value = "~(%s)" % value
        lines.append("  assign %s = %s;" % (output["name"], value))
    lines += ["", "endmodule", ""]

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "cone.v"), "w") as out:
        out.write("\n".join(lines))
    description = {
        "new_netlist": new_path,
        "layout_netlist": old_path,
        "sources": {ident(net): list(source) for net, source in sources.items()},
        "outputs": cone_outputs,
        "registers": registers,
        "added": added,
        "removed": removed,
        "differing": differing,
        "named": named,
        "cone": {name: new.cells[name][0] for name in cone},
    }
    with open(os.path.join(out_dir, "cone.json"), "w") as out:
        json.dump(description, out, indent=1, sort_keys=True)

    print("metal_patch: %d changed registers, %d new, %d gates in their cones, %d cone inputs"
          % (len(targets), len(added), len(cone), len(sources)))
    for name in targets:
        print("metal_patch: changed %s" % name)
    for name in added:
        print("metal_patch: new     %s" % name)
    for name in removed:
        print("metal_patch: removed %s (left in place)" % name)
    for master, count in sorted(Counter(new.cells[name][0] for name in cone).items()):
        print("metal_patch:   %-22s %d" % (master, count))
    for net, source in sorted(sources.items(), key=lambda item: item[1]):
        print("metal_patch: input %s" % " ".join(source))


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def read_mapped(path):
    text = open(path).read()
    start = re.search(r"\bmodule\s+metal_cone\b", text)
    if not start:
        sys.exit("metal_patch: %s holds no metal_cone" % path)
    body = text[start.start():text.index("endmodule", start.start())]
    body = body[body.index(");") + 2:]
    cells = []
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = cone_patch.plain(net)
        cells.append((cone_patch.plain(name), master, connections))
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*([^;]+);", body, re.M):
        aliases[cone_patch.plain(left)] = cone_patch.plain(right.strip())
    return cells, aliases


def read_mix(path):
    mix = {}
    for line in open(path):
        found = re.match(r"^(sg13g2_\w+)\s+(\d+)\s", line)
        if found:
            mix[found.group(1)] = int(found.group(2))
    return mix


def clusters_needed(counts, mix):
    """Fewest whole clusters whose spares take every gate, each on a spare
    of its own type or of a substitute (a matching of gates to spares)"""
    gates = [cell for cell, count in sorted(counts.items()) for _ in range(count)]

    def options(cell):
        return [cell] + [option[0] for option in SUBSTITUTES.get(cell, [])]

    for clusters in range(1, 1000):
        capacity = {cell: clusters * count for cell, count in mix.items()}
        holding = {cell: [] for cell in capacity}

        def place(gate, seen):
            for spare in options(gates[gate]):
                if spare not in capacity or spare in seen:
                    continue
                seen.add(spare)
                if len(holding[spare]) < capacity[spare]:
                    holding[spare].append(gate)
                    return True
                for index, other in enumerate(holding[spare]):
                    if place(other, seen):
                        holding[spare][index] = gate
                        return True
            return False

        if all(place(gate, set()) for gate in range(len(gates))):
            return clusters
    return None


def patch(arguments):
    out_dir, mix_file = arguments[:2]
    description = json.load(open(os.path.join(out_dir, "cone.json")))
    mix = read_mix(mix_file)

    # The mapping that the fewest clusters hold, then the one with fewest cells
    chosen = None
    for path in sorted(glob.glob(os.path.join(out_dir, "cone_mapped_*.v"))):
        cells, aliases = read_mapped(path)
        counts = Counter(master for _, master, _ in cells)
        needed = clusters_needed(counts, mix)
        print("metal_patch: %-24s %3d cells, %s clusters: %s" % (os.path.basename(path), len(cells), needed,
              ", ".join("%s %d" % (master[7:], count) for master, count in sorted(counts.items()))))
        rank = (needed if needed is not None else 10 ** 6, len(cells))
        if chosen is None or rank < chosen[0]:
            chosen = (rank, path, cells, aliases)
    if chosen is None:
        sys.exit("metal_patch: no mapped cone in " + out_dir)
    _, path, cells, aliases = chosen
    print("metal_patch: %s taken" % os.path.basename(path))
    sources = description["sources"]
    outputs = {output["name"]: output for output in description["outputs"]}
    registers = {register["name"]: register for register in description["registers"]}

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    def source_words(net):
        net = resolve(net)
        if net in ("1'b0", "1'h0", "0"):
            return "{tie low}"
        if net in ("1'b1", "1'h1", "1"):
            return "{tie high}"
        if net in sources:
            kind, *rest = sources[net]
            if kind == "new_register":
                return "{spare_q {%s}}" % rest[0]
            return "{%s}" % " ".join([kind] + ["{%s}" % word for word in rest])
        return "{new {metal_%s}}" % re.sub(r"\W", "_", net)

    lines = ["# Written by scripts/metal_patch.py from %s" % path, "", "set metal_substitutes {"]
    for cell, options in sorted(SUBSTITUTES.items()):
        lines.append("  %s {" % cell)
        for spare, pins, held in options:
            pin_words = " ".join("%s {%s}" % pair for pair in sorted(pins.items()))
            held_words = " ".join("%s %s" % pair for pair in sorted(held.items()))
            lines.append("    {%s {%s} {%s}}" % (spare, pin_words, held_words))
        lines.append("  }")
    lines += ["}", "", "set metal_gates {"]
    for name, master, connections in cells:
        pins = " ".join("{%s %s}" % (pin, source_words(net)) for pin, net in sorted(connections.items()))
        lines.append("  {metal_%s %s {%s}}" % (re.sub(r"\W", "_", name), master, pins))
    lines += ["}", "", "set metal_registers {"]
    for name, register in sorted(registers.items()):
        d = source_words("d_" + ident(name))
        reset = source_words(register["reset"]) if register["reset"] else "{}"
        # A register kept inverted gives its output net no name of the
        # register's, which would pair it with its complement.
        q_name = "" if register["inverted"] else cone_patch.plain(register["net"])
        lines.append("  {{%s} {%s} {%s} %s %s}" % (name, q_name, register["reference"], d, reset))
    lines += ["}", "", "set metal_targets {"]
    for name, output in sorted(outputs.items()):
        if output["kind"] != "target":
            continue
        lines.append("  {{%s} %s %s}" % (output["register"], output["pin"], source_words(name)))
    lines += ["}", ""]
    with open(os.path.join(out_dir, "patch.tcl"), "w") as out:
        out.write("\n".join(lines))

    counts = Counter(master for _, master, _ in cells)
    print("metal_patch: %d spare gates and %d spare registers" % (len(cells), len(registers)))
    for master, count in sorted(counts.items()):
        print("metal_patch:   %-22s %d" % (master, count))


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in ("cones", "patch"):
        sys.exit(__doc__)
    {"cones": cones, "patch": patch}[sys.argv[1]](sys.argv[2:])

#!/usr/bin/env python3
# ============================================================================
# metal_patch.py    Changed cones as a patch on spare cells
# ============================================================================
"""Usage:
  metal_patch.py cones NEW_NETLIST LAYOUT_NETLIST CELL_LIB OUT_DIR LEF... [--registers PATTERN] [--change FILE]
  metal_patch.py patch OUT_DIR MIX_FILE [LAYOUT_NETLIST]

cones finds the registers whose next state the new netlist changes, walks
their fan-in back to nets that the layout already computes, and writes the
logic between as OUT_DIR/cone.v, with OUT_DIR/cone.json for the rest.
patch reads the cone mapped onto sets of spare types (OUT_DIR/cone_mapped_*.v),
keeps the mapping that the fewest clusters of MIX_FILE can hold, and writes
OUT_DIR/patch.tcl for the layout stage, and with LAYOUT_NETLIST the patched
netlist OUT_DIR/patched.v for the equivalence proof.

A change file names the changed registers ('register PATTERN', layout names)
and the groups of registers whose next state changes only through one net of
the layout that they share ('move PATTERN'). The net is found by the stage:
the one nearest the root whose loads, moved onto a new net, make every
register of the group and every other register that reads it match the new
netlist. With a change file, a register that differs and is neither named
nor explained by a move stops the step.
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
# Words that reach rare values
# ----------------------------------------------------------------------------

JUSTIFIED = 4096


class Columns(dict):
    """Boundary words of one stimulus: those set by a justification, the rest
    drawn at random, each from its key"""

    def __init__(self, fixed, mask, seed):
        super().__init__(fixed)
        self.mask, self.seed = mask, seed

    def __missing__(self, key):
        if key[0] == "tie":
            value = self.mask if key[1].startswith("sg13g2_tiehi") else 0
        else:
            value = __import__("random").Random(repr((self.seed, key))).getrandbits(self.mask.bit_length()) & self.mask
        self[key] = value
        return value


def truth_tables(functions, netlist):
    """Rows of each master's output function by input values"""
    tables = {}
    for name, (master, connections) in netlist.cells.items():
        if master in tables or master not in functions or cone_patch.SEQUENTIAL.match(master):
            continue
        pins = sorted(pin for pin in connections if pin not in netlist.outputs.get(master, ()))
        size = 1 << len(pins)
        mask = (1 << size) - 1
        scope = {}
        for index, pin in enumerate(pins):
            period = 1 << index
            block = ((1 << period) - 1) << period
            word = 0
            for start in range(0, size, 2 * period):
                word |= block << start
            scope[pin] = word & mask
        rows = {}
        for pin in netlist.outputs.get(master, ()):
            if pin in functions[master]:
                try:
                    rows[pin] = eval(functions[master][pin], {"MASK": mask}, scope) & mask
                except NameError:
                    continue
        tables[master] = (pins, rows)
    return tables


def justify(netlist, tables, net, value, fixed, chooser, depth=0):
    """Boundary values under which net takes value, chosen at random; False
    where the walk meets a contradiction"""
    if netlist.is_boundary(net):
        key = boundary_key(netlist, net)
        if key[0] == "tie":
            return (1 if key[1].startswith("sg13g2_tiehi") else 0) == value
        if key in fixed:
            return fixed[key] == value
        fixed[key] = value
        return True
    if depth > 40:
        return False
    name, pin = netlist.driver[net]
    master, connections = netlist.cells[name]
    pins, rows = tables[master]
    table = rows[pin]
    choices = [row for row in range(1 << len(pins)) if (table >> row) & 1 == value]
    chooser.shuffle(choices)
    for row in choices[:4]:
        trial = dict(fixed)
        if all(justify(netlist, tables, connections[other], (row >> index) & 1, trial, chooser, depth + 1)
               for index, other in enumerate(pins)):
            fixed.clear()
            fixed.update(trial)
            return True
    return False


def justified_columns(netlist, tables, net, seed):
    """A stimulus of JUSTIFIED samples, half with net at 1 and half at 0"""
    import random as chance
    chooser = chance.Random(seed)
    bits = {}
    for sample in range(JUSTIFIED):
        fixed = {}
        if not justify(netlist, tables, net, sample & 1, fixed, chooser):
            continue
        for key, value in fixed.items():
            bits.setdefault(key, {})[sample] = value
    mask = (1 << JUSTIFIED) - 1
    columns = Columns({}, mask, seed)
    for key, values in bits.items():
        word = columns[key]
        for sample, value in values.items():
            word = (word | (1 << sample)) if value else (word & ~(1 << sample))
        columns[key] = word
    return columns


def combinational_fanin(netlist, net, limit=4000):
    found = set()
    stack = [net]
    while stack and len(found) < limit:
        current = stack.pop()
        if current in found or netlist.is_boundary(current):
            continue
        found.add(current)
        name, _ = netlist.driver[current]
        stack.extend(other for _, other in netlist.inputs_of(name))
    return found


def load_index(netlist):
    loads = {}
    for name in netlist.cells:
        for pin, net in netlist.inputs_of(name):
            loads.setdefault(net, []).append((name, pin))
    return loads


def fanout_states(netlist, loads, net, states):
    """Nets downstream of net through logic, and the state elements they reach"""
    seen, reached = set(), set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, ()):
            if name in states:
                reached.add(name)
                continue
            master = netlist.cells[name][0]
            if cone_patch.SEQUENTIAL.match(master) or cone_patch.TIE.match(master):
                continue
            for out_pin, out_net in netlist.cells[name][1].items():
                if out_pin in netlist.outputs.get(master, ()):
                    stack.append(out_net)
    return seen, reached


def simulate_with(netlist, functions, overrides):
    """Values of every net under the random words, with some nets overridden"""
    values = dict(overrides)
    for start in sorted(set(netlist.driver) | netlist.ports):
        todo = [(start, False)]
        while todo:
            net, expanded = todo.pop()
            if net in values:
                continue
            if netlist.is_boundary(net):
                values[net] = cone_patch.stimulus(boundary_key(netlist, net) if net in netlist.driver else ("port", net))
                continue
            name, pin = netlist.driver[net]
            ins = netlist.inputs_of(name)
            if not expanded:
                todo.append((net, True))
                todo.extend((other, False) for _, other in ins if other not in values)
                continue
            scope = {other_pin: values[other] for other_pin, other in ins}
            values[net] = eval(functions[netlist.cells[name][0]][pin], {"MASK": cone_patch.MASK}, scope) & cone_patch.MASK
    return values


def read_change(path):
    registers, moves = [], []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 2:
            registers.append(words[1])
        elif words[0] == "move" and len(words) == 2:
            moves.append(words[1])
        else:
            sys.exit("metal_patch: %s: cannot read '%s'" % (path, line.strip()))
    return registers, moves


def find_move(new, old, functions, tables, old_loads, group, new_state, old_state, all_old_states, named, seed):
    """The layout net nearest the root whose loads, moved onto a net of the
    new netlist (or its complement), give the group the new next state"""
    new_d = {name: new.cells[name][1][new_state[name]] for name in group}
    old_d = {name: old.cells[name][1][old_state[name]] for name in group}
    old_candidates = set.intersection(*[combinational_fanin(old, net) for net in old_d.values()])
    new_candidates = sorted(set.intersection(*[combinational_fanin(new, net) for net in new_d.values()]))
    found = []
    for layout in sorted(old_candidates):
        if layout in old.ports:
            continue
        columns = justified_columns(old, tables, layout, "%d:%s" % (seed, layout))
        mask = columns.mask
        new_memo = {}
        wanted = {name: evaluate(new, functions, new_d[name], columns, mask, new_memo) for name in group}
        plain = {name: evaluate(old, functions, old_d[name], columns, mask, {}) for name in group}
        if plain == wanted:
            continue
        for candidate in new_candidates:
            base = evaluate(new, functions, candidate, columns, mask, new_memo)
            for inverted in (False, True):
                value = base ^ mask if inverted else base
                if all(evaluate(old, functions, old_d[name], columns, mask, {layout: value}) == wanted[name]
                       for name in group):
                    found.append((layout, candidate, inverted, columns, new_memo))
                    break
            else:
                continue
            break
    if not found:
        return None
    # Nearest the root: no other net found lies in its fan-in. Every other
    # register that reads it must match the new netlist too.
    for layout, candidate, inverted, columns, new_memo in sorted(found, key=lambda item: -len(combinational_fanin(old, item[0]))):
        _, reached = fanout_states(old, old_loads, layout, all_old_states)
        mask = columns.mask
        value = evaluate(new, functions, candidate, columns, mask, new_memo)
        value = value ^ mask if inverted else value
        good = True
        for name in sorted(reached):
            if name in named or name not in new.cells:
                continue
            pin = all_old_states[name]
            want = evaluate(new, functions, new.cells[name][1][pin], columns, mask, new_memo)
            have = evaluate(old, functions, old.cells[name][1][pin], columns, mask, {layout: value})
            if want != have:
                good = False
                break
        if good:
            return layout, candidate, inverted, sorted(reached)
    return None


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def ident(net):
    return "n_" + re.sub(r"\W", "_", net)


def ident_of(name):
    return name if name.startswith("n_") else ident(name)


def smallest_cover(table, width):
    """A sum of products with the fewest literals that gives every row that
    the words showed; rows that they never showed are free"""
    ones = {row for row, value in table.items() if value}
    zeros = {row for row, value in table.items() if not value}
    if not ones:
        return []
    rows = range(1 << width)
    cubes = []
    for code in __import__("itertools").product((None, 0, 1), repeat=width):
        cube = {bit: level for bit, level in enumerate(code) if level is not None}
        covered = {row for row in rows if all(((row >> bit) & 1) == level for bit, level in cube.items())}
        if covered & zeros:
            continue
        cubes.append((cube, covered & ones))
    best = None
    for count in range(1, len(ones) + 1):
        for chosen in __import__("itertools").combinations([cube for cube in cubes if cube[1]], count):
            if set().union(*[covered for _, covered in chosen]) != ones:
                continue
            literals = sum(len(cube) for cube, _ in chosen)
            if best is None or literals < best[0]:
                best = (literals, [cube for cube, _ in chosen])
        if best is not None:
            return best[1]
    return [dict((bit, (row >> bit) & 1) for bit in range(width)) for row in sorted(ones)]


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
    change_path = None
    if "--change" in arguments:
        at = arguments.index("--change")
        change_path = arguments[at + 1]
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
    common = sorted(set(new_state) & set(old_state))
    named = []
    if registers_pattern:
        named = [name for name in common if re.search(registers_pattern, name)]

    # Moves: the loads of one layout net go to a new net, found for each
    # group that the change names
    moves = []
    downstream = set()
    if change_path:
        register_patterns, move_patterns = read_change(change_path)
        named += [name for name in common if any(re.search(pattern, name) for pattern in register_patterns)]
        named = sorted(set(named))
        tables = truth_tables(functions, old)
        tables.update(truth_tables(functions, new))
        old_loads = load_index(old)
        for index, pattern in enumerate(move_patterns):
            group = [name for name in common if re.search(pattern, name)]
            if not group:
                sys.exit("metal_patch: no register matches the move %s" % pattern)
            found = find_move(new, old, functions, tables, old_loads, group, new_state, old_state, old_state,
                              set(named), index * 7919 + 1)
            if found is None:
                sys.exit("metal_patch: no net of the layout carries the change of %s" % pattern)
            layout, candidate, inverted, reached = found
            moves.append({"layout_net": layout, "net": candidate, "inverted": inverted, "group": pattern,
                          "registers": reached, "name": "m_" + ident(layout)})
            seen, _ = fanout_states(old, old_loads, layout, old_state)
            downstream |= seen
        overrides = {move["layout_net"]: new_values[move["net"]] ^ (cone_patch.MASK if move["inverted"] else 0)
                     for move in moves}
        plain_values = old_values
        old_values = simulate_with(old, functions, overrides)
    else:
        plain_values = old_values

    differing = []
    for name in common:
        new_net = new.cells[name][1].get(new_state[name])
        old_net = old.cells[name][1].get(old_state[name])
        if new_values.get(new_net) != old_values.get(old_net):
            differing.append(name)
    if change_path:
        unnamed = [name for name in differing if name not in named]
        if unnamed:
            sys.exit("metal_patch: registers that differ and that the change does not name: " + ", ".join(unnamed))
        targets = list(named)
    else:
        targets = sorted(set(differing) | set(named))
    changed = set(targets) | set(added)
    if not changed and not moves:
        sys.exit("metal_patch: the new netlist changes no register")
    for name in added:
        if not FLOP.match(new.cells[name][0]):
            sys.exit("metal_patch: %s is a new %s, and only flops have spares" % (name, new.cells[name][0]))

    # Layout nets by value. Port nets take no new load, and a net that reads a
    # changed register is shared only where it is proved alike.
    # Among nets alike, one with room under the fanout limit comes first,
    # then one whose driver is no buffer. A moved net stands for its new
    # net; below a moved net nothing is proved, since the proof reads the
    # layout as it was.
    reads_target = old.reads(set(name for name in targets if name in old.cells))
    loads = Counter(net for name in old.cells for pin, net in old.inputs_of(name))
    moved_nets = {move["layout_net"] for move in moves}

    def by_value_of(values, leave_out):
        table = {}
        for net in sorted(values):
            if net in old.ports or net in leave_out:
                continue
            buffered = bool(net in old.driver and cone_patch.BUFFER.match(old.cells[old.driver[net][0]][0]))
            table.setdefault(values[net], []).append((loads[net] >= FANOUT - 1, buffered, net))
        for candidates in table.values():
            candidates.sort()
        return table

    by_value = by_value_of(old_values, set())
    # The cones of moved nets read the layout as it was, above the moves
    by_value_plain = by_value_of(plain_values, downstream - moved_nets) if moves else by_value

    def layout_net(net, table=None):
        table = by_value if table is None else table
        value = new_values[net]
        ones = bin(value).count("1")
        dense = ones >= cone_patch.SPARSE and cone_patch.WIDTH - ones >= cone_patch.SPARSE
        for _, _, candidate in table.get(value, ()):
            proved = None if candidate in downstream else prover.same(net, candidate)
            if proved:
                return candidate
            if proved is None and dense and not reads_target.get(candidate):
                return candidate
        return None


    # A changed register whose new next state is a function of its old one
    # and at most three nets of the layout keeps its old cone and takes that
    # function alone. Rare conditions are reached by words under which each
    # moved net's new value is justified.
    new_tables = truth_tables(functions, new) if change_path else {}
    evidence = []
    if change_path:
        new_registers_q = {new.cells[name][1]["Q"]: name for name in added if "Q" in new.cells[name][1]}
        stimuli = [None] + [justified_columns(new, new_tables, move["net"], "keep:" + move["net"]) for move in moves]
        for columns in stimuli:
            if columns is None:
                evidence.append((cone_patch.MASK, lambda net: new_values[net], lambda net: old_values[net]))
                continue
            mask = columns.mask
            new_memo = {}

            def new_value(net, columns=columns, mask=mask, new_memo=new_memo):
                return evaluate(new, functions, net, columns, mask, new_memo)

            overrides = {}
            for move in moves:
                value = new_value(move["net"])
                overrides[move["layout_net"]] = value ^ mask if move["inverted"] else value
            old_memo = dict(overrides)

            def old_value(net, columns=columns, mask=mask, old_memo=old_memo):
                return evaluate(old, functions, net, columns, mask, old_memo)

            evidence.append((mask, new_value, old_value))

    def keep_next_state(name, output):
        new_d = output["net"]
        old_d = old.cells[name][1][old_state[name]]
        # Candidates: nets of the new cone near the register, as the layout has them
        candidates = []
        frontier, depth, visited = [new_d], 0, set()
        while frontier and depth < 6 and len(candidates) < 40:
            following = []
            for net in frontier:
                if net in visited:
                    continue
                visited.add(net)
                if net != new_d:
                    if net in new_registers_q:
                        candidates.append((net, ("new_register", new_registers_q[net])))
                        continue
                    if net in new.driver and new.is_boundary(net):
                        cell, pin = new.driver[net]
                        if cone_patch.TIE.match(new.cells[cell][0]):
                            continue
                        if cell in old.cells:
                            candidates.append((net, ("register", cone_patch.layout_name(cell), pin)))
                        continue
                    found = layout_net(net) if net in new_values else None
                    if found is not None:
                        candidates.append((net, ("moved", found) if found in moved_nets else ("net", found)))
                if net in new.driver and not new.is_boundary(net):
                    following.extend(other for _, other in new.inputs_of(new.driver[net][0]))
            frontier, depth = following, depth + 1
        words = []
        for mask, new_value, old_value in evidence:
            words.append((mask, new_value(new_d), old_value(old_d), {net: new_value(net) for net, _ in candidates}))
        differences = sum(bin(want ^ have).count("1") for _, want, have, _ in words)
        print("metal_patch: %s differs from its old next state in %d words, %d nets near it"
              % (name, differences, len(candidates)))
        if differences < 16:
            return None
        for size in (1, 2, 3):
            for chosen in __import__("itertools").combinations(range(len(candidates)), size):
                table = {}
                good = True
                for mask, want, have, values in words:
                    inputs = [have] + [values[candidates[index][0]] for index in chosen]
                    for row in range(1 << len(inputs)):
                        select = mask
                        for bit, word in enumerate(inputs):
                            select &= word if (row >> bit) & 1 else ~word
                        if not select:
                            continue
                        ones = want & select
                        value = 1 if ones == select else 0 if ones == 0 else None
                        if value is None or table.get(row, value) != value:
                            good = False
                            break
                        table[row] = value
                    if not good:
                        break
                if not good:
                    continue
                # Inputs under names of their own, so that the walks, which
                # may read the same nets of the new netlist as the layout was,
                # never share them
                names = ["__old_d_" + ident(name)] + ["__keep_%d_%s" % (place, ident(name)) for place in range(size)]
                sources[names[0]] = ("net", old_d)
                for place, index in enumerate(chosen):
                    sources[names[place + 1]] = candidates[index][1]
                terms = smallest_cover(table, len(names))
                output["expression"] = " | ".join(
                    "(" + " & ".join(ident_of(names[bit]) if level else "~" + ident_of(names[bit])
                                     for bit, level in sorted(cube.items())) + ")" if cube else "1'b1"
                    for cube in terms) if terms else "1'b0"
                output["kept"] = {"old": old_d, "with": [candidates[index][1] for index in chosen], "rows": table}
                return "%s with %s" % (old_d, ", ".join(" ".join(candidates[index][1]) for index in chosen))
        return None

    # Outputs of the cone: next states of changed registers, and the data and
    # reset pins of new ones
    cone_outputs = []
    registers = []
    sources = {}
    seen = set()
    for name in targets:
        output = {"name": "d_" + ident(name), "net": new.cells[name][1][new_state[name]],
                  "kind": "target", "register": cone_patch.layout_name(name), "pin": old_state[name]}
        if change_path:
            kept = keep_next_state(name, output)
            if kept:
                print("metal_patch: %s keeps its next state as %s" % (name, kept))
        cone_outputs.append(output)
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

    # The new nets of the moves are outputs too
    for move in moves:
        cone_outputs.append({"name": move["name"], "net": move["net"], "kind": "move",
                             "layout_net": move["layout_net"], "inverted": move["inverted"]})

    # Walk back from each output, the moves' first, since they read the
    # layout as it was
    cone = []
    new_registers = {register["net"]: register["name"] for register in registers}
    phases = [([output["net"] for output in cone_outputs if output["kind"] == "move"], by_value_plain),
              ([output["net"] for output in cone_outputs if output["kind"] != "move" and "expression" not in output]
               + [output["enable"] for output in cone_outputs if output.get("enable")], by_value)]
    for stack, table in phases:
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
            found = layout_net(net, table) if net in new_values else None
            if found is not None:
                sources[net] = ("moved", found) if table is by_value and found in moved_nets else ("net", found)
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
        value = output["expression"] if "expression" in output else inside(output["net"])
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
        "moves": moves,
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
    for move in moves:
        print("metal_patch: move    loads of %s onto %s%s (%s; %d registers read it)"
              % (move["layout_net"], "the complement of " if move["inverted"] else "", move["net"], move["group"],
                 len(move["registers"])))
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
    layout_path = arguments[2] if len(arguments) > 2 else None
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
    # Gates of the moved nets, then those into changed registers, whose paths
    # cross from cfg_clk or start at the address pins, take the nearest
    # spares first: they are listed first. New registers come last.
    drives = {}
    for name, master, connections in cells:
        for pin, net in connections.items():
            drives.setdefault(resolve(net), []).append(name)
    outputs_of = {}
    for name, master, connections in cells:
        outputs_of[name] = [resolve(net) for pin, net in connections.items() if pin in ("Y", "X")]

    def rank(output):
        if output["kind"] == "move":
            return 0
        if output["kind"] == "target":
            return 1
        return 2

    reader_of = {}
    for name, master, connections in cells:
        for pin, net in connections.items():
            if pin not in ("Y", "X"):
                reader_of.setdefault(resolve(net), []).append(name)
    priority = {}
    for output_name, output in outputs.items():
        stack = [resolve(output_name)]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, master, connections in cells:
                if net in outputs_of[name]:
                    priority[name] = min(priority.get(name, 9), rank(output))
                    stack.extend(resolve(other) for pin, other in connections.items() if pin not in ("Y", "X"))
    cells = sorted(cells, key=lambda cell: (priority.get(cell[0], 9), cell[0]))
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
    lines += ["}", "", "set metal_moves {"]
    for name, output in sorted(outputs.items()):
        if output["kind"] != "move":
            continue
        lines.append("  {{%s} %s}" % (output["layout_net"], source_words(name)))
    lines += ["}", ""]
    with open(os.path.join(out_dir, "patch.tcl"), "w") as out:
        out.write("\n".join(lines))
    if layout_path:
        write_patched(layout_path, os.path.join(out_dir, "patched.v"), cells, registers, outputs, source_words)

    counts = Counter(master for _, master, _ in cells)
    print("metal_patch: %d spare gates and %d spare registers" % (len(cells), len(registers)))
    for master, count in sorted(counts.items()):
        print("metal_patch:   %-22s %d" % (master, count))


# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------

def verilog_name(net, ports):
    if net.startswith("1'b"):
        return net
    if re.match(r"^[A-Za-z_]\w*$", net) or (re.match(r"^[A-Za-z_]\w*\[\d+\]$", net) and net in ports):
        return net
    return "\\" + net + " "


def write_patched(layout_path, out_path, cells, registers, outputs, source_words):
    """The layout's netlist with the patch: the equivalence tool proves it
    equal to the new netlist before any spare is taken"""
    text = open(layout_path).read()
    header_end = text.index(");") + 2
    netlist = cone_patch.Netlist(layout_path, {})
    ports = set()
    body = text[header_end:]
    for high, low, names in re.findall(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+([^;]+);", body, re.M):
        for name in names.split(","):
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add("%s[%d]" % (cone_patch.plain(name), bit))
    pins_of = {}
    for name, (master, connections) in netlist.cells.items():
        pins_of[name] = connections
    new_wires = set()

    def physical(words):
        """The net of a source as patch.tcl gives it"""
        parts = re.findall(r"\{([^{}]*)\}|(\S+)", words.strip()[1:-1])
        tokens = [first or second for first, second in parts]
        kind = tokens[0]
        if kind == "tie":
            return "1'b1" if tokens[1] == "high" else "1'b0"
        if kind == "net":
            return tokens[1]
        if kind == "moved":
            move = next(output for output in outputs.values()
                        if output["kind"] == "move" and output["layout_net"] == tokens[1])
            return physical(source_words(move["name"]))
        if kind == "register":
            instance = tokens[1].replace("\\[", "[").replace("\\]", "]")
            return pins_of[instance][tokens[2]]
        if kind == "port":
            return tokens[1]
        if kind == "new":
            new_wires.add(tokens[1])
            return tokens[1]
        if kind == "spare_q":
            register = registers[tokens[1]]
            new_wires.add("metal_q_" + re.sub(r"\W", "_", tokens[1]))
            return "metal_q_" + re.sub(r"\W", "_", tokens[1])
        raise SystemExit("metal_patch: no rule for the source " + words)

    # Rewired pins of the layout's cells
    rewired = {}
    for name, output in outputs.items():
        if output["kind"] == "target":
            instance = output["register"].replace("\\[", "[").replace("\\]", "]")
            rewired[(instance, output["pin"])] = physical(source_words(name))
    for name, output in outputs.items():
        if output["kind"] != "move":
            continue
        target = physical(source_words(name))
        for instance, connections in pins_of.items():
            for pin, net in connections.items():
                if net == output["layout_net"] and (instance, pin) not in rewired:
                    rewired[(instance, pin)] = target
    # The driver of a moved net keeps it
    drivers = set()
    for name, output in outputs.items():
        if output["kind"] == "move":
            for instance, connections in pins_of.items():
                for pin, net in connections.items():
                    if net == output["layout_net"] and re.match(r"^(Y|X|Q|Q_N|L_HI|L_LO)$", pin):
                        drivers.add((instance, pin))
    for key in drivers:
        rewired.pop(key, None)

    pattern = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)(\s+)(\\\S+|\S+)(\s*)\((.*?)\);", re.M | re.S)

    def rewrite(found):
        instance = cone_patch.plain(found.group(4))
        pins = found.group(6)
        for (where, pin), net in rewired.items():
            if where != instance:
                continue
            pins, count = re.subn(r"(\.%s\s*\()\s*(\\\S+\s|[^()\s]+)\s*(\))" % pin,
                                  lambda match: match.group(1) + verilog_name(net, ports) + match.group(3), pins)
            if count != 1:
                raise SystemExit("metal_patch: %s has no pin %s to rewire" % (instance, pin))
        return found.group(1) + found.group(2) + found.group(3) + found.group(4) + found.group(5) + "(" + pins + ");"

    body = pattern.sub(rewrite, body)

    # The patch's gates and registers
    added = []
    for name, master, connections in cells:
        pins = ", ".join(".%s(%s)" % (pin, verilog_name(physical(source_words(net)), ports))
                         for pin, net in sorted(connections.items()))
        added.append("  %s %s (%s);" % (master, verilog_name("metal_" + re.sub(r"\W", "_", name), ports), pins))
    for name, register in sorted(registers.items()):
        reference = register["reference"].replace("\\[", "[").replace("\\]", "]")
        clock = pins_of[reference]["CLK"]
        d_net = physical(source_words("d_" + ident(name)))
        reset_net = physical(source_words(register["reset"])) if register["reset"] else "1'b1"
        q_net = "metal_q_" + re.sub(r"\W", "_", name)
        new_wires.add(q_net)
        if register["inverted"] or register["gate"]:
            raise SystemExit("metal_patch: the patched netlist has no rule yet for %s" % name)
        added.append("  sg13g2_sdfrbpq_1 %s (.CLK(%s), .D(%s), .RESET_B(%s), .SCD(1'b0), .SCE(1'b0), .Q(%s));"
                     % (verilog_name("metal_register_" + re.sub(r"\W", "_", name), ports), verilog_name(clock, ports),
                        verilog_name(d_net, ports), verilog_name(reset_net, ports), verilog_name(q_net, ports)))
    declarations = "".join("\n  wire %s;" % verilog_name(net, ports) for net in sorted(new_wires))
    end = body.rindex("endmodule")
    body = declarations + body[:end] + "\n".join(added) + "\n" + body[end:]
    with open(out_path, "w") as out:
        out.write("// Written by scripts/metal_patch.py: the layout's netlist with the metal-only patch\n")
        out.write(text[:header_end] + body)
    print("metal_patch: patched netlist %s: %d pins rewired, %d cells and %d registers added"
          % (out_path, len(rewired), len(cells), len(registers)))


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in ("cones", "patch"):
        sys.exit(__doc__)
    {"cones": cones, "patch": patch}[sys.argv[1]](sys.argv[2:])

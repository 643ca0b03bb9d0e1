#!/usr/bin/env python3
# ============================================================================
# cone_patch.py    Changed register cones as a layout patch
# ============================================================================
"""Usage: cone_patch.py NEW_NETLIST LAYOUT_NETLIST CELL_LEF CELL_LIB PATTERN OUT_TCL

Writes the combinational fan-in of every register whose instance name
matches PATTERN (a regular expression) in the synthesized NEW_NETLIST as
Tcl lists for the layout ECO. The walk stops at registers, macros, clock
gates and ports, and at every net that LAYOUT_NETLIST, the netlist written
from the layout, computes alike under random simulation from equal register
and port values. Register names match between the netlists and the layout;
the names of new gates and nets are made here.

The layout netlist is used rather than the one synthesis gave the layout,
because the layout's repair took inverter pairs apart and left some nets
under the name of their complement.
"""

import random
import re
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_(dfrbp|sdfrbp|sdfbbp|dfrbpq|sdfrbpq|dllr|dlhr|dlhq|dllrq|dlhrq|slgcp|lgcp)\w*|RM_\w+)$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
SEGMENT = 4096
WIDTH = 5 * SEGMENT
MASK = (1 << WIDTH) - 1
# A word with fewer ones or zeros than this says too little of its function
# to pair two nets by it.
SPARSE = 256


def read_outputs(lef_path):
    outputs = {}
    macro = pin = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.outputs = outputs
        self.ports = set()
        for names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            self.ports.update(plain(name) for name in names.split(","))
        self.cells = {}
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                connections[pin] = plain(net)
            self.cells[plain(name)] = (master, connections)
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        self.signature = {}

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return [(pin, net) for pin, net in connections.items() if pin not in self.outputs[master]]

    def is_boundary(self, net):
        if net not in self.driver:
            return True
        master = self.cells[self.driver[net][0]][0]
        return bool(SEQUENTIAL.match(master) or TIE.match(master))

    def simulate(self, functions, stimulus):
        """Values of every net under the random words that stimulus gives each boundary"""
        values = {}
        for start in sorted(set(self.driver) | self.ports):
            todo = [(start, False)]
            while todo:
                net, expanded = todo.pop()
                if net in values:
                    continue
                if self.is_boundary(net):
                    if net in self.driver:
                        name, pin = self.driver[net]
                        master = self.cells[name][0]
                        key = ("tie", master) if TIE.match(master) else ("register", name, pin)
                    else:
                        key = ("port", net)
                    values[net] = stimulus(key)
                    continue
                name, pin = self.driver[net]
                ins = self.inputs_of(name)
                if not expanded:
                    todo.append((net, True))
                    todo.extend((other, False) for _, other in ins if other not in values)
                    continue
                scope = {other_pin: values[other] for other_pin, other in ins}
                values[net] = eval(functions[self.cells[name][0]][pin], {"MASK": MASK}, scope) & MASK
        return values


    def reads(self, registers):
        """Nets whose fan-in reaches one of the registers"""
        found = {}
        for start in sorted(self.driver):
            todo = [(start, False)]
            while todo:
                net, expanded = todo.pop()
                if net in found:
                    continue
                name, _ = self.driver.get(net, (None, None))
                if name is None or self.is_boundary(net):
                    found[net] = name in registers
                    continue
                ins = self.inputs_of(name)
                if not expanded:
                    todo.append((net, True))
                    todo.extend((other, False) for _, other in ins if other not in found)
                    continue
                found[net] = any(found[other] for _, other in ins)
        return found


def read_functions(lib_path):
    functions = {}
    cell = pin = None
    with open(lib_path) as lib:
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                functions[cell] = {}
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                text = "MASK" if text == "1" else text
                functions[cell][pin] = compile(text, cell + "." + pin, "eval")
    return functions


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def made_name(prefix, name):
    return prefix + re.sub(r"\W", "_", name).strip("_")


def stimulus(key):
    """Random words for a register or port: one segment with even odds, and
    segments leaning to 1 and to 0, so that wide compares such as a count at
    its limit are met often enough to tell nets apart"""
    if key[0] == "tie":
        return MASK if key[1].startswith("sg13g2_tiehi") else 0
    source = random.Random(repr(key))
    value = 0
    for words, combine in ((1, None), (3, "or"), (5, "or"), (3, "and"), (5, "and")):
        segment = source.getrandbits(SEGMENT)
        for _ in range(words - 1):
            other = source.getrandbits(SEGMENT)
            segment = segment | other if combine == "or" else segment & other
        value = (value << SEGMENT) | segment
    return value


def main():
    new_path, old_path, lef, lib, pattern, out_tcl = sys.argv[1:7]
    outputs = read_outputs(lef)
    functions = read_functions(lib)
    new = Netlist(new_path, outputs)
    old = Netlist(old_path, outputs)

    targets = sorted(name for name, (master, _) in new.cells.items()
                     if re.search(pattern, name) and SEQUENTIAL.match(master))
    if not targets:
        sys.exit("cone_patch: no register matches " + pattern)

    # Nets of the layout by value. Among nets alike, one whose driver is no
    # buffer is kept. A net that reads a changed register is never taken:
    # the old and new next-state logic of a counter differ only at its full
    # count, which random words seldom reach, so the counters' logic is
    # built anew from their outputs.
    old_values = old.simulate(functions, stimulus)
    reads_target = old.reads(set(targets))
    old_net = {}
    for net in sorted(old_values):
        value = old_values[net]
        if reads_target.get(net):
            continue
        # A port's net would take the new load at the pin that the chip sees.
        if net in old.ports:
            continue
        ones = bin(value).count("1")
        if ones < SPARSE or WIDTH - ones < SPARSE:
            continue
        buffered = net in old.driver and BUFFER.match(old.cells[old.driver[net][0]][0])
        if value not in old_net or (not buffered and old_net[value][1]):
            old_net[value] = (net, buffered)
    new_values = new.simulate(functions, stimulus)

    # Walk back from each D pin
    cone = []
    seen = set()
    sources = {}
    stack = [new.cells[target][1]["D"] for target in targets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in new.driver:
            if net not in new.ports:
                sys.exit("cone_patch: net %s has no driver" % net)
            sources[net] = ("port", net)
            continue
        name, pin = new.driver[net]
        master = new.cells[name][0]
        if SEQUENTIAL.match(master):
            sources[net] = ("register", layout_name(name), pin)
            continue
        if TIE.match(master):
            sources[net] = ("tie", master, pin)
            continue
        if new_values[net] in old_net:
            sources[net] = ("net", layout_name(old_net[new_values[net]][0]))
            continue
        cone.append(name)
        stack.extend(other for _, other in new.inputs_of(name))

    cone.sort()
    net_names = {}
    for name in cone:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if pin in outputs[master]:
                net_names[net] = made_name("eco_net", net)

    def source_words(net):
        if net in net_names:
            return "new " + net_names[net]
        return " ".join("{%s}" % word for word in sources[net])

    with open(out_tcl, "w") as out:
        out.write("# Generated by eco/cone_patch.py from %s and %s\n" % (new_path, old_path))
        out.write("set eco_cells {\n")
        for name in cone:
            out.write("  {%s %s}\n" % (made_name("eco_cell", name), new.cells[name][0]))
        out.write("}\n\nset eco_pins {\n")
        for name in cone:
            for pin, net in sorted(new.cells[name][1].items()):
                out.write("  {%s %s %s}\n" % (made_name("eco_cell", name), pin, source_words(net)))
        out.write("}\n\nset eco_targets {\n")
        for target in targets:
            out.write("  {{%s} D %s}\n" % (layout_name(target), source_words(new.cells[target][1]["D"])))
        out.write("}\n")

    print("cone_patch: %d registers, %d gates in their cones, %d cone inputs" % (len(targets), len(cone), len(sources)))
    for master in sorted(set(new.cells[name][0] for name in cone)):
        print("cone_patch:   %-20s %d" % (master, sum(1 for name in cone if new.cells[name][0] == master)))
    for net, source in sorted(sources.items(), key=lambda item: item[1]):
        print("cone_patch: input %s" % " ".join(source))


if __name__ == "__main__":
    main()

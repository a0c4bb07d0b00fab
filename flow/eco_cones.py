#!/usr/bin/env python3
# =============================================================================
# eco_cones.py
# Register cones that a functional change adds to a layout
# =============================================================================
"""Compares the synthesized netlist of the start layout with that of the
changed RTL, register by register, and writes the cells that the ECO adds.

A net of either netlist is known by its structure back to registers, macros
and ports, whose names both netlists share. A register whose next state has
another structure has changed, and so has one that only the new netlist
holds. The cells of a changed register's cone are taken from the new
netlist down to nets that the start netlist also has, which the ECO reuses
from the layout through the pin of their start driver.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$")


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    def __init__(self, path, directions):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        cell = None
        for line in open(path):
            port = PORT.match(line)
            if port:
                names = [port.group(5)]
                if port.group(2):
                    high, low = int(port.group(3)), int(port.group(4))
                    step = 1 if high >= low else -1
                    names = [f"{port.group(5)}[{bit}]" for bit in range(low, high + step, step)]
                (self.inputs if port.group(1) == "input" else self.outputs).update(names)
                continue
            head = INSTANCE.match(line)
            if head and head.group(1) not in ("module", "input", "output", "wire"):
                cell = plain(head.group(2))
                self.cells[cell] = {"master": head.group(1), "pins": {}}
                continue
            pin = PIN.match(line)
            if pin and cell:
                net = plain(pin.group(2).strip())
                if net:
                    self.cells[cell]["pins"][pin.group(1)] = net
                continue
            if line.strip() == ");":
                cell = None

        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            pins = directions.get(cell["master"])
            if pins is None:
                sys.exit(f"eco_cones: no LEF gives the pins of {cell['master']}")
            for pin, net in cell["pins"].items():
                if pins.get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.keys = {}

    def boundary(self, name):
        master = self.cells[name]["master"]
        return bool(SEQUENTIAL.match(master)) or master not in COMBINATIONAL

    def inputs_of(self, name):
        pins = self.directions[self.cells[name]["master"]]
        return sorted((pin, net) for pin, net in self.cells[name]["pins"].items() if pins.get(pin) != "OUTPUT")

    # A net's key is its structure back to registers, macros and ports
    def key(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            if top in self.inputs:
                self.keys[top] = ("port", top)
                stack.pop()
                continue
            if top not in self.driver:
                self.keys[top] = ("undriven", top)
                stack.pop()
                continue
            cell, pin = self.driver[top]
            if self.boundary(cell):
                self.keys[top] = ("cell", register_name(cell), pin)
                stack.pop()
                continue
            waiting = [source for _, source in self.inputs_of(cell) if source not in self.keys]
            if waiting:
                stack.extend(waiting)
                continue
            self.keys[top] = ("gate", self.cells[cell]["master"], pin,
                              tuple((input_pin, self.keys[source]) for input_pin, source in self.inputs_of(cell)))
            stack.pop()
        return self.keys[net]


COMBINATIONAL = set()


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def registers(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        if SEQUENTIAL.match(cell["master"]) and not cell["master"].startswith("ICG"):
            found[register_name(name)] = name
    return found


def layout_cells(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("    - "):
            names.add(line.split()[1].replace("\\", ""))
    if not names:
        sys.exit(f"eco_cones: {path} lists no components")
    return names


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the registers that the change touches")
    parser.add_argument("--layout", required=True, help="DEF of the start layout")
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--tcl", required=True, help="ECO cells for the layout stage")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    sys.setrecursionlimit(100000)
    directions = read_directions(options.lef)
    for master, pins in directions.items():
        if pins and not master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG", "fakeram", "sie_")):
            COMBINATIONAL.add(master)
    start = Netlist(options.start, directions)
    changed = Netlist(options.changed, directions)

    # Registers whose next state the change touches, by name, and those that
    # only the changed netlist holds. Synthesis restructures logic far from
    # a change, so the structure alone does not tell which registers changed.
    start_registers = registers(start)
    changed_registers = registers(changed)
    report = []
    moved = [(register, "D") for register in sorted(changed_registers)
             if register in start_registers and any(fnmatch.fnmatchcase(register, pattern) for pattern in options.registers)]
    if not moved:
        sys.exit(f"eco_cones: no register matches {' '.join(options.registers)}")
    vanished = sorted(set(start_registers) - set(changed_registers))
    if vanished:
        sys.exit(f"eco_cones: registers that the change removes are not handled: {' '.join(vanished)}")
    added = sorted(set(changed_registers) - set(start_registers))

    for register, _ in moved:
        clock = changed.cells[changed_registers[register]]["pins"]["CLK"]
        if changed.key(clock) != start.key(start.cells[start_registers[register]]["pins"]["CLK"]):
            sys.exit(f"eco_cones: the clock of {register} changed")

    # Nets of the start netlist by key, each named by its driver's pin, where
    # the layout still holds that driver
    placed = layout_cells(options.layout)
    reusable = {}
    for net, (cell, pin) in start.driver.items():
        if cell in placed:
            reusable.setdefault(start.key(net), (cell, pin))
    for port in start.inputs:
        reusable.setdefault(start.key(port), ("port", port))

    # Cones of the changed and added registers, down to nets that the start
    # layout has. An added register's output is a new net.
    cells = {}
    nets = {}
    added_cells = {changed_registers[register] for register in added}

    def reach(net):
        if net in nets:
            return nets[net]
        key = changed.key(net)
        if key in reusable:
            nets[net] = ("start",) + reusable[key]
            return nets[net]
        if net not in changed.driver:
            sys.exit(f"eco_cones: {net} has no driver and no start net")
        cell, pin = changed.driver[net]
        nets[net] = ("new", f"{options.prefix}net{len(nets)}")
        if cell in added_cells:
            return nets[net]
        if changed.boundary(cell):
            sys.exit(f"eco_cones: {net} comes from {cell}, which the start layout lacks")
        if cell not in cells:
            cells[cell] = {}
            for input_pin, source in changed.inputs_of(cell):
                cells[cell][input_pin] = reach(source)
        cells[cell][pin] = nets[net]
        return nets[net]

    roots = []
    for register, pin in moved:
        roots.append((start_registers[register], pin, reach(changed.cells[changed_registers[register]]["pins"][pin])))

    # A new register's clock is taken from a changed register on the same
    # clock that it feeds
    def is_output(cell, pin):
        return directions[changed.cells[cell]["master"]].get(pin) == "OUTPUT"

    new_driver = {net: cell for cell, pins in cells.items() for pin, net in pins.items() if is_output(cell, pin)}

    def cone_nets(net, seen):
        if net in seen or net[0] != "new":
            return seen
        seen.add(net)
        if net in new_driver:
            cell = new_driver[net]
            for pin, source in cells[cell].items():
                if not is_output(cell, pin):
                    cone_nets(source, seen)
        return seen

    root_cones = [(register, cone_nets(net, set())) for register, _, net in roots]

    flops = []
    for register in added:
        name = changed_registers[register]
        cell = changed.cells[name]
        connections = {}
        for pin, net in changed.inputs_of(name):
            if pin != "CLK":
                connections[pin] = reach(net)
        outputs = []
        for pin, net in cell["pins"].items():
            if directions[cell["master"]].get(pin) == "OUTPUT":
                if net not in nets:
                    nets[net] = ("new", f"{options.prefix}net{len(nets)}")
                connections[pin] = nets[net]
                outputs.append(nets[net])
        clock = changed.key(cell["pins"]["CLK"])
        twin = None
        for root, cone in root_cones:
            same_clock = start.key(start.cells[root]["pins"]["CLK"]) == clock
            if same_clock and any(output in cone for output in outputs):
                twin = root
                break
        if twin is None:
            sys.exit(f"eco_cones: no changed register on the clock of {name} takes its output")
        flops.append((name, cell["master"], connections, twin))

    # Tcl for the layout stage
    def ref(net):
        if net[0] == "new":
            return f"new {net[1]}"
        if net[1] == "port":
            return f"port {tcl_word(net[2])}"
        return f"pin {tcl_word(net[1])} {net[2]}"

    with open(options.tcl, "w") as out:
        out.write("# Generated by flow/eco_cones.py from the synthesized netlists; do not edit\n")
        out.write("set eco_cells {\n")
        for index, (cell, pins) in enumerate(sorted(cells.items())):
            out.write(f"  {{{options.prefix}cell{index} {changed.cells[cell]['master']} {{")
            out.write(" ".join(f"{pin} {{{ref(net)}}}" for pin, net in sorted(pins.items())))
            out.write("}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for name, master, connections, twin in flops:
            out.write(f"  {{{tcl_word(name)} {master} {tcl_word(twin)} {{")
            out.write(" ".join(f"{pin} {{{ref(net)}}}" for pin, net in sorted(connections.items())))
            out.write("}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for register, pin, net in roots:
            out.write(f"  {{{tcl_word(register)} {pin} {{{ref(net)}}}}}\n")
        out.write("}\n")

    masters = Counter(changed.cells[cell]["master"] for cell in cells)
    report.append(f"registers changed   {len(moved)}")
    report.extend(f"  changed  {register}/{pin}" for register, pin in moved)
    report.append(f"registers added     {len(added)}")
    report.extend(f"  added    {changed_registers[register]}" for register in added)
    report.append(f"cone cells added    {len(cells)}")
    report.extend(f"  {count:5d}  {master}" for master, count in sorted(masters.items()))
    report.append(f"start nets reused   {sum(1 for net in nets.values() if net[0] == 'start')}")
    with open(options.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# chains.py
# Scan chains traced through a stitched netlist
# =============================================================================
"""Trace every scan chain of a stitched netlist from its scan_in port to its
scan_out port and write the length and polarity that the shift simulation
expects. A chain of the top that enters a lane instance continues through the
lane's own chain of that pin, taken from the lane netlist."""

import argparse
import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
REGISTER  = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER    = re.compile(r"^(BUF|HB)")
INVERTER  = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)      # port -> (direction, bits)
    ranges: dict = field(default_factory=dict)     # bus -> list of bit names
    cells: dict = field(default_factory=dict)      # instance -> (cell, {pin: [bits]})


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' and found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                raise NetlistError("assign statements are not expected in a stitched netlist")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.take()
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            module.ranges[name] = names
            if kind != "wire":
                module.ports[name] = (kind, names)
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {cell} are not expected")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.cells[name] = (cell, pins)

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            return [f"const:{token}"] * width
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return list(module.ranges.get(token, [token]))


def read_module(path, name):
    with open(path) as handle:
        modules = Parser(handle.read()).modules()
    if name not in modules:
        raise NetlistError(f"{path} has no module {name}")
    return modules[name]


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
@dataclass
class Chain:
    index: int
    flops: int = 0
    inversions: int = 0
    first: str = ""
    last: str = ""
    lanes: list = field(default_factory=list)   # (instance, lane chain)
    members: list = field(default_factory=list)


class Tracer:
    def __init__(self, module, lane_chains=None, lane_module=None):
        self.module = module
        self.lane_chains = lane_chains or {}
        self.lane_module = lane_module
        self.loads = {}
        for instance, (cell, pins) in module.cells.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((instance, pin, position))

    def pin_bits(self, instance, pin):
        return self.module.cells[instance][1].get(pin, [])

    def targets(self, net, end_net, inversions, depth=0):
        """Chain steps reached from net through buffers and inverters alone"""
        found = []
        if net == end_net:
            found.append(("end", None, None, inversions))
        if depth > 32:
            raise NetlistError(f"buffer path from {net} is too deep")
        for instance, pin, position in self.loads.get(net, []):
            cell = self.module.cells[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, None, inversions))
            elif cell == "sie_lane" and pin == "scan_in":
                found.append(("lane", instance, position, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                inverted = inversions + (1 if INVERTER.match(cell) else 0)
                for output in self.pin_bits(instance, "Y"):
                    found.extend(self.targets(output, end_net, inverted, depth + 1))
        return found

    def trace(self, index):
        in_bits = self.module.ports.get("scan_in", (None, []))[1]
        out_bits = self.module.ports.get("scan_out", (None, []))[1]
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in in_bits or end not in out_bits:
            raise NetlistError(f"{self.module.name} has no port {start} or {end}")

        chain = Chain(index)
        net = start
        visited = set()
        while True:
            steps = self.targets(net, end, 0)
            if len(steps) != 1:
                where = chain.last or start
                what = "ends without reaching" if not steps else f"forks into {len(steps)} branches before"
                raise NetlistError(f"chain {index} {what} {end}, after {chain.flops} flops at {where}")
            kind, instance, position, inversions = steps[0]
            chain.inversions += inversions
            if kind == "end":
                return chain
            if instance in visited:
                raise NetlistError(f"chain {index} loops at {instance}")
            visited.add(instance)
            if kind == "flop":
                chain.flops += 1
                chain.inversions += 1
                chain.members.append(instance)
                chain.first = chain.first or instance
                chain.last = instance
                outputs = self.pin_bits(instance, "QN")
                if not outputs:
                    raise NetlistError(f"chain {index} stops at {instance}, whose QN is open")
                net = outputs[0]
            else:
                declared = self.lane_module.ports["scan_in"][1]
                if len(self.pin_bits(instance, "scan_in")) != len(declared):
                    raise NetlistError(f"scan_in of {instance} is not connected in full")
                lane_index = int(declared[position].split("[")[1].rstrip("]"))
                if lane_index not in self.lane_chains:
                    raise NetlistError(f"chain {index} enters {instance} at a lane chain that was not traced")
                lane = self.lane_chains[lane_index]
                chain.flops += lane.flops
                chain.inversions += lane.inversions
                chain.lanes.append((instance, lane_index))
                chain.first = chain.first or f"{instance}/{lane.first}"
                chain.last = f"{instance}/{lane.last}"

                # Connections list the bits in their declared order
                declared = self.lane_module.ports["scan_out"][1]
                outputs = self.pin_bits(instance, "scan_out")
                if len(outputs) != len(declared):
                    raise NetlistError(f"scan_out of {instance} is not connected in full")
                net = outputs[declared.index(f"scan_out[{lane_index}]")]

    def scan_flops(self):
        return {name for name, (cell, _) in self.module.cells.items() if SCAN_FLOP.match(cell)}

    def other_registers(self):
        return {name: cell for name, (cell, _) in self.module.cells.items()
                if REGISTER.match(cell) and not SCAN_FLOP.match(cell)}


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write_include(path, chains, ports):
    lengths = ", ".join(str(chain.flops) for chain in chains)
    inverted = ", ".join(str(chain.inversions % 2) for chain in chains)
    indices = ", ".join(str(chain.index) for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Written by tb/scan/chains.py from the stitched netlist\n")
        handle.write(f"localparam int SCAN_PORTS = {ports};\n")
        handle.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SCAN_INDEX [SCAN_CHAINS] = '{{{indices}}};\n")
        handle.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit SCAN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n")


def report(chains):
    print(f"{'chain':>5}  {'flops':>6}  {'inversions':>10}  {'output':>8}  path")
    for chain in chains:
        polarity = "inverted" if chain.inversions % 2 else "true"
        through = ", ".join(f"{instance} chain {pin}" for instance, pin in chain.lanes)
        path = f"through {through}" if through else f"{chain.first} to {chain.last}"
        print(f"{chain.index:>5}  {chain.flops:>6}  {chain.inversions:>10}  {polarity:>8}  {path}")


def check_cover(tracer, chains, level):
    """Every scan flop of the level lies on exactly one chain. Registers
    without a scan twin are listed, since the shift cannot reach them."""
    seen = {}
    for chain in chains:
        for member in chain.members:
            if member in seen:
                raise NetlistError(f"{member} is on chains {seen[member]} and {chain.index}")
            seen[member] = chain.index
    missing = sorted(tracer.scan_flops() - set(seen))
    if missing:
        raise NetlistError(f"{len(missing)} scan flops of {level} are on no chain, such as {missing[:3]}")
    others = tracer.other_registers()
    own = len([chain for chain in chains if not chain.lanes])
    print(f"{level}: {own} chains of its own hold all {len(seen)} scan flops, {len(others)} registers have no scan twin")
    for name in sorted(others):
        print(f"{level}: not scanned: {others[name]} {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane-netlist", help="stitched lane netlist, for a top that instantiates sie_lane")
    parser.add_argument("--lane-chains", type=int, default=4)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    try:
        lane_chains = {}
        lane_module = None
        if arguments.lane_netlist:
            lane_module = read_module(arguments.lane_netlist, "sie_lane")
            lane_tracer = Tracer(lane_module)
            traced = [lane_tracer.trace(index) for index in range(arguments.lane_chains)]
            check_cover(lane_tracer, traced, "sie_lane")
            lane_chains = {chain.index: chain for chain in traced}

        module = read_module(arguments.netlist, arguments.top)
        tracer = Tracer(module, lane_chains, lane_module)
        ports = len(module.ports["scan_in"][1])
        chains = [tracer.trace(index) for index in range(ports)]
        check_cover(tracer, chains, arguments.top)

        # Each lane instance carries its chains on four consecutive ports, in order
        used = {}
        for chain in chains:
            if len(chain.lanes) > 1:
                raise NetlistError(f"chain {chain.index} passes through {len(chain.lanes)} lane chains")
            for instance, pin in chain.lanes:
                if (instance, pin) in used:
                    raise NetlistError(f"{instance} chain {pin} is on ports {used[(instance, pin)]} and {chain.index}")
                used[(instance, pin)] = chain.index
                group = [other.lanes[0][0] for other in chains
                         if other.lanes and other.index // arguments.lane_chains == chain.index // arguments.lane_chains]
                if pin != chain.index % arguments.lane_chains or len(set(group)) != 1:
                    raise NetlistError(f"port {chain.index} reaches {instance} chain {pin}")
        if lane_module is not None:
            instances = [name for name, (cell, _) in module.cells.items() if cell == "sie_lane"]
            if len(used) != len(instances) * arguments.lane_chains:
                raise NetlistError(f"{len(used)} lane chains are reached, of {len(instances) * arguments.lane_chains}")
    except NetlistError as error:
        print(f"scan chain error: {error}", file=sys.stderr)
        return 1

    report(chains)
    write_include(arguments.include, chains, ports)
    return 0


if __name__ == "__main__":
    sys.exit(main())

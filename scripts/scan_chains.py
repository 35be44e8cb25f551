# Scan chain tracer for gate-level netlists

import argparse
import os
import random
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTION = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([^;/]*)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
FOLLOW_DEPTH = 64


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.aliases = []
        self.instances = []


# Read model pin directions
def read_directions(paths):
    directions = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    module = directions.setdefault(match.group(1), {})
                    continue
                if module is None:
                    continue
                if line.strip().startswith("endmodule"):
                    module = None
                    continue
                match = DIRECTION.match(line)
                if match:
                    for name in match.group(2).split(","):
                        name = name.strip().rstrip(")").strip()
                        if PLAIN.match(name):
                            module[name] = match.group(1)
    return directions


# Tokenize a netlist
def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "escaped":
            body = value[1:]
            value = body if PLAIN.match(body) else value
            kind = "name"
        tokens.append((kind, value, line))
    if position != len(text):
        raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", 0)
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"{self.path}:{token[2]}: expected a name, found {token[1]!r}")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError(f"{self.path}:{token[2]}: expected an index, found {token[1]!r}")
        return int(token[1])

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.name())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return module
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token[1] == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}:{token[2]}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            elif token[0] == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}:{token[2]}: unexpected {token[1]!r} in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            span = (high, low)
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{self.peek()[2]}: parameters on instance of {cell}")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # Expand into bits, most significant first
    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1], self.path, token[2])
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return bus_bits(module, name)


def bus_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def constant_bits(text, path, line):
    if "'" not in text:
        raise NetlistError(f"{path}:{line}: unsized constant {text}")
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base != "b":
        if any(c in "xXzZ?" for c in digits):
            raise NetlistError(f"{path}:{line}: unknown bits in constant {text}")
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    digits = digits.zfill(int(size))[-int(size):]
    return [f"1'b{c}" for c in digits]


# Module connectivity
class Graph:
    def __init__(self, module, modules, directions):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.cells = []
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                pin_directions = {}
                bits = {}
                for pin, nets in pins.items():
                    expected = bus_bits(child, pin)
                    if nets and len(nets) != len(expected):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {cell} has {len(expected)}")
                    for bit, net in zip(expected, nets):
                        bits[bit] = net
                        pin_directions[bit] = child.direction.get(pin)
            elif cell in directions:
                pin_directions = directions[cell]
                bits = {}
                for pin, nets in pins.items():
                    if len(nets) > 1:
                        bits.update({f"{pin}[{len(nets) - 1 - i}]": net for i, net in enumerate(nets)})
                    elif nets:
                        bits[pin] = nets[0]
            else:
                raise NetlistError(f"{module.name}: no model for cell {cell} ({name})")
            if any(pin in ("VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1") for pin in pins):
                raise NetlistError(f"{module.name}: {name} has supply pins, give the netlist written without them")
            index = len(self.cells)
            self.cells.append((cell, name, bits))
            for bit, net in bits.items():
                net = self.find(net)
                base = bit.split("[")[0]
                direction = pin_directions.get(bit, pin_directions.get(base))
                if direction is None:
                    raise NetlistError(f"{module.name}: pin {bit} of {cell} has no direction ({name})")
                if direction == "output":
                    self.drivers.setdefault(net, []).append((index, bit))
                else:
                    self.loads.setdefault(net, []).append((index, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def port_bits(self, direction):
        found = []
        for port in self.module.ports:
            if self.module.direction.get(port) == direction:
                found.extend(bus_bits(self.module, port))
        return found


# Recognize scan flops by model
def is_scan_cell(directions, cell):
    pins = directions.get(cell, {})
    return pins.get("SCD") == "input" and pins.get("SCE") == "input" and pins.get("CLK") == "input"


# Find a buffer's or inverter's output pin
# Along a chain an and2 is followed from its A input too: the top gates each
# scan output with scan_en on B, and the shift simulation shows whether that
# gate passes the chain with scan_en high. Clock tracing takes no and2.
def follower(directions, cell, and_gate=False):
    pins = directions.get(cell)
    if pins is None:
        return None
    inputs = sorted(pin for pin, kind in pins.items() if kind == "input")
    outputs = [pin for pin, kind in pins.items() if kind == "output"]
    if and_gate and "__and2_" in cell and inputs == ["A", "B"] and outputs == ["X"]:
        return "X"
    if inputs != ["A"] or len(outputs) != 1 or outputs[0] not in ("X", "Y"):
        return None
    return outputs[0]


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.results = {}

    # Trace a module's chains
    def trace(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        for cell, _, _ in module.instances:
            if cell in self.modules:
                self.trace(cell)
        graph = Graph(module, self.modules, self.directions)
        self.clock_cache = {}
        self.input_nets = {graph.find(bit): bit for bit in graph.port_bits("input")}
        outputs = {}
        for bit in graph.port_bits("output"):
            if bit.startswith("scan_out["):
                outputs.setdefault(graph.find(bit), []).append(bit)
        chains = {}
        visited = set()
        for start in graph.port_bits("input"):
            if not start.startswith("scan_in["):
                continue
            chains[start] = self.chain(graph, start, outputs, visited)
        scan_cells = [i for i, (cell, _, _) in enumerate(graph.cells) if is_scan_cell(self.directions, cell)]
        missing = [graph.cells[i][1] for i in scan_cells if i not in visited]
        skipped = []
        for index, (cell, instance, _) in enumerate(graph.cells):
            if cell in self.modules:
                skipped.extend(f"{instance} {bit}" for bit in self.results[cell]["chains"] if (index, bit) not in visited)
        self.results[name] = {"chains": chains, "scan_cells": len(scan_cells), "missing": missing, "skipped": skipped}
        return self.results[name]

    def chain(self, graph, start, outputs, visited):
        net = graph.find(start)
        parity = 0
        length = 0
        clocks = set()
        while True:
            terminals = self.successors(graph, net, outputs)
            if not terminals:
                raise NetlistError(f"{graph.module.name}: chain from {start} breaks after {length} flops"
                                   f" at net {net}: it reaches no SCD pin and no scan_out port")
            if len(terminals) > 1:
                names = ", ".join(self.describe(graph, t) for t in terminals[:4])
                raise NetlistError(f"{graph.module.name}: chain from {start} forks after {length} flops into {names}")
            kind, item, inverted = terminals[0]
            parity ^= inverted
            if kind == "port":
                return {"end": item, "length": length, "parity": parity, "clocks": clocks}
            index, bit = item
            cell, name, bits = graph.cells[index]
            if kind == "child":
                child = self.results[cell]["chains"].get(bit)
                if child is None:
                    raise NetlistError(f"{graph.module.name}: chain from {start} enters {name}.{bit}, which starts no chain")
                length += child["length"]
                parity ^= child["parity"]
                for port in child["clocks"]:
                    if port not in bits:
                        raise NetlistError(f"{graph.module.name}: clock port {port} of {name} is not connected")
                    clocks.add(self.clock_port(graph, graph.find(bits[port]), f"{name}.{port}"))
                if (index, bit) in visited:
                    raise NetlistError(f"{graph.module.name}: chain from {start} passes {name}.{bit} twice")
                visited.add((index, bit))
                out = child["end"]
                if out not in bits:
                    raise NetlistError(f"{graph.module.name}: {name}.{out} ends a chain but is not connected")
                net = graph.find(bits[out])
                continue
            if index in visited:
                raise NetlistError(f"{graph.module.name}: chain from {start} loops back to {name}")
            visited.add(index)
            length += 1
            if "CLK" not in bits:
                raise NetlistError(f"{graph.module.name}: scan flop {name} has no clock connected")
            clocks.add(self.clock_port(graph, graph.find(bits["CLK"]), f"{name}.CLK"))
            if "Q" in bits:
                net = graph.find(bits["Q"])
            elif "Q_N" in bits:
                net = graph.find(bits["Q_N"])
                parity ^= 1
            else:
                raise NetlistError(f"{graph.module.name}: scan flop {name} has no output connected")

    def describe(self, graph, terminal):
        kind, item, _ = terminal
        if kind == "port":
            return item
        index, bit = item
        return f"{graph.cells[index][1]}.{bit}"

    # Find a chain's next stops
    def successors(self, graph, net, outputs):
        found = []
        seen = set()
        pending = [(net, 0, 0)]
        while pending:
            net, inverted, depth = pending.pop()
            if (net, inverted) in seen or depth > FOLLOW_DEPTH:
                continue
            seen.add((net, inverted))
            for port in outputs.get(net, []):
                found.append(("port", port, inverted))
            for index, bit in graph.loads.get(net, []):
                cell, name, bits = graph.cells[index]
                if cell in self.modules:
                    if bit in self.results[cell]["chains"]:
                        found.append(("child", (index, bit), inverted))
                    continue
                if bit == "SCD" and is_scan_cell(self.directions, cell):
                    found.append(("flop", (index, bit), inverted))
                    continue
                output = follower(self.directions, cell, and_gate=True) if bit == "A" else None
                if output and output in bits:
                    pending.append((graph.find(bits[output]), inverted ^ (output == "Y"), depth + 1))
        return found

    # Trace a clock to its port
    def clock_port(self, graph, net, where):
        start = net
        if start in self.clock_cache:
            return self.clock_cache[start]
        for _ in range(FOLLOW_DEPTH):
            if net in self.input_nets:
                port = self.input_nets[net]
                self.clock_cache[start] = port
                return port
            drivers = graph.drivers.get(net, [])
            if len(drivers) != 1:
                raise NetlistError(f"{graph.module.name}: clock of {where} has {len(drivers)} drivers at net {net}")
            index, bit = drivers[0]
            cell, name, bits = graph.cells[index]
            if cell in self.modules:
                raise NetlistError(f"{graph.module.name}: clock of {where} comes out of {name}")
            if bit == "GCLK" and "CLK" in bits:
                net = graph.find(bits["CLK"])
            elif follower(self.directions, cell) == bit and "A" in bits:
                net = graph.find(bits["A"])
            else:
                raise NetlistError(f"{graph.module.name}: clock of {where} comes from {cell} {name}")
        raise NetlistError(f"{graph.module.name}: clock of {where} is deeper than {FOLLOW_DEPTH} cells")


def chain_number(bit):
    return int(bit[bit.index("[") + 1:-1])


# Write the testbench includes
def write_includes(directory, module, chains, seed):
    generator = random.Random(seed)
    count = len(chains)
    lengths = ", ".join(f"32'd{chains[f'scan_in[{k}]']['length']}" for k in reversed(range(count)))
    rings = "".join("1" if chains[f"scan_in[{k}]"]["clock"] == "ring_clk" else "0" for k in reversed(range(count)))
    lines = [
        "// Generated by scripts/scan_chains.py",
        f"localparam int CHAINS = {count};",
        f"localparam int MAX_LENGTH = {max(c['length'] for c in chains.values())};",
        f"localparam bit [CHAINS*32-1:0] LENGTHS = {{{lengths}}};",
        f"localparam bit [CHAINS-1:0] ON_RING = {count}'b{rings};",
    ]
    with open(os.path.join(directory, "scan_shift_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Hold shift mode and tie off other inputs
    lines = ["// Generated by scripts/scan_chains.py", f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        width = len(bus_bits(module, port))
        kind = module.direction[port]
        if port in ("clk", "ring_clk", "scan_in", "scan_out"):
            value = port
        elif port in ("rst_n", "ring_rst_n", "scan_en", "test_mode"):
            value = "1'b1"
        elif kind == "input":
            value = f"{width}'h{generator.getrandbits(width):x}"
        elif kind == "output":
            value = ""
        else:
            raise NetlistError(f"{module.name}: port {port} is {kind}")
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(directory, "scan_shift_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--include-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        directions = read_directions(args.model)
        modules = {}
        for path in args.netlists:
            print(f"scan_chains: reading {path}", flush=True)
            for module in Parser(path).modules():
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} is defined twice")
                modules[module.name] = module
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        tracer = Tracer(modules, directions)
        tracer.trace(args.top)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1

    # Report each module's chains
    failed = False
    for name, result in tracer.results.items():
        chains = result["chains"]
        for start in sorted(chains, key=chain_number):
            chain = chains[start]
            clocks = sorted(chain["clocks"])
            chain["clock"] = clocks[0] if len(clocks) == 1 else None
            print(f"scan_chains: {name} chain {chain_number(start)}: {chain['length']} flops on {' and '.join(clocks) or 'no clock'},"
                  f" {start} to {chain['end']}{', inverted' if chain['parity'] else ''}")
            if chain["end"] != start.replace("scan_in", "scan_out"):
                print(f"scan_chains: FAIL, {name} {start} reaches {chain['end']}")
                failed = True
            if len(clocks) != 1 or clocks[0] not in ("clk", "ring_clk"):
                print(f"scan_chains: FAIL, {name} chain {chain_number(start)} is clocked by {', '.join(clocks) or 'nothing'}")
                failed = True
            if chain["length"] == 0:
                print(f"scan_chains: FAIL, {name} chain {chain_number(start)} has no flops")
                failed = True
        on_chains = result["scan_cells"] - len(result["missing"])
        print(f"scan_chains: {name} has {result['scan_cells']} scan flops of its own, {on_chains} on its chains")
        for flop in result["missing"][:10]:
            print(f"scan_chains: {name} flop {flop} is on no chain")
        if result["missing"]:
            print(f"scan_chains: FAIL, {name} has {len(result['missing'])} scan flops on no chain")
            failed = True
        for start in result["skipped"]:
            print(f"scan_chains: FAIL, the chain from {start} is on no chain of {name}")
            failed = True
    top = tracer.results[args.top]["chains"]
    if not top:
        print(f"scan_chains: FAIL, {args.top} has no scan_in port")
        failed = True
    if sorted(chain_number(s) for s in top) != list(range(len(top))):
        print(f"scan_chains: FAIL, {args.top} chains are not numbered from 0")
        failed = True
    if failed:
        return 1
    os.makedirs(args.include_dir, exist_ok=True)
    write_includes(args.include_dir, modules[args.top], top, args.seed)
    print(f"scan_chains: wrote the testbench includes to {args.include_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

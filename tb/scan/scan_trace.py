#!/usr/bin/env python3

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>\S)
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", re.S | re.M)
SKIPPED_BLOCKS = {"primitive": "endprimitive", "specify": "endspecify", "table": "endtable",
                  "function": "endfunction", "task": "endtask"}
DIRECTIONS = ("input", "output", "inout")


class TraceError(Exception):
    pass


# VERILOG READING
# Enough of structural Verilog for a placed or routed netlist, and of the cell
# models for their port directions.

def tokens(path):
    with open(path) as source:
        text = COMMENT.sub(" ", source.read())
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "escaped":
            yield "name", "\\" + match.group("escaped")
        else:
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # name -> (direction, msb, lsb), msb None for a scalar
        self.port_order = []
        self.widths = {}          # net -> (msb, lsb)
        self.instances = []       # (cell, name, {pin: [bits, msb first]})
        self.assigns = []         # (target bits, source bits)

    def port_bits(self, port):
        _, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(path))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.stream[index][1] if index < len(self.stream) else None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise TraceError(f"{self.path}: unexpected end of file")
        value = self.stream[self.position][1]
        if expected is not None and value != expected:
            raise TraceError(f"{self.path}: expected '{expected}', found '{value}' "
                             f"at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, end):
        while self.take() != end:
            pass

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self, structural=True):
        found = {}
        while self.position < len(self.stream):
            word = self.take()
            if word in SKIPPED_BLOCKS:
                self.skip_to(SKIPPED_BLOCKS[word])
            elif word == "module":
                module = self.module(structural)
                found[module.name] = module
        return found

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        msb, lsb = self.range_()
        while True:
            name = self.take()
            if direction in DIRECTIONS:
                module.ports[name] = (direction, msb, lsb)
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if self.peek() != ",":
                return
            if self.peek(1) in DIRECTIONS:
                return
            self.take(",")

    def module(self, structural):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in DIRECTIONS:
                    self.declaration(module, word)
                elif word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        for name in module.ports:
            if name not in module.port_order:
                module.port_order.append(name)
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS:
                self.declaration(module, word)
                self.take(";")
                for name in module.ports:
                    if name not in module.port_order:
                        module.port_order.append(name)
            elif word in SKIPPED_BLOCKS:
                self.skip_to(SKIPPED_BLOCKS[word])
            elif not structural:
                continue
            elif word in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
                self.take(";")
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        value = self.peek()
        if value in (")", ";", "=", ","):
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.stream[self.position][0]
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        if value in module.widths:
            msb, lsb = module.widths[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]


def constant_bits(text):
    if "'" not in text:
        return [f"const:{bit}" for bit in bin(int(text))[2:]]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base]
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(format(int(digit, 16), f"0{per_digit}b") if digit.lower() not in "xz?"
                       else digit * per_digit for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"const:{bit}" for bit in bits]


# CONNECTIVITY

class Netlist:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.chains = {}
        for module in modules.values():
            self.drivers[module.name] = self.find_drivers(module)

    def master(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.cells:
            return self.cells[cell]
        raise TraceError(f"no model for cell {cell}")

    def pin_bits(self, cell, pin, bits):
        master = self.master(cell)
        if pin not in master.ports:
            raise TraceError(f"{cell} has no pin {pin}")
        names = master.port_bits(pin)
        if not bits:
            return []
        if len(names) != len(bits):
            raise TraceError(f"{cell} pin {pin} is {len(names)} bits wide, connected to {len(bits)}")
        return zip(names, bits)

    def find_drivers(self, module):
        drivers = {}

        def drive(net, source):
            drivers.setdefault(net, []).append(source)

        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    drive(bit, ("port", bit))
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                pin_bits = list(self.pin_bits(cell, pin, bits))
                if self.master(cell).ports[pin][0] != "output":
                    continue
                for pin_bit, net in pin_bits:
                    drive(net, ("cell", cell, name, pin_bit, pins))
        for target, source in module.assigns:
            if len(target) != len(source):
                raise TraceError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
            for net, value in zip(target, source):
                drive(net, ("assign", value))
        return drivers

    def driver(self, module, net):
        if net.startswith("const:"):
            raise TraceError(f"tied to {net[6:]}")
        found = self.drivers[module.name].get(net, [])
        if not found:
            raise TraceError(f"net {net} is undriven")
        if len(found) > 1:
            raise TraceError(f"net {net} has {len(found)} drivers")
        return found[0]

    # Walks from a net back through buffers, inverters and assigns to the
    # cell or port that really drives it.
    def source(self, module, net):
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"loop through net {net}")
            seen.add(net)
            found = self.driver(module, net)
            if found[0] == "assign":
                net = found[1]
                continue
            if found[0] == "port":
                return found, inverted
            _, cell, name, pin, pins = found
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= 1 if INVERTER.match(cell) else 0
                net = one_bit(pins, "A", name)
                continue
            return found, inverted

    # One chain of a module, from its scan output back to its scan input.
    # Returns the input port bit, the flops in shift order and the inversion.
    def chain(self, module, output):
        key = (module.name, output)
        if key not in self.chains:
            flops = []
            try:
                self.chains[key] = self.walk(module, output, flops)
            except TraceError as error:
                raise TraceError(f"{len(flops)} flops back from {output}, {error}") from None
        return self.chains[key]

    def walk(self, module, output, flops):
        inverted = 0
        net = output
        visited = set()
        while True:
            found, parity = self.source(module, net)
            inverted ^= parity
            if found[0] == "port":
                bit = found[1]
                if not bit.startswith("scan_in["):
                    raise TraceError(f"reaches input port {bit}")
                return bit, flops[::-1], inverted
            _, cell, name, pin, pins = found
            if name in visited:
                raise TraceError(f"loop through {name}")
            visited.add(name)
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                inverted ^= 1
                net = one_bit(pins, "SI", name)
            elif cell in self.modules and pin.startswith("scan_out["):
                try:
                    start, inner, inner_inverted = self.chain(self.modules[cell], pin)
                except TraceError as error:
                    raise TraceError(f"in {name}, {error}") from None
                flops += [f"{name}/{flop}" for flop in inner[::-1]]
                inverted ^= inner_inverted
                port = start.split("[")[0]
                connections = dict(self.pin_bits(cell, port, pins.get(port, [])))
                if start not in connections:
                    raise TraceError(f"{name} has pin {start} unconnected")
                net = connections[start]
            else:
                raise TraceError(f"net {net} is driven by {name}/{pin} ({cell})")

    def scan_flops(self, module, prefix=""):
        flops = []
        for cell, name, _ in module.instances:
            if SCAN_FLOP.match(cell):
                flops.append(prefix + name)
            elif cell in self.modules:
                flops += self.scan_flops(self.modules[cell], f"{prefix}{name}/")
        return flops

    # Every scan enable, the clock gates' included, must be scan_en itself.
    def enables(self, module, prefix=""):
        wrong = []
        for cell, name, pins in module.instances:
            pin = None
            if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
                pin = "SE"
            elif cell in self.modules and "scan_en" in self.modules[cell].ports:
                pin = "scan_en"
                wrong += self.enables(self.modules[cell], f"{prefix}{name}/")
            if pin is None:
                continue
            try:
                found, inverted = self.source(module, one_bit(pins, pin, name))
                good = found == ("port", "scan_en") and not inverted
            except TraceError:
                good = False
            if not good:
                wrong.append(f"{prefix}{name}/{pin}")
        return wrong


def one_bit(pins, pin, name):
    bits = pins.get(pin, [])
    if len(bits) != 1:
        raise TraceError(f"{name} has pin {pin} unconnected")
    return bits[0]


# BENCH INCLUDES

def write_chains(path, lengths, inverted, traced):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int LONGEST = {max(lengths + [1])};\n")
        out.write(f"localparam int LENGTH [CHAINS] = {array(lengths)};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = {array(inverted)};\n")
        out.write(f"localparam bit TRACED [CHAINS] = {array(traced)};\n")


def write_instance(path, module):
    bench = {"clk": "clk", "rst_n": "rst_n", "scan_en": "scan_en",
             "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for port in module.port_order:
        direction = module.ports[port][0]
        if port in bench:
            lines.append(f"  .{port}({bench[port]})")
        elif direction == "input":
            lines.append(f"  .{port}('0)")
        else:
            lines.append(f"  .{port}()")
    with open(path, "w") as out:
        out.write(f"{module.name} dut (\n" + ",\n".join(lines) + "\n);\n")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--instance-out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    cells = {}
    for path in args.cells:
        cells.update(Reader(path).modules(structural=False))
    modules = {}
    for path in args.netlists:
        modules.update(Reader(path).modules())
    if args.top not in modules:
        raise TraceError(f"no module {args.top} in {' '.join(args.netlists)}")
    netlist = Netlist(modules, cells)
    top = modules[args.top]
    for port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            raise TraceError(f"{args.top} has no port {port}")
    count = len(top.port_bits("scan_out"))
    if len(top.port_bits("scan_in")) != count:
        raise TraceError("scan_in and scan_out differ in width")

    # chains
    failures = []
    lengths, inverted, traced = [], [], []
    on_chains = {}
    for index in range(count):
        length, parity, good = 0, 0, 0
        try:
            start, flops, parity = netlist.chain(top, f"scan_out[{index}]")
            length = len(flops)
            for flop in flops:
                on_chains.setdefault(flop, []).append(index)
            if start != f"scan_in[{index}]":
                failures.append(f"chain {index}: starts at {start}")
            elif length == 0:
                failures.append(f"chain {index}: no flops")
            elif length > args.max_length:
                failures.append(f"chain {index}: {length} flops, over {args.max_length}")
            else:
                good = 1
        except TraceError as error:
            failures.append(f"chain {index}: broken {error}")
        lengths.append(length)
        inverted.append(parity)
        traced.append(good)

    # flops off a chain or on two
    flops = netlist.scan_flops(top)
    off = [flop for flop in flops if flop not in on_chains]
    shared = sorted(flop for flop, chains in on_chains.items() if len(chains) > 1)
    if off:
        failures.append(f"{len(off)} scan flops on no chain, first {off[0]}")
    if shared:
        failures.append(f"{len(shared)} scan flops on two chains, first {shared[0]} "
                        f"on chains {on_chains[shared[0]]}")

    wrong = netlist.enables(top)
    if wrong:
        failures.append(f"{len(wrong)} scan enables not driven by scan_en, first {wrong[0]}")

    write_chains(args.chains_out, lengths, inverted, traced)
    write_instance(args.instance_out, top)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.top}: {count} chains, {len(flops)} scan flops, {len(on_chains)} on chains, "
          f"longest {max(lengths)}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        print(f"ERROR {error}")
        sys.exit(2)

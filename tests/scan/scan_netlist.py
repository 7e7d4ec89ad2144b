# Scan chain trace of a flat gate-level netlist

import glob
import math
import os
import re

KIT_VERILOG = "ihp-sg13g2/libs.ref/*/verilog/*.v"

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
INPUT_PAD = re.compile(r"sg13g2_IOPad(In|InOut\w*)$")
OUTPUT_PAD = re.compile(r"sg13g2_IOPad(Out\w*|InOut\w*)$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*_\d+)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|`[^\n]*|\S", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", re.M)
KIT_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)


class NetlistError(Exception):
    pass


def kit_ports(pdk_root):
    """Pin directions and widths of every kit cell, from the kit's Verilog models."""
    cells = {}
    files = sorted(glob.glob(os.path.join(pdk_root, KIT_VERILOG)))
    if not files:
        raise NetlistError(f"no kit Verilog models under {pdk_root}")
    for path in files:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in KIT_MODULE.finditer(text):
            pins = {}
            for declaration in DECLARATION.finditer(match.group(3)):
                direction, _, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        pins[name] = (direction, width)
            cells.setdefault(match.group(1), pins)
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.wires = set()
        self.instances = {}
        self.drivers = {}
        self.conflicts = {}
        self.aliases = {}
        self._parse(path)
        self._index()

    # Read the single flat module
    def _parse(self, path):
        with open(path, errors="replace") as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "`"))]
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            if self._next() != "module":
                raise NetlistError(f"{path}: expected 'module' near token {self.position}")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path}: more than one module, the netlist must be flat")
            self.top = self._name(self._next())
            self._skip_to(";")
            self._module_body()
        del self.tokens
        if modules == 0:
            raise NetlistError(f"{path}: no module")

    def _next(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _expect(self, wanted):
        token = self._next()
        if token != wanted:
            raise NetlistError(f"{self.path}: expected '{wanted}', found '{token}' near token {self.position}")

    def _skip_to(self, wanted):
        while self._next() != wanted:
            pass

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _range(self):
        if self._peek() != "[":
            return None
        self._next()
        msb = int(self._next())
        self._expect(":")
        lsb = int(self._next())
        self._expect("]")
        return msb, lsb

    def _module_body(self):
        while True:
            token = self._next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self._declaration(token)
            elif token == "assign":
                target = self._expression()
                self._expect("=")
                source = self._expression()
                self._expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                self._instance(token)

    def _declaration(self, kind):
        if self._peek() == "wire":
            self._next()
        bits = self._range()
        while True:
            name = self._name(self._next())
            if kind == "wire":
                self.wires.add(name)
            elif kind in ("input", "output", "inout"):
                if bits:
                    msb, lsb = bits
                    step = -1 if msb >= lsb else 1
                    for index in range(msb, lsb + step, step):
                        self.ports[f"{name}[{index}]"] = kind
                else:
                    self.ports[name] = kind
            token = self._next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    # One net reference or a concatenation, as a list of bit names, most significant first
    def _expression(self):
        token = self._next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self._expression())
                token = self._next()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near token {self.position}")
        if "'" in token:
            return self._constant_bits(token)
        name = self._name(token)
        if not token.startswith("\\") and self._peek() == "[":
            self._next()
            msb = int(self._next())
            if self._peek() == ":":
                self._next()
                lsb = int(self._next())
                self._expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self._expect("]")
            return [f"{name}[{msb}]"]
        return [name]

    @staticmethod
    def _constant_bits(token):
        width, value = token.split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base != "b":
            digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
        digits = digits.rjust(int(width), "0")[-int(width):]
        return [f"'{digit}" for digit in digits]

    def _instance(self, cell):
        if self._peek() == "#":
            self._next()
            self._expect("(")
            depth = 1
            while depth:
                token = self._next()
                depth += token == "("
                depth -= token == ")"
        name = self._name(self._next())
        self._expect("(")
        pins = {}
        if self._peek() == ")":
            self._next()
        else:
            while True:
                self._expect(".")
                pin = self._next()
                self._expect("(")
                if self._peek() == ")":
                    bits = []
                else:
                    bits = self._expression()
                self._expect(")")
                pins[pin] = bits
                token = self._next()
                if token == ")":
                    break
                if token != ",":
                    raise NetlistError(f"{self.path}: bad pin list of {name}")
        self._expect(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    # Map every net to the pin that drives it
    def _index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self._drive(port, ("port", port, port))
        for name, (cell, pins) in self.instances.items():
            model = self.cells.get(cell)
            if model is None:
                raise NetlistError(f"{self.path}: cell {cell} of {name} has no kit model")
            for pin, bits in pins.items():
                if pin not in model:
                    raise NetlistError(f"{self.path}: {name} connects pin {pin}, which {cell} does not have")
                if model[pin][0] == "output":
                    for bit in bits:
                        self._drive(bit, (name, cell, pin))
        for left, right in self.aliases.items():
            self._drive(left, ("assign", right, right))

    def _drive(self, net, driver):
        if net.startswith("'"):
            return
        if net in self.drivers:
            self.conflicts.setdefault(net, [self.drivers[net]]).append(driver)
        self.drivers[net] = driver

    def pin(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def pad_on_port(self, port, pattern):
        for name, (cell, pins) in self.instances.items():
            if pattern.match(cell) and pins.get("pad") == [port]:
                return name
        return None

    # Follow a clock net back to its pad through buffers, inverters and clock gates
    def clock_source(self, start, cache):
        if start in cache:
            return cache[start]
        net = start
        inverted = 0
        source = None
        for _ in range(10000):
            if net is None:
                source = "an open clock input"
                break
            if net.startswith("'"):
                source = f"constant {net[1:]}"
                break
            driver = self.drivers.get(net)
            if driver is None:
                source = f"undriven net {net}"
                break
            name, cell, pin = driver
            if name == "port":
                source = f"port {cell} without a pad"
                break
            if name == "assign":
                net = cell
            elif INVERTER.match(cell):
                inverted ^= 1
                net = self.pin(name, "A")
            elif BUFFER.match(cell):
                net = self.pin(name, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin(name, "CLK")
            elif INPUT_PAD.match(cell):
                port = self.pin(name, "pad")
                source = port if port in self.ports else f"pad {name}"
                break
            else:
                source = f"{cell} {name}.{pin}"
                break
        cache[start] = (source or "a clock loop", inverted)
        return cache[start]


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.errors = []
        self.buffers = 0
        self.inverters = 0
        self.inverted = 0
        self.domain = None

    @property
    def flops(self):
        return sum(1 for element in self.elements if element["kind"] == "flop")

    @property
    def lockups(self):
        return sum(1 for element in self.elements if element["kind"] == "latch")

    def delay(self):
        """Shift cycles from scan_in to scan_out.

        Time counts half periods of the chain's clock pad, with falling edges
        even and rising edges odd. The testbench drives scan_in and samples
        scan_out half a step after a falling edge, and a value that leaves an
        element at an edge arrives just after it.
        """
        time = 0.5
        for element in self.elements:
            inverted = element["clock_inverted"]
            if element["kind"] == "flop":
                time = next_edge(time, 0 if inverted else 1)
            else:
                opens = 1 if element["transparent_high"] != bool(inverted) else 0
                if not is_open(time, opens):
                    time = next_edge(time, opens)
        return math.floor(time / 2 - 0.25) + 1


def next_edge(time, parity):
    edge = int(time) + 1
    if edge % 2 != parity:
        edge += 1
    return edge


def is_open(time, opens):
    phase = time % 2
    return 1 <= phase < 2 if opens else 0 <= phase < 1


def trace_chains(netlist, count):
    """Trace every chain back from its scan_out pad to its scan_in pad."""
    chains = []
    cache = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        pad = netlist.pad_on_port(f"scan_out[{index}]", OUTPUT_PAD)
        if pad is None:
            chain.errors.append(f"no output pad drives scan_out[{index}]")
            continue

        # Walk back from the pad, one scan input at a time
        net = netlist.pin(pad, "c2p")
        target = f"pad {pad}"
        seen = set()
        elements = []
        while True:
            if net is None:
                chain.errors.append(f"the scan path into {target} is open")
                break
            if net.startswith("'"):
                chain.errors.append(f"constant {net[1:]} drives the scan path into {target}")
                break
            if net in netlist.conflicts:
                chain.errors.append(f"net {net} into {target} has {len(netlist.conflicts[net])} drivers")
                break
            driver = netlist.drivers.get(net)
            if driver is None:
                chain.errors.append(f"undriven net {net} drives the scan path into {target}")
                break
            name, cell, pin = driver
            if name == "port":
                chain.errors.append(f"port {cell} drives the scan path into {target} without a pad")
                break
            if name == "assign":
                net = cell
                continue
            if name in seen:
                chain.errors.append(f"the scan path loops at {name}")
                break
            seen.add(name)
            if BUFFER.match(cell):
                chain.buffers += 1
                net = netlist.pin(name, "A")
            elif INVERTER.match(cell):
                chain.inverters += 1
                chain.inverted ^= 1
                net = netlist.pin(name, "A")
            elif SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
                chain.inverted ^= pin == "Q_N"
                elements.append({"kind": "flop", "name": name, "cell": cell,
                                 "clock": netlist.pin(name, "CLK")})
                net = netlist.pin(name, "SCD")
                target = name
            elif LATCH.match(cell) and pin in ("Q", "Q_N"):
                chain.inverted ^= pin == "Q_N"
                gate = "GATE_N" if "GATE_N" in netlist.instances[name][1] else "GATE"
                elements.append({"kind": "latch", "name": name, "cell": cell,
                                 "clock": netlist.pin(name, gate), "transparent_high": gate == "GATE"})
                net = netlist.pin(name, "D")
                target = name
            elif INPUT_PAD.match(cell) and pin == "p2c":
                port = netlist.pin(name, "pad")
                if port != f"scan_in[{index}]":
                    chain.errors.append(f"the scan path into {target} starts at {port or 'pad ' + name}, "
                                        f"not at scan_in[{index}]")
                break
            else:
                chain.errors.append(f"{cell} {name}.{pin} drives the scan path into {target}")
                break
        chain.elements = list(reversed(elements))

        # Find the clock of every element, and keep the chain on one clock
        domains = set()
        for element in chain.elements:
            source, inverted = netlist.clock_source(element["clock"], cache)
            element["clock_source"] = source
            element["clock_inverted"] = inverted
            domains.add(source)
        for source in sorted(domains):
            if source not in netlist.ports:
                chain.errors.append(f"flip-flops of the chain are clocked from {source}")
        if len(domains) == 1:
            chain.domain = domains.pop()
        elif len(domains) > 1:
            chain.errors.append("the chain mixes clocks " + ", ".join(sorted(domains)))
        if not chain.elements and not chain.errors:
            chain.errors.append("the chain has no flip-flop")
    return chains

# Gate-level netlist reader

import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
CELL_OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            raise SyntaxError(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


def read_liberty_directions(paths):
    """Map each cell to {pin or bus name: direction}."""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s\[]+)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


class Netlist:
    """One flat module: ports, instances and aliases, all as single bits."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.widths = {}
        self.ports = []
        self.port_direction = {}
        self.instances = {}
        self.aliases = []
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.parse()
        del self.tokens
        self.resolve()

    # Token helpers
    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"netlist: {self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def parse(self):
        self.take("module")
        self.module = self.take()
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == ";" and depth == 0:
                break
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif keyword == "assign":
                self.parse_assign()
            else:
                self.parse_instance()
        self.take("endmodule")
        if self.position != len(self.tokens):
            raise SyntaxError(f"netlist: {self.path} holds more than one module")

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_declaration(self):
        keyword = self.take()
        bounds = None
        if self.peek() == "[":
            bounds = self.parse_range()
        while True:
            name = self.take()
            if bounds:
                self.widths[name] = bounds
            if keyword != "wire" and name not in self.port_direction:
                self.ports.append(name)
                self.port_direction[name] = keyword
            if self.take() == ";":
                break

    def bits_of(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def parse_expression(self):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "number":
            if "'" not in value:
                raise SyntaxError(f"netlist: {self.path}: bare number {value}")
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10}[base]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return self.bits_of(value)

    def parse_assign(self):
        self.take("assign")
        left = self.parse_expression()
        self.take("=")
        right = self.parse_expression()
        self.take(";")
        if len(left) != len(right):
            raise SyntaxError(f"netlist: {self.path}: assign of {len(right)} bits to {len(left)}")
        self.aliases.extend(zip(left, right))

    def parse_instance(self):
        master = self.take()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    # Merge aliases and find each net's driver and loads
    def resolve(self):
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(bit, bit) != root:
                parent[bit], bit = root, parent[bit]
            return root

        # Port bits and constants name their net before any internal wire
        def rank(bit):
            if bit.startswith("1'b"):
                return 0
            if bit.split("[")[0] in self.port_direction and bit in self.port_bits_set:
                return 1
            return 2

        self.port_bits = []
        for port in self.ports:
            for bit in self.bits_of(port):
                self.port_bits.append((bit, self.port_direction[port]))
        self.port_bits_set = {bit for bit, _ in self.port_bits}
        for left, right in self.aliases:
            left_root, right_root = find(left), find(right)
            if left_root == right_root:
                continue
            if (rank(right_root), right_root) <= (rank(left_root), left_root):
                parent[left_root] = right_root
            else:
                parent[right_root] = left_root
        self.net = find
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, bit in list(pins.items()):
                net = find(bit)
                pins[pin] = net
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise ValueError(f"netlist: {self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for bit, direction in self.port_bits:
            if direction == "input":
                self.driver[find(bit)] = ("", bit)

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        cell = self.directions.get(master)
        if cell is None:
            raise KeyError(f"netlist: no Liberty cell {master}")
        if base not in cell:
            raise KeyError(f"netlist: {master} has no pin {pin}")
        return cell[base] == "output"

    def register(self, name):
        return name.rsplit("$", 1)[0] if "$" in name else name

    def flops(self):
        return {self.register(name): name for name, (master, _) in self.instances.items() if FLOP.match(master)}

    def clock_gates(self):
        return [name for name, (master, _) in self.instances.items() if CLOCK_GATE.match(master)]

    def macros(self):
        return [name for name, (master, _) in self.instances.items() if master.startswith("RM_")]


def log(text):
    print(text, flush=True)
    sys.stdout.flush()

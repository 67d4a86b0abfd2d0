"""Structural Verilog netlist reader"""

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net, most significant first"""
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number but found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token in ("primitive", "table", "specify"):
                raise NetlistError(f"{self.path}: '{token}' is not structural")
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: module {module.name} has parameters")
        self.take("(")
        while self.peek() != ")":
            token = self.peek()
            if token in DIRECTIONS:
                raise NetlistError(f"{self.path}: module {module.name} declares its ports in its header")
            module.ports.append(self.name())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if span is not None:
                        module.ranges[name] = span
                    if token in DIRECTIONS:
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                cell = token[1:] if token.startswith("\\") else token
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: instance of {cell} in {module.name} has parameters")
                instance = self.name()
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, connections))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, _, value = token.partition("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                if not all(c in "0123456789abcdefABCDEF" for c in digits):
                    raise NetlistError(f"{self.path}: constant {token} is not binary")
                digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [("'", digit) for digit in digits]
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [(name, index) for index in range(first, last + step, step)]
            self.take("]")
            return [(name, first)]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read(), path).modules()
        for name in found:
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
        modules.update(found)
    return modules


def cell_pins(paths):
    """Pin directions of every cell model in the given files, {cell: {pin: direction}}"""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;]*);", body):
                for pin in declaration.group(3).split(","):
                    directions[pin.strip()] = declaration.group(1)
            if header:
                for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([A-Za-z_]\w*)",
                                               header):
                    directions[declaration.group(3)] = declaration.group(1)
            pins[name] = directions
    return pins


def kit_models(flow_home):
    """The platform's cell models, without the simplified flop file that repeats the SEQ flops"""
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    paths = sorted(path for path in glob.glob(os.path.join(folder, "*.v")) if os.path.basename(path) != "dff.v")
    if not paths:
        raise NetlistError(f"no cell models in {folder}")
    return paths


def flavour_base(cell):
    """The RVT model name of an LVT or SLVT cell, or None for other names"""
    match = re.fullmatch(r"(\w+_ASAP7_75t)_(L|SL)", cell)
    return f"{match.group(1)}_R" if match else None


def write_flavour_wrappers(path, cells, pins):
    """Write one module for each LVT or SLVT cell, built on its RVT model"""
    lines = ["// Generated by scripts/netlist.py: LVT and SLVT cells on the RVT models", ""]
    for cell in sorted(cells):
        base = flavour_base(cell)
        if base not in pins:
            raise NetlistError(f"no model for {cell} ({base})")
        ports = sorted(pins[base])
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"    {pins[base][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"    {base} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

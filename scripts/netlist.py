"""Structural Verilog netlist reader for the project's scan and reset checks."""

import re

TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S))", re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """List the bit names of a port or wire, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        found = TOKEN.match(text, position)
        if not found:
            break
        position = found.end()
        if found.group(1) or found.group(2):
            continue
        for index in (3, 4, 5, 6, 7):
            if found.group(index) is not None:
                yield found.group(index)
                break


class Reader:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError("%s: unexpected end of file" % self.source)
        if expected is not None and item != expected:
            raise NetlistError("%s: expected %r, found %r near token %d" % (self.source, expected, item, self.position))
        self.position += 1
        return item

    def number(self):
        return int(self.take())

    def expression(self, module):
        """Read a connection and return its bits, most significant first."""
        item = self.peek()
        if item == ")":
            return []
        if item == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        item = self.take()
        if "'" in item:
            width, value = item.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "").lower()
            if base != "b":
                if any(digit in "xz" for digit in digits):
                    raise NetlistError("%s: constant %s is not binary" % (self.source, item))
                digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return ["1'b" + digit for digit in digits]
        name = item
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)


def read_modules(paths):
    """Read every module of the given files into a dictionary by name."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as problem:
            raise NetlistError("cannot read %s: %s" % (path, problem))
        reader = Reader(text, path)
        found = 0
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = read_module(reader)
            modules[module.name] = module
            found += 1
        if not found:
            raise NetlistError("%s holds no module" % path)
    return modules


def read_module(reader):
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take()
        while reader.peek() != ")":
            item = reader.take()
            if item != ",":
                module.port_order.append(item)
        reader.take(")")
    reader.take(";")

    while True:
        item = reader.take()
        if item == "endmodule":
            return module
        if item in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            span = None
            if reader.peek() == "[":
                reader.take()
                high = reader.number()
                reader.take(":")
                low = reader.number()
                reader.take("]")
                span = (high, low)
            while True:
                name = reader.take()
                if span is not None:
                    module.ranges[name] = span
                if item in ("input", "output", "inout"):
                    module.ports[name] = item
                if reader.peek() == ",":
                    reader.take()
                    continue
                reader.take(";")
                break
        elif item == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError("%s: assign of %d bits from %d bits in %s" % (reader.source, len(left), len(right), module.name))
            module.aliases += list(zip(left, right))
        else:
            instance = Instance(item, None)
            if reader.peek() == "#":
                raise NetlistError("%s: parameters on instance of %s are not read" % (reader.source, item))
            instance.name = reader.take()
            reader.take("(")
            while reader.peek() != ")":
                if reader.take() == ",":
                    continue
                pin = reader.take()
                reader.take("(")
                instance.pins[pin] = reader.expression(module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)


class Nets:
    """Join nets that assign statements tie together."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

"""Structural Verilog as the layout tools write it: ports, wires and instances."""

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.#=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = []

    def port_bits(self, name):
        """Bit names of a port, most significant first."""
        _direction, bus = self.ports[name]
        if bus is None:
            return [name]
        high, low = bus
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value
        raise NetlistError(f"{self.path}: expected a name, found '{value}'")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self):
        """Bits of a connection, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            count = int(width) if width else 1
            return [None] * count
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]


def read_netlist(path, modules=None):
    """Modules of a netlist file, added to the dictionary given."""
    modules = {} if modules is None else modules
    with open(path) as stream:
        reader = Reader(tokenize(stream.read(), path), path)
    while reader.peek()[0] is not None:
        reader.take("module")
        module = Module(reader.identifier())
        reader.take("(")
        while reader.peek()[1] != ")":
            module.port_order.append(reader.identifier())
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        while True:
            kind, word = reader.peek()
            if word == "endmodule":
                reader.take()
                break
            if word in ("input", "output", "inout"):
                reader.take()
                bus = reader.range()
                while True:
                    module.ports[reader.identifier()] = (word, bus)
                    if reader.peek()[1] != ",":
                        break
                    reader.take(",")
                reader.take(";")
            elif word in ("wire", "supply0", "supply1", "tri"):
                while reader.take()[1] != ";":
                    pass
            elif word == "assign":
                raise NetlistError(f"{path}: assign statements are not read ({module.name})")
            elif kind in ("name", "escaped"):
                instance = Instance(reader.identifier(), reader.identifier())
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    instance.pins[pin] = [] if reader.peek()[1] == ")" else reader.expression()
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
            else:
                raise NetlistError(f"{path}: unexpected '{word}' in {module.name}")
        modules[module.name] = module
    return modules

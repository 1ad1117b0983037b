# ==========================================================================
# netlist.py  Reader of structural Verilog netlists
# ==========================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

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
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions[port] == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fragment = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: cannot read '{fragment}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise NetlistError(f"{self.path}:{token[2]}: expected '{wanted}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def take_range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    # Expressions come back as lists of bit names, most significant first.
    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base = digits[0].lower()
            if base != "b" or not width:
                self.fail(f"constant {value} is not a sized binary constant")
            digits = digits[1:].replace("_", "").rjust(int(width), "0")
            return [f"1'b{digit.lower()}" for digit in digits[-int(width):]]
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take(kind="number")[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def declaration(self, module, keyword):
        bit_range = self.take_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            if bit_range:
                module.ranges[name] = bit_range
            if keyword in DIRECTIONS:
                if name not in module.ports:
                    self.fail(f"{name} is declared {keyword} but is no port")
                module.directions[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        name_token = self.take(kind="name")
        instance = Instance(cell, name_token[1], name_token[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} of {instance.name} is connected twice")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in DIRECTIONS or value == "wire":
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.fail("assignment of unequal widths")
                module.assigns.extend(zip(target, source))
            elif kind == "name":
                self.take()
                self.instance(module, value)
            else:
                self.fail(f"unexpected '{value}'")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module


def read(paths):
    """Modules of the netlist files, by name."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
        parser = Parser(tokenize(text, path), path)
        while parser.peek()[0] != "end":
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def library_cells(modules):
    """Cells the netlist uses, those never connected marked physical."""
    connected = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                connected[instance.cell] = connected.get(instance.cell, False) or bool(instance.pins)
    return [cell if used else f"{cell} physical" for cell, used in sorted(connected.items())]

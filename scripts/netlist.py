import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unexpected text on line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            # An escaped name keeps its backslash, so that it never meets a bus bit of the same spelling.
            value = "\\" + value[1:]
        yield value


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def width_of(self, name):
        declared = self.ports.get(name) or self.wires.get(name)
        if declared is None:
            return None
        return declared[1]

    def bits_of(self, name):
        span = self.width_of(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        bits = []
        for name in self.port_order:
            if direction is None or self.ports[name][0] == direction:
                bits.extend(self.bits_of(name))
        return bits


def constant_bits(literal):
    match = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", literal)
    if not match:
        return [f"const{int(literal) & 1}"]
    width = int(match.group(1))
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["constx"] * width
    value = int(digits, base)
    return [f"const{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.index = 0
        self.source = source

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.items[self.index]
        if expected is not None and value != expected:
            context = " ".join(self.items[max(0, self.index - 6):self.index + 3])
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} near: {context}")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    # An expression is returned as a list of raw references, each (name, range or None) or a constant.
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        value = self.take()
        if re.match(r"\d", value):
            return [("constant", value)]
        span = self.range()
        return [(value, span)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"{self.source}: expected module, found {keyword!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.port_order.append(name)
            self.take(")")
        self.take(";")
        raw_instances = []
        raw_assigns = []
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take()
                    if keyword == "wire":
                        module.wires[name] = ("wire", span)
                    else:
                        module.ports[name] = (keyword, span)
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                raw_assigns.append((left, right))
            else:
                if self.peek() == "#":
                    raise NetlistError(f"{self.source}: parameterised instance of {keyword}")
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
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                self.take(")")
                self.take(";")
                raw_instances.append((name, keyword, pins))
        for name in module.port_order:
            if name not in module.ports:
                raise NetlistError(f"{self.source}: port {name} of {module.name} has no direction")
        for left, right in raw_assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{self.source}: assign of {len(right_bits)} bits to {len(left_bits)}")
            module.assigns.extend(zip(left_bits, right_bits))
        for name, cell, pins in raw_instances:
            module.instances.append(Instance(name, cell, {pin: expand(module, parts) for pin, parts in pins.items()}))
        return module


def expand(module, parts):
    bits = []
    for name, span in parts:
        if name == "constant":
            bits.extend(constant_bits(span))
        elif span is None:
            bits.extend(module.bits_of(name))
        else:
            msb, lsb = span
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
    return bits


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins

    def bit(self, pin):
        nets = self.pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


# The bits of a multi-bit pin of an instance, by name, in the order of its connection
def pin_bits(module, pin, nets):
    bits = module.bits_of(pin)
    if len(bits) != len(nets):
        raise NetlistError(f"pin {pin} of {module.name} has {len(bits)} bits, connected to {len(nets)}")
    return dict(zip(bits, nets))

# ----------------------------------------------------------------------------
# netlist.py
# Reader for the flow's structural Verilog netlists
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand(self, name)


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None, None
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return "\\" + value
        raise NetlistError(f"expected a name, found {value!r} at token {self.position}")

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found {value!r}")
        return int(value)


# ============================================================================
# Bits
# ============================================================================


def bit_name(name, index):
    return f"{name}[{index}]"


def expand(module, name, select=None):
    # Bits of a name, most significant first, as the netlist lists them
    if select is not None:
        if len(select) == 1:
            return [bit_name(name, select[0])]
        high, low = select
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]
    return [name]


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else "xxxx" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["const" + bit for bit in bits]


def expression(reader, module):
    kind, value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += expression(reader, module)
            _, value = reader.take()
            if value == "}":
                return bits
            if value != ",":
                raise NetlistError(f"expected ',' or '}}' in a concatenation, found {value!r}")
    if kind == "number":
        reader.take()
        if "'" not in value:
            raise NetlistError(f"bare number {value} in a connection")
        return constant_bits(value)
    name = reader.name()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = reader.number()
        select = [high]
        if reader.peek()[1] == ":":
            reader.take(":")
            select.append(reader.number())
        reader.take("]")
        return expand(module, name, select)
    return expand(module, name)


# ============================================================================
# Modules
# ============================================================================


def declaration(reader, module, kind):
    width = None
    if reader.peek()[1] == "[":
        reader.take("[")
        high = reader.number()
        reader.take(":")
        low = reader.number()
        reader.take("]")
        width = (high, low)
    while True:
        name = reader.name()
        if width is not None:
            module.widths[name] = width
        if kind != "wire":
            module.ports[name] = kind
        _, value = reader.take()
        if value == ";":
            return
        if value != ",":
            raise NetlistError(f"expected ',' or ';' after {name}, found {value!r}")


def instance(reader, module, master):
    if reader.peek()[1] == "#":
        raise NetlistError(f"parameters on an instance of {master} are not read")
    name = reader.name()
    reader.take("(")
    pins = {}
    if reader.peek()[1] != ")":
        while True:
            reader.take(".")
            pin = reader.name()
            reader.take("(")
            pins[pin] = expression(reader, module) if reader.peek()[1] != ")" else []
            reader.take(")")
            _, value = reader.take()
            if value == ")":
                break
            if value != ",":
                raise NetlistError(f"expected ',' or ')' in {name}, found {value!r}")
    else:
        reader.take(")")
    reader.take(";")
    module.instances.append(Instance(master, name, pins))


def module_body(reader):
    reader.take("module")
    module = Module(reader.name())
    reader.take("(")
    while True:
        _, value = reader.take()
        if value == ")":
            break
        if value != ",":
            reader.position -= 1
            module.port_order.append(reader.name())
    reader.take(";")
    while True:
        kind, value = reader.peek()
        if value == "endmodule":
            reader.take()
            return module
        if value in ("input", "output", "inout", "wire"):
            reader.take()
            declaration(reader, module, value)
        elif value == "assign":
            reader.take()
            left = expression(reader, module)
            reader.take("=")
            right = expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += list(zip(left, right))
        elif kind in ("name", "escaped"):
            instance(reader, module, reader.name())
        else:
            raise NetlistError(f"unexpected {value!r} in module {module.name}")


def read(path):
    with open(path) as file:
        reader = Reader(file.read())
    modules = {}
    while reader.peek()[0] is not None:
        module = module_body(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules

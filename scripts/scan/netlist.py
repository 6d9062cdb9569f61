# ==========================================================================
# netlist.py -- structural Verilog reader for flow netlists
# ==========================================================================

import re

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        bounds = self.ranges.get(port)
        if bounds is None:
            return [port]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def clean(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position][0]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at offset {self.tokens[self.position][1]}")
        self.position += 1
        return token

    def offset(self):
        return self.tokens[self.position][1]


def read_reference(reader, module):
    """One net expression as a list of bit names, most significant first."""
    token = reader.take()
    if token == "{":
        bits = []
        while True:
            bits += read_reference(reader, module)
            token = reader.take()
            if token == "}":
                return bits
            if token != ",":
                raise ValueError(f"unexpected '{token}' in concatenation")
    if "'" in token:
        width, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
        digits = digits.zfill(int(width))
        return [f"1'b{digit}" for digit in digits]
    name = clean(token)
    if reader.peek() == "[" and not token.startswith("\\"):
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        reader.take("]")
        return [f"{name}[{msb}]"]
    if name in module.ranges and module.ranges[name] is not None:
        return module.port_bits(name)
    return [name]


def read_netlist(path):
    text = open(path).read()
    tokens = [(match.group(0), match.start()) for match in TOKEN_RE.finditer(text)]
    reader = Reader(tokens)
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            reader.take()
            continue
        reader.take("module")
        module = Module(clean(reader.take()))
        modules[module.name] = module
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(clean(token))
        reader.take(")")
        reader.take(";")

        while reader.peek() != "endmodule":
            keyword = reader.peek()
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                bounds = None
                if reader.peek() == "[":
                    reader.take("[")
                    msb = int(reader.take())
                    reader.take(":")
                    lsb = int(reader.take())
                    reader.take("]")
                    bounds = (msb, lsb)
                while True:
                    name = clean(reader.take())
                    module.ranges[name] = bounds
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                reader.take()
                left = read_reference(reader, module)
                reader.take("=")
                right = read_reference(reader, module)
                reader.take(";")
                module.assigns += list(zip(left, right))
            else:
                start = reader.offset()
                master = clean(reader.take())
                if reader.peek() == "#":
                    raise ValueError(f"parameterized instance of {master} is not expected in a flow netlist")
                name = clean(reader.take())
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take()
                        continue
                    reader.take(".")
                    pin = clean(reader.take())
                    reader.take("(")
                    pins[pin] = read_reference(reader, module) if reader.peek() != ")" else []
                    reader.take(")")
                reader.take(")")
                end = reader.offset() + 1
                reader.take(";")
                module.instances.append(Instance(master, name, pins, (start, end)))
        reader.take("endmodule")
    return modules, text

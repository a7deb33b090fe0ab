import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.range:
            return [port]
        high, low = self.range[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def read_bits(stream, position):
    """One net expression as a list of bit names, most significant first."""
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            part, position = read_bits(stream, position)
            bits.extend(part)
        return bits, position + 1
    if token == ")":
        return [], position
    name = unescape(token)
    position += 1
    if position < len(stream) and stream[position] == "[":
        index = stream[position + 1]
        if stream[position + 2] == ":":
            high, low = int(index), int(stream[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    return [name], position


def parse(text):
    stream = tokens(text)
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(unescape(stream[position + 1]))
        position += 2
        if stream[position] == "(":
            while stream[position] != ")":
                if stream[position] not in ("(", ","):
                    module.ports.append(unescape(stream[position]))
                position += 1
            position += 1
        position += 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if stream[position] == "[":
                    bus = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        name = unescape(stream[position])
                        if word != "wire":
                            module.direction[name] = word
                            if bus is not None:
                                module.range[name] = bus
                    position += 1
                position += 1
            elif word == "assign":
                left, position = read_bits(stream, position + 1)
                right, position = read_bits(stream, position + 1)
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
                position += 1
            else:
                cell = unescape(word)
                name = unescape(stream[position + 1])
                position += 2
                if stream[position] != "(":
                    raise NetlistError(f"{module.name}: cannot read the statement at {cell} {name}")
                position += 1
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    if stream[position] != ".":
                        raise NetlistError(f"{module.name}: {name} connects by position")
                    pin = unescape(stream[position + 1])
                    bits, position = read_bits(stream, position + 3)
                    pins[pin] = bits
                    position += 1
                module.instances.append(Instance(cell, name, pins))
                position += 2
        modules[module.name] = module
        position += 1
    return modules


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for name, module in parse(handle.read()).items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice ({path})")
                modules[name] = module
    return modules

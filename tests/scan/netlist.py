# Structural Verilog reader for flat gate-level netlists (Yosys and OpenROAD output)
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind == "other":
            raise ValueError(f"unexpected character {value!r} at offset {match.start()}")
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.nets = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """A net expression as a list of bit names, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    module.nets.add(name)
                    if width is not None:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns += list(zip(target, source))
            else:
                cell = token
                if self.peek() == "#":
                    raise ValueError(f"parameterised instance of {cell} is not supported")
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
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        for name in found:
            if name in modules:
                raise ValueError(f"module {name} is defined again in {path}")
        modules.update(found)
    return modules


def cell_directions(paths):
    """Pin directions of every cell model, keyed by module name."""
    directions = {}
    module_header = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in module_header.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", text[start:end]):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", names)
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    pins[pin] = kind
            directions[name] = pins
    return directions


# Taps, end caps, fill and decap have no logic and no simulation model
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(R|L|SL|SRAM)$")


def base_cell(name):
    """Kit cell name with the flavour suffix reduced to RVT, which is the only flavour with models."""
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "_ASAP7_75t_R", name)


class FlatDesign:
    """A design flattened through user modules: leaf cells with pins on global net numbers."""

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions
        self.parent = []
        self.names = []
        self.cells = []
        self.paths = []
        self.ports = {}
        top_module = modules[top]
        local = {}
        for port in top_module.ports:
            for bit in top_module.bits(port):
                local[bit] = self.new_net(bit)
                self.ports[bit] = (top_module.directions[port], local[bit])
        self.flatten(top_module, [], local)
        self.finish()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def net(self, local, prefix, bit):
        if bit not in local:
            local[bit] = self.new_net(bit if bit.startswith("1'b") else prefix + bit)
        return local[bit]

    def flatten(self, module, path, local):
        prefix = "".join(name + "." for name in path)
        for target, source in module.assigns:
            self.join(self.net(local, prefix, target), self.net(local, prefix, source))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_local = {}
                for pin, bits in pins.items():
                    child_bits = child.bits(pin)
                    if bits and len(bits) != len(child_bits):
                        raise ValueError(f"{prefix}{name}.{pin}: {len(bits)} bits for {len(child_bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        child_local[child_bit] = self.net(local, prefix, bit)
                self.flatten(child, path + [name], child_local)
                continue
            if PHYSICAL_CELL.match(cell):
                continue
            model = self.directions.get(base_cell(cell)) or self.directions.get(cell)
            if model is None:
                raise ValueError(f"no model for cell {cell} ({prefix}{name})")
            connections = {}
            for pin, bits in pins.items():
                if pin not in model:
                    raise ValueError(f"cell {cell} has no pin {pin} ({prefix}{name})")
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    connections[key] = self.net(local, prefix, bit)
            self.cells.append((cell, prefix + name, connections))
            self.paths.append(path + [name])

    def finish(self):
        for index, (cell, name, connections) in enumerate(self.cells):
            for pin in connections:
                connections[pin] = self.find(connections[pin])
        self.ports = {bit: (kind, self.find(net)) for bit, (kind, net) in self.ports.items()}
        self.drivers = {}
        self.loads = {}
        for index, (cell, name, connections) in enumerate(self.cells):
            model = self.directions.get(base_cell(cell)) or self.directions[cell]
            for pin, net in connections.items():
                kind = model[pin.split("[")[0]]
                if kind == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def net_name(self, net):
        return self.names[net]

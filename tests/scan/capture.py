# Expected capture of every chain flop, from the kit's cell functions and the state that the shift left
import gzip
import itertools
import re

import netlist

CAPTURE_FLOP = re.compile(r"^SDFH\w*_ASAP7")


def compile_function(text):
    """A Liberty function as (input pins, Python function of 0/1 values)."""
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0
    pins = []

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    # Precedence from low to high: OR, AND (also by juxtaposition), XOR, negation
    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return "(" + " | ".join(terms) + ")"

    def both():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return "(" + " & ".join(factors) + ")"

    def exclusive():
        factors = [negation()]
        while peek() == "^":
            take()
            factors.append(negation())
        return "(" + " ^ ".join(factors) + ")"

    def negation():
        if peek() == "!":
            take()
            return f"(1 ^ {negation()})"
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token
        else:
            if token not in pins:
                pins.append(token)
            value = f"v{pins.index(token)}"
        while peek() == "'":
            take()
            value = f"(1 ^ {value})"
        return value

    body = either()
    if position != len(items):
        raise ValueError(f"cannot read function {text!r}")
    arguments = ", ".join(f"v{index}" for index in range(len(pins)))
    return pins, eval(f"lambda {arguments}: {body}")


def liberty_functions(paths):
    """Output pin functions of the combinational cells: {cell: {pin: (inputs, function)}}."""
    functions = {}
    cell_start = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)')
    pin_start = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(cell_start.finditer(text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(pin_start.finditer(body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output" and function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = compile_function(function.group(1))
    return functions


def evaluate(function, values):
    """Three-valued evaluation (None for unknown): known only if every value of the unknowns agrees."""
    unknown = [index for index, value in enumerate(values) if value is None]
    if not unknown:
        return function(*values)
    results = set()
    trial = list(values)
    for combination in itertools.product((0, 1), repeat=len(unknown)):
        for index, value in zip(unknown, combination):
            trial[index] = value
        results.add(function(*trial))
        if len(results) > 1:
            return None
    return results.pop()


class Capture:
    """Values in the capture cycle: chain flops hold the shifted state, inputs their tied values.

    Every other source (plain flops, lockup latches, the SRAM macro, undriven nets) is unknown, so
    flops that depend on them are left unpredicted rather than guessed.
    """

    def __init__(self, design, tracer, functions, inputs, clocks):
        self.design = design
        self.tracer = tracer
        self.functions = functions
        self.clocks = clocks
        self.state = {}
        self.values = {}
        self.known_nets = {}
        for bit, (direction, net) in design.ports.items():
            if direction == "input" and bit in inputs:
                self.known_nets[net] = inputs[bit]
        for index, name in enumerate(design.names):
            if name in ("1'b0", "1'b1"):
                self.known_nets[design.find(index)] = int(name[-1])
        missing = {netlist.base_cell(cell) for index, (cell, name, pins) in enumerate(design.cells)
                   if tracer.kind[index] in ("buffer", "inverter", "logic")
                   and netlist.base_cell(cell) not in functions and not cell.startswith("fakeram")}
        if missing:
            raise ValueError(f"no Liberty function for {', '.join(sorted(missing))}")

    def source(self, net):
        """Value of a net that needs no other net, or the cell that drives it."""
        if net in self.known_nets:
            return self.known_nets[net], None
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, None
        index, pin = drivers[0]
        kind = self.tracer.kind[index]
        if kind == "scan":
            state = self.state.get(index)
            if state is None or pin != "QN":
                return None, None
            return 1 - state, None
        if kind in ("buffer", "inverter", "logic"):
            cell = netlist.base_cell(self.design.cells[index][0])
            if cell in self.functions and pin in self.functions[cell]:
                return None, (index, pin)
        return None, None

    def value(self, net):
        if net is None:
            return None
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            value, driver = self.source(current)
            if driver is None:
                self.values[current] = value
                pending.pop()
                continue
            index, pin = driver
            inputs, function = self.functions[netlist.base_cell(self.design.cells[index][0])][pin]
            nets = [self.tracer.pin_net(index, name) for name in inputs]
            waiting = [item for item in nets if item is not None and item not in self.values]
            if waiting:
                if len(pending) > len(self.design.cells):
                    raise RuntimeError("combinational loop")
                pending += waiting
                continue
            self.values[current] = evaluate(function, [self.values.get(item) for item in nets])
            pending.pop()
        return self.values[net]

    def clock_enable(self, flop):
        """1 if the capture edge reaches the flop, 0 if a clock gate holds it, None if unknown."""
        net = self.tracer.pin_net(flop, "CLK")
        enable = 1
        inversions = 0
        for _ in range(10000):
            ports = [bit for bit in self.tracer.port_of_net.get(net, [])
                     if self.design.ports[bit][0] == "input"]
            if ports:
                if ports[0] not in self.clocks or inversions % 2:
                    return None
                return enable
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            index, pin = drivers[0]
            kind = self.tracer.kind[index]
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.tracer.pin_net(index, "A")
            elif kind == "gate":
                # The gate's latch is open in the low phase before the edge, with scan_en already low
                gate = evaluate(lambda functional, test: functional | test,
                                [self.value(self.tracer.pin_net(index, "ENA")),
                                 self.value(self.tracer.pin_net(index, "SE"))])
                enable = 0 if gate == 0 or enable == 0 else (None if gate is None or enable is None else 1)
                net = self.tracer.pin_net(index, "CLK")
            else:
                return None
        return None

    def predict(self, state):
        """Captured state of every flop in state ({flop: value before the edge}), None where unknown."""
        self.state = state
        self.values = {}
        predicted = {}
        for flop, old in state.items():
            if not CAPTURE_FLOP.match(self.design.cells[flop][0]):
                predicted[flop] = None
                continue
            if self.value(self.tracer.pin_net(flop, "SE")) != 0:
                predicted[flop] = None
                continue
            data = self.value(self.tracer.pin_net(flop, "D"))
            enable = self.clock_enable(flop)
            if enable == 0:
                predicted[flop] = old
            elif enable == 1:
                predicted[flop] = data
            else:
                predicted[flop] = old if data == old else None
        return predicted

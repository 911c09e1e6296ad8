# ============================================================================
# netlist.py
# Liberty and gate-level netlist reader for the checks
# ============================================================================

import re
from pathlib import Path

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\([^()]*\)\s*;'
    r'|(?P<attr>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;',
    re.S)

# Pins that only the scan shift uses
SCAN_PINS = {"SCD", "SCE"}


class Cell:
    """Pins and kind of one library cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clocks = set()
        self.kind = "comb"
        self.next_state = ""
        self.latch_data = ""

    @property
    def data_pins(self):
        """Inputs that a flop or latch takes as functional data."""
        if self.kind == "flop":
            used = set(re.findall(r"[A-Za-z_]\w*", self.next_state))
            return sorted((used & self.inputs) - SCAN_PINS)
        if self.kind == "latch":
            return sorted(set(re.findall(r"[A-Za-z_]\w*", self.latch_data)) & self.inputs)
        if self.kind == "macro":
            return sorted(self.inputs - self.clocks)
        return []

    @property
    def is_follower(self):
        """A buffer or an inverter: one input, one output."""
        if self.kind != "comb" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        (function,) = self.outputs.values()
        return function.replace("(", "").replace(")", "").replace(" ", "") in ("A", "!A")

    @property
    def is_inverter(self):
        (function,) = self.outputs.values()
        return self.is_follower and "!" in function


def _bus_bits(name):
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, left, right = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if left >= right else 1
    return [f"{base}[{i}]" for i in range(left, right + step, step)]


def read_liberty(paths, cells=None):
    """Cells of the Liberty files by name. A later file does not replace a cell."""
    cells = {} if cells is None else cells
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        bus_direction = None
        functions = {}
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                name = match.group("args").strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name) if name not in cells else None
                    functions = {}
                elif cell is None:
                    continue
                elif kind == "bus" and len(stack) == 3:
                    pin = ("bus", name)
                    bus_direction = None
                elif kind == "pin" and len(stack) in (3, 4):
                    pin = ("pin", name)
                    if len(stack) == 4 and bus_direction:
                        _add_pin(cell, name, bus_direction, "")
                elif kind == "ff" and len(stack) == 3:
                    cell.kind = "flop"
                elif kind == "latch" and len(stack) == 3:
                    cell.kind = "latch"
                elif kind == "statetable" and len(stack) == 3 and cell.kind == "comb":
                    cell.kind = "latch"
            elif match.group("close"):
                if not stack:
                    continue
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1 and cell is not None:
                    for output, function in functions.items():
                        if output in cell.outputs:
                            cell.outputs[output] = function
                    if cell.kind == "comb" and cell.outputs and not any(cell.outputs.values()):
                        cell.kind = "macro"
                    cells[cell.name] = cell
                    cell = None
                elif kind in ("pin", "bus"):
                    pin = None if len(stack) <= 2 else pin
            elif match.group("attr") and cell is not None:
                attr = match.group("attr")
                value = match.group("value").strip().strip('"')
                if attr == "clock_gating_integrated_cell":
                    cell.kind = "gate"
                elif attr == "next_state":
                    cell.next_state = value
                elif attr == "data_in":
                    cell.latch_data = value
                elif pin is None:
                    continue
                elif attr == "direction" and pin[0] == "bus":
                    bus_direction = value
                elif attr == "direction":
                    _add_pin(cell, pin[1], value, "")
                elif attr == "function" and pin[0] == "pin":
                    functions[pin[1]] = value
                elif attr == "clock" and value == "true":
                    cell.clocks.add(pin[1])
    return cells


def _add_pin(cell, name, direction, function):
    for bit in _bus_bits(name):
        if direction == "input":
            cell.inputs.add(bit)
        elif direction == "output":
            cell.outputs[bit] = function


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)",
    re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return self.widths.get(name, [name])


def _tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        elif symbol is not None:
            yield ("sym", symbol)


def _constant_bits(text):
    size, _, value = text.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    bits = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        binary = bin(int(digits))[2:]
    else:
        binary = "".join(format(int(d, 16), f"0{bits[base]}b") if d not in "xXzZ" else "x" * bits[base]
                         for d in digits)
    width = int(size) if size else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in binary]


class _Parser:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ValueError(f"netlist: expected '{value}', found '{token[1]}' at token {self.at}")
        self.at += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        left = int(self.take()[1])
        self.take(":")
        right = int(self.take()[1])
        self.take("]")
        return left, right

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if value == ")":
            return []
        self.take()
        if kind == "const":
            return _constant_bits(value)
        if kind == "num":
            return _constant_bits(f"32'd{value}")
        if self.peek()[1] == "[":
            self.take("[")
            left = int(self.take()[1])
            right = left
            if self.peek()[1] == ":":
                self.take(":")
                right = int(self.take()[1])
            self.take("]")
            step = -1 if left >= right else 1
            return [f"{value}[{i}]" for i in range(left, right + step, step)]
        return list(module.widths.get(value, [value]))


def read_verilog(paths, modules=None):
    """Modules of structural Verilog files by name."""
    modules = {} if modules is None else modules
    for path in paths:
        parser = _Parser(Path(path).read_text())
        while parser.peek()[0] != "eof":
            if parser.take()[1] != "module":
                continue
            module = Module(parser.take()[1])
            if parser.peek()[1] == "(":
                parser.take("(")
                while parser.peek()[1] != ")":
                    token = parser.take()
                    if token[0] == "id":
                        module.ports.append(token[1])
                parser.take(")")
            parser.take(";")
            _read_body(parser, module)
            modules[module.name] = module
    return modules


def _read_body(parser, module):
    while True:
        kind, word = parser.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            span = parser.range()
            while True:
                name = parser.take()[1]
                if span:
                    step = -1 if span[0] >= span[1] else 1
                    module.widths[name] = [f"{name}[{i}]" for i in range(span[0], span[1] + step, step)]
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if parser.take()[1] == ";":
                    break
        elif word == "assign":
            left = parser.expression(module)
            parser.take("=")
            right = parser.expression(module)
            parser.take(";")
            module.assigns.extend(zip(left, right))
        elif kind == "id":
            cell = word
            if parser.peek()[1] == "#":
                depth = 0
                while True:
                    value = parser.take()[1]
                    depth += value == "("
                    depth -= value == ")"
                    if value == ")" and depth == 0:
                        break
            name = parser.take()[1]
            parser.take("(")
            connections = {}
            while parser.peek()[1] != ")":
                if parser.peek()[1] == ",":
                    parser.take(",")
                    continue
                parser.take(".")
                pin = parser.take()[1]
                parser.take("(")
                connections[pin] = parser.expression(module)
                parser.take(")")
            parser.take(")")
            parser.take(";")
            module.instances.append((cell, name, connections))


# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def _rank(net):
    return (0 if net.startswith("1'b") else 1, net.count("/"))


class Design:
    """The top linked flat, with each net's driver and loads."""

    def __init__(self, modules, library, top):
        self.library = library
        self.parent = {}
        self.instances = {}
        self.ports = {}
        found = modules[top]
        for port in found.ports:
            self.ports[port] = (found.directions.get(port, "input"), found.port_bits(port))
        self._expand(modules, found, "")
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                net = instance.pins[pin] = self.find(net)
                if pin in instance.cell.outputs:
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif pin in instance.cell.inputs:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, (direction, bits) in self.ports.items():
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and the upper level's nets keep their names
        if _rank(first) < _rank(second):
            first, second = second, first
        self.parent[first] = second

    def _expand(self, modules, module, prefix):
        def local(net):
            return net if net.startswith("1'b") else prefix + net

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell_name, name, connections in module.instances:
            path = prefix + name
            if cell_name in modules:
                child = modules[cell_name]
                for port, bits in connections.items():
                    inner = child.port_bits(port)
                    for outer, bit in zip(bits, inner[len(inner) - len(bits):]):
                        self.join(path + "/" + bit, local(outer))
                self._expand(modules, child, path + "/")
                continue
            cell = self.library.get(cell_name)
            if cell is None:
                if any(connections.values()):
                    raise ValueError(f"netlist: no library cell or module {cell_name} for {path}")
                continue
            instance = Instance(path, cell)
            for pin, bits in connections.items():
                if len(bits) == 1 and pin in cell.inputs | set(cell.outputs):
                    instance.pins[pin] = local(bits[0])
                    continue
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = local(bit)
            self.instances[path] = instance

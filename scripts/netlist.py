"""Structural Verilog and Liberty pin data for the project's checks.

Every statement must be understood; anything else raises NetlistError with
its file and line, so that a check built on this never passes on a part it
did not read.
"""

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.X)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """The bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, connections, line):
        self.master = master
        self.name = name
        self.connections = connections
        self.line = line


def _lines_of(text):
    starts = [0]
    for match in re.finditer("\n", text):
        starts.append(match.end())
    return starts


class _Tokens:
    def __init__(self, path, text):
        self.path = path
        clean = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
        self.items = []
        newlines = _lines_of(clean)
        line = 1
        for match in TOKEN.finditer(clean):
            kind = match.lastgroup
            if kind == "space":
                continue
            while line < len(newlines) and newlines[line] <= match.start():
                line += 1
            value = match.group(0)
            if kind == "other":
                raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.items.append((kind, value, line))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}: ends inside a statement")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value, line

    def name(self):
        kind, value, line = self.take()
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value


def _number(value, path, line):
    if "'" not in value:
        return int(value)
    raise NetlistError(f"{path}:{line}: sized constant {value} where a number is needed")


def _constant_bits(value, path, line):
    """A sized or plain constant as a list of '0'/'1' bit names, MSB first."""
    if "'" not in value:
        width, digits, base = 32, value, 10
    else:
        size, rest = value.split("'", 1)
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["const:x"] * width
    number = int(digits, base)
    return [f"const:{(number >> i) & 1}" for i in range(width - 1, -1, -1)]


def _range(tokens):
    tokens.take("[")
    _, msb, line = tokens.take()
    tokens.take(":")
    _, lsb, _ = tokens.take()
    tokens.take("]")
    return _number(msb, tokens.path, line), _number(lsb, tokens.path, line)


def _expression(tokens, module):
    """Bits of a connection or assign operand, MSB first."""
    kind, value, line = tokens.peek()
    if value == "{":
        tokens.take()
        bits = []
        while True:
            kind, value, line = tokens.peek()
            if value == "}":
                tokens.take()
                return bits
            if value == ",":
                tokens.take()
                continue
            if kind == "number" and tokens.peek(1)[1] == "{":
                count = _number(value, tokens.path, line)
                tokens.take()
                inner = _expression(tokens, module)
                bits += inner * count
                continue
            bits += _expression(tokens, module)
    if kind == "number":
        tokens.take()
        return _constant_bits(value, tokens.path, line)
    if kind != "name":
        raise NetlistError(f"{tokens.path}:{line}: unexpected {value!r} in an expression")
    tokens.take()
    if tokens.peek()[1] == "[":
        tokens.take("[")
        _, first, line = tokens.take()
        first = _number(first, tokens.path, line)
        if tokens.peek()[1] == ":":
            tokens.take(":")
            _, second, _ = tokens.take()
            second = _number(second, tokens.path, line)
            tokens.take("]")
            step = -1 if first >= second else 1
            return [f"{value}[{i}]" for i in range(first, second + step, step)]
        tokens.take("]")
        return [f"{value}[{first}]"]
    return module.bits(value)


def _module(tokens, path):
    _, _, line = tokens.take("module")
    module = Module(tokens.name(), path, line)
    if tokens.peek()[1] == "(":
        tokens.take("(")
        while tokens.peek()[1] != ")":
            kind, value, line = tokens.take()
            if value == ",":
                continue
            if kind != "name":
                raise NetlistError(f"{path}:{line}: unexpected {value!r} in the port list of {module.name}")
            module.ports.append(value)
        tokens.take(")")
    tokens.take(";")

    while True:
        kind, value, line = tokens.peek()
        if value == "endmodule":
            tokens.take()
            return module
        if kind == "end":
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
        if value in DECLARATIONS:
            tokens.take()
            direction = value
            span = None
            while True:
                kind, value, line = tokens.peek()
                if value == "[":
                    span = _range(tokens)
                elif value in ("signed", "wire", "reg"):
                    tokens.take()
                elif kind == "name":
                    tokens.take()
                    if span is not None:
                        module.ranges[value] = span
                    if direction in ("input", "output", "inout"):
                        module.directions[value] = direction
                    if direction in ("supply0", "supply1"):
                        module.assigns.append(([value], [f"const:{direction[-1]}"], line))
                elif value == ",":
                    tokens.take()
                elif value == ";":
                    tokens.take()
                    break
                else:
                    raise NetlistError(f"{path}:{line}: unexpected {value!r} in a declaration")
            continue
        if value == "assign":
            tokens.take()
            while True:
                left = _expression(tokens, module)
                tokens.take("=")
                right = _expression(tokens, module)
                if len(left) != len(right):
                    if len(right) > len(left):
                        right = right[len(right) - len(left):]
                    else:
                        right = ["const:0"] * (len(left) - len(right)) + right
                module.assigns.append((left, right, line))
                if tokens.peek()[1] == ",":
                    tokens.take()
                    continue
                tokens.take(";")
                break
            continue
        if kind == "name":
            master = tokens.name()
            if tokens.peek()[1] == "#":
                raise NetlistError(f"{path}:{line}: parameterized instance of {master} is not read")
            name = tokens.name()
            tokens.take("(")
            connections = {}
            while tokens.peek()[1] != ")":
                if tokens.peek()[1] == ",":
                    tokens.take()
                    continue
                tokens.take(".")
                pin = tokens.name()
                tokens.take("(")
                connections[pin] = [] if tokens.peek()[1] == ")" else _expression(tokens, module)
                tokens.take(")")
            tokens.take(")")
            tokens.take(";")
            module.instances.append(Instance(master, name, connections, line))
            continue
        raise NetlistError(f"{path}:{line}: statement starting with {value!r} is not read")


def read_verilog(paths):
    """{module name: Module} from structural Verilog files."""
    modules = {}
    for path in paths:
        text = open(path, errors="replace").read()
        tokens = _Tokens(str(path), text)
        while tokens.peek()[0] != "end":
            kind, value, line = tokens.peek()
            if value != "module":
                raise NetlistError(f"{path}:{line}: {value!r} outside a module")
            module = _module(tokens, str(path))
            if module.name in modules:
                raise NetlistError(f"{path}:{module.line}: module {module.name} defined twice")
            modules[module.name] = module
    return modules


class Cell:
    """Pin directions of a Liberty cell and whether it stores state."""

    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    """{cell name: Cell} from Liberty files, plain or gzipped."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        # tables carry neither braces nor attributes, and are most of the text
        text = "\n".join(line for line in text.splitlines() if "{" in line or "}" in line or ":" in line)
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for match in re.finditer(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*\"?([^;\"\n{}]*)\"?\s*;?", text):
            group, argument, key, value = match.groups()
            token = match.group(0)
            if group:
                depth += 1
                if group == "cell":
                    cell = Cell(argument.strip())
                    cells[cell.name] = cell
                    cell_depth = depth
                elif group in ("pin", "bus", "bundle") and cell is not None and depth == cell_depth + 1:
                    pin = argument.strip()
                    pin_depth = depth
                elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory") and cell is not None:
                    cell.sequential = True
            elif token == "{":
                depth += 1
            elif token == "}":
                if depth == pin_depth:
                    pin = None
                    pin_depth = -1
                if depth == cell_depth:
                    cell = None
                    cell_depth = -1
                depth -= 1
            elif key and cell is not None:
                value = value.strip()
                if key == "clock_gating_integrated_cell":
                    cell.sequential = True
                    cell.clock_gate = True
                elif pin is not None and key == "direction":
                    (cell.inputs if value == "input" else cell.outputs).add(pin)
                    if value == "inout":
                        cell.inputs.add(pin)
                elif pin is not None and key == "clock" and value == "true":
                    cell.clocks.add(pin)
        if depth != 0:
            raise NetlistError(f"{path}: unbalanced braces")
    for cell in cells.values():
        if cell.clocks:
            cell.sequential = True
    return cells

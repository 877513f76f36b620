"""Strict readers of structural Verilog netlists and DEF components: anything unread is an error."""

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)
    widths: dict = field(default_factory=dict)


# cell classes of the scan and buffer trees
SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def tokens(text, path):
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:], line
        elif kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Statements:
    def __init__(self, path):
        with open_text(path) as handle:
            self.items = list(tokens(handle.read(), path))
        self.index = 0
        self.path = path

    def done(self):
        return self.index >= len(self.items)

    def peek(self, offset=0):
        if self.index + offset >= len(self.items):
            return None, None, self.items[-1][2] if self.items else 0
        return self.items[self.index + offset]

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: ends inside a statement")
        if (kind and item[0] != kind) or (value and item[1] != value):
            want = value or kind
            raise NetlistError(f"{self.path}:{item[2]}: expected {want}, found {item[1]!r}")
        self.index += 1
        return item

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False


def read_range(statements):
    if not statements.accept("["):
        return None
    msb = int(statements.take("number")[1])
    statements.take("symbol", ":")
    lsb = int(statements.take("number")[1])
    statements.take("symbol", "]")
    return msb, lsb


def read_reference(statements):
    """One net, a bit of a bus, a constant or a concatenation, as a list of bit names."""
    kind, value, line = statements.peek()
    if kind == "number":
        statements.take()
        return [f"const:{value}"]
    if value == "{" and kind == "symbol":
        statements.take()
        bits = []
        while True:
            bits.extend(read_reference(statements))
            if statements.accept("}"):
                return bits
            statements.take("symbol", ",")
    if kind != "name":
        raise NetlistError(f"{statements.path}:{line}: expected a net, found {value!r}")
    statements.take()
    if statements.accept("["):
        first = int(statements.take("number")[1])
        if statements.accept(":"):
            last = int(statements.take("number")[1])
            statements.take("symbol", "]")
            step = -1 if first >= last else 1
            return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
        statements.take("symbol", "]")
        return [f"{value}[{first}]"]
    return [value]


def read_module(statements):
    statements.take("name", "module")
    module = Module(statements.take("name")[1])
    if statements.accept("("):
        if not statements.accept(")"):
            while True:
                module.ports.append(statements.take("name")[1])
                if statements.accept(")"):
                    break
                statements.take("symbol", ",")
    statements.take("symbol", ";")

    while True:
        kind, value, line = statements.peek()
        if kind is None:
            raise NetlistError(f"{statements.path}: module {module.name} has no endmodule")
        if kind == "name" and value == "endmodule":
            statements.take()
            break

        if kind == "name" and value in ("input", "output", "inout", "wire"):
            statements.take()
            bits = read_range(statements)
            while True:
                name = statements.take("name")[1]
                if value != "wire":
                    module.directions[name] = value
                    module.widths[name] = bits
                if statements.accept(";"):
                    break
                statements.take("symbol", ",")
            continue

        if kind == "name" and value == "assign":
            statements.take()
            left = read_reference(statements)
            statements.take("symbol", "=")
            right = read_reference(statements)
            statements.take("symbol", ";")
            if len(left) != len(right):
                raise NetlistError(f"{statements.path}:{line}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
            continue

        if kind == "name":
            master = statements.take()[1]
            if statements.accept("#"):
                raise NetlistError(f"{statements.path}:{line}: parameters on cell {master} are not read")
            name = statements.take("name")[1]
            pins = {}
            statements.take("symbol", "(")
            if not statements.accept(")"):
                while True:
                    statements.take("symbol", ".")
                    pin = statements.take("name")[1]
                    statements.take("symbol", "(")
                    pins[pin] = [] if statements.accept(")") else read_reference(statements)
                    if pins[pin]:
                        statements.take("symbol", ")")
                    if statements.accept(")"):
                        break
                    statements.take("symbol", ",")
            statements.take("symbol", ";")
            module.instances.append(Instance(master, name, pins))
            continue

        raise NetlistError(f"{statements.path}:{line}: cannot read a statement that starts with {value!r}")

    return module


def read_verilog(path):
    """All modules of a structural netlist, by name."""
    statements = Statements(path)
    modules = {}
    while not statements.done():
        module = read_module(statements)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name}")
        return modules[name]
    instantiated = {instance.master for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in instantiated]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules: {', '.join(module.name for module in tops)}")
    return tops[0]


def read_def_components(path):
    """(name, master) of every component of a DEF, checked against the declared count."""
    components = []
    declared = None
    inside = False
    statement = ""
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise NetlistError(f"{path}:{number}: cannot read component {' '.join(words)[:60]!r}")
            components.append((words[1].replace("\\", ""), words[2]))
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if inside:
        raise NetlistError(f"{path}: COMPONENTS section has no end")
    if len(components) != declared:
        raise NetlistError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_masters(path):
    """(name, master) of every instance of a netlist or a DEF."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path}: missing")
    suffixes = "".join(path.suffixes[-2:]) if path.suffix == ".gz" else path.suffix
    if suffixes.startswith(".def"):
        return read_def_components(path)
    if suffixes.startswith(".v") or suffixes.startswith(".sv"):
        top = top_module(read_verilog(path))
        return [(instance.name, instance.master) for instance in top.instances]
    raise NetlistError(f"{path}: neither a netlist nor a DEF")

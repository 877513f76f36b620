#!/usr/bin/env python3
"""List every difference between two hand-off views of one kind: LEF abstracts, Liberty timing models or scan chain tables."""

import argparse
import bisect
import difflib
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from pathlib import Path

EQUAL, DIFFERENT, UNREADABLE = 0, 1, 2


class ViewError(Exception):
    pass


class Differences:
    def __init__(self, limit=None):
        self.counts = Counter()
        self.limit = limit

    def report(self, kind, text):
        if self.limit is None or self.total() < self.limit:
            print(f"  {kind} {text}")
        self.counts[kind] += 1

    def unshown(self):
        return 0 if self.limit is None else max(0, self.total() - self.limit)

    def total(self):
        return sum(self.counts.values())

    def summary(self):
        return ", ".join(f"{self.counts[kind]} {kind}" for kind in ("added", "removed", "changed", "moved")
                         if self.counts[kind])


# LEF abstracts

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "TIEOFF", "SCAN"}


@dataclass
class LefPin:
    name: str
    direction: str = "-"
    use: str = "SIGNAL"
    shapes: Counter = field(default_factory=Counter)


@dataclass
class Abstract:
    name: str
    size: tuple = None
    macro_class: str = "-"
    pins: dict = field(default_factory=dict)
    obstructions: Counter = field(default_factory=Counter)


class LefTokens:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                self.tokens.append((word, number))
        self.index = 0

    def next(self, inside):
        if self.index >= len(self.tokens):
            raise ViewError(f"{self.path}: the file ends inside {inside}")
        word, _ = self.tokens[self.index]
        self.index += 1
        return word

    def statement(self, inside):
        words = []
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def fail(self, message):
        line = self.tokens[max(0, self.index - 1)][1] if self.tokens else 0
        raise ViewError(f"{self.path}:{line}: {message}")


def lef_number(tokens, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        tokens.fail(f"{word!r} is not a number")


def lef_shapes(tokens, inside):
    """The layer and rectangle of each shape up to the END of a PORT or OBS."""
    shapes = []
    layer = None
    while True:
        word = tokens.next(inside)
        if word == "END":
            return shapes
        words = tokens.statement(inside)
        if word == "LAYER":
            if not words:
                tokens.fail("LAYER without a name")
            layer = words[0]
        elif word == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4:
                tokens.fail(f"RECT needs four coordinates, has {' '.join(words) or 'none'}")
            if layer is None:
                tokens.fail("RECT before any LAYER")
            x0, y0, x1, y1 = (lef_number(tokens, value) for value in words)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif word in ("POLYGON", "PATH", "VIA"):
            tokens.fail(f"{word} shapes are not compared")
        elif word != "WIDTH":
            tokens.fail(f"unexpected {word} in {inside}")


def read_abstract(path):
    tokens = LefTokens(path)
    macros = []
    ended = False
    while tokens.index < len(tokens.tokens) and not ended:
        word = tokens.next("the library")
        if word == "MACRO":
            macros.append(read_macro(tokens, tokens.next("MACRO")))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while True:
                inner = tokens.next(word)
                if inner == "END":
                    if tokens.next(word) != word:
                        tokens.fail(f"END inside {word} closes something else")
                    break
                tokens.statement(word)
        elif word == "END":
            if tokens.next("the library") != "LIBRARY":
                tokens.fail("END outside of any MACRO")
            ended = True
        else:
            tokens.statement("the library")
    if not ended:
        raise ViewError(f"{path}: no END LIBRARY, the file is cut short")
    if tokens.index < len(tokens.tokens):
        tokens.index += 1
        tokens.fail("text after END LIBRARY")
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, where an abstract has one")
    if macros[0].size is None:
        raise ViewError(f"{path}: macro {macros[0].name} has no SIZE")
    return macros[0]


def read_macro(tokens, name):
    macro = Abstract(name)
    inside = f"MACRO {macro.name}"
    while True:
        word = tokens.next(inside)
        if word == "END":
            if tokens.next(inside) != macro.name:
                tokens.fail(f"END does not close {inside}")
            return macro
        if word == "PIN":
            name = tokens.next(inside)
            if name in macro.pins:
                tokens.fail(f"pin {name} is given twice")
            macro.pins[name] = read_pin(tokens, name)
        elif word == "OBS":
            macro.obstructions.update(lef_shapes(tokens, f"the OBS of {macro.name}"))
        else:
            values = tokens.statement(inside)
            if word == "SIZE":
                if len(values) != 3 or values[1] != "BY":
                    tokens.fail(f"cannot read SIZE {' '.join(values)}")
                macro.size = (lef_number(tokens, values[0]), lef_number(tokens, values[2]))
            elif word == "CLASS":
                macro.macro_class = " ".join(values)


def read_pin(tokens, name):
    pin = LefPin(name)
    inside = f"PIN {name}"
    while True:
        word = tokens.next(inside)
        if word == "END":
            if tokens.next(inside) != name:
                tokens.fail(f"END does not close {inside}")
            return pin
        if word == "PORT":
            pin.shapes.update(lef_shapes(tokens, f"a PORT of {name}"))
            continue
        values = tokens.statement(inside)
        if word == "DIRECTION":
            if not values or values[0] not in DIRECTIONS:
                tokens.fail(f"cannot read DIRECTION {' '.join(values)} of {name}")
            pin.direction = " ".join(values)
        elif word == "USE":
            if len(values) != 1 or values[0] not in USES:
                tokens.fail(f"cannot read USE {' '.join(values)} of {name}")
            pin.use = values[0]


def shape_text(shape):
    layer, rect = shape
    return f"{layer} ({' '.join(f'{value:f}' for value in rect)})"


def shapes_text(shapes):
    listed = sorted(shapes.elements(), key=lambda shape: (shape[0], shape[1]))
    return ", ".join(shape_text(shape) for shape in listed) if listed else "no shapes"


def compare_shapes(found, where, old, new):
    removed = old - new
    added = new - old
    if sum(removed.values()) == 1 and sum(added.values()) == 1:
        found.report("changed", f"{where}: {shapes_text(removed)} -> {shapes_text(added)}")
        return
    for shape in sorted(removed.elements()):
        found.report("removed", f"{where} shape {shape_text(shape)}")
    for shape in sorted(added.elements()):
        found.report("added", f"{where} shape {shape_text(shape)}")


def compare_lef(old_path, new_path, arguments):
    old = read_abstract(old_path)
    new = read_abstract(new_path)
    print(f"compare-views: lef {old_path} ({len(old.pins)} pins, {sum(old.obstructions.values())} obstruction "
          f"rectangles) against {new_path} ({len(new.pins)} pins, {sum(new.obstructions.values())} obstruction "
          f"rectangles)")
    found = Differences(arguments.limit)
    if old.name != new.name:
        found.report("changed", f"macro name: {old.name} -> {new.name}")
    if old.size != new.size:
        found.report("changed", f"size: {old.size[0]:f} x {old.size[1]:f} -> {new.size[0]:f} x {new.size[1]:f} um")
    if old.macro_class != new.macro_class:
        found.report("changed", f"class: {old.macro_class} -> {new.macro_class}")

    # pins
    for name in sorted(old.pins.keys() - new.pins.keys()):
        pin = old.pins[name]
        found.report("removed", f"pin {name} ({pin.direction} {pin.use}, {shapes_text(pin.shapes)})")
    for name in sorted(new.pins.keys() - old.pins.keys()):
        pin = new.pins[name]
        found.report("added", f"pin {name} ({pin.direction} {pin.use}, {shapes_text(pin.shapes)})")
    for name in sorted(old.pins.keys() & new.pins.keys()):
        before, after = old.pins[name], new.pins[name]
        for attribute in ("direction", "use"):
            if getattr(before, attribute) != getattr(after, attribute):
                found.report("changed", f"pin {name} {attribute}: {getattr(before, attribute)} -> {getattr(after, attribute)}")
        compare_shapes(found, f"pin {name}", before.shapes, after.shapes)

    # obstructions, layer by layer
    layers = sorted({layer for layer, _ in old.obstructions} | {layer for layer, _ in new.obstructions})
    for layer in layers:
        before = Counter({shape: count for shape, count in old.obstructions.items() if shape[0] == layer})
        after = Counter({shape: count for shape, count in new.obstructions.items() if shape[0] == layer})
        compare_shapes(found, f"obstruction on {layer}", before, after)

    return found, ""


# Liberty timing models

@dataclass
class Group:
    kind: str
    names: list
    line: int
    simple: dict = field(default_factory=dict)
    complex: list = field(default_factory=list)
    groups: list = field(default_factory=list)

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'(?P<space>(?:\s|\\\n)+)|(?P<string>"(?:[^"\\\n]|\\.)*")|(?P<mark>[{}():;,])'
                           r'|(?P<word>[^\s{}():;,"\\]+)|(?P<bad>.)', re.S)


class LibertyTokens:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        opened = text.find("/*")
        pieces = []
        start = 0
        while opened >= 0:
            closed = text.find("*/", opened + 2)
            if closed < 0:
                raise ViewError(f"{path}:{text.count(chr(10), 0, opened) + 1}: comment is never closed")
            pieces.append(text[start:opened])
            pieces.append("\n" * text.count("\n", opened, closed))
            start = closed + 2
            opened = text.find("/*", start)
        pieces.append(text[start:])
        self.text = "".join(pieces)
        self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        for match in LIBERTY_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "bad":
                self.fail_at(match.start(), f"cannot read {match.group()!r}")
            if kind != "space":
                self.tokens.append((kind, match.group(), match.start()))
        self.index = 0

    def fail_at(self, position, message):
        raise ViewError(f"{self.path}:{self.line(position)}: {message}")

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        self.fail_at(position, message)

    def line(self, position):
        return bisect.bisect_right(self.newlines, position) + 1

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("the file ends inside a group")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, text):
        kind, value, _ = self.next()
        if value != text or kind != "mark":
            self.index -= 1
            self.fail(f"expected {text!r}, found {value!r}")


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def liberty_group(tokens, kind, names, line):
    group = Group(kind, names, line)
    tokens.expect("{")
    while True:
        kind, name, position = tokens.next()
        if (kind, name) == ("mark", "}"):
            return group
        if kind != "word":
            tokens.index -= 1
            tokens.fail(f"expected an attribute or group, found {name!r}")
        _, mark, _ = tokens.next()
        if mark == ":":
            values = []
            while True:
                kind, value, _ = tokens.next()
                if (kind, value) == ("mark", ";"):
                    break
                if kind == "mark":
                    tokens.index -= 1
                    tokens.fail(f"attribute {name} is not closed by ';'")
                values.append(unquote(value))
            if not values:
                tokens.fail(f"attribute {name} has no value")
            if name in group.simple:
                tokens.fail(f"attribute {name} is given twice in {group.kind}")
            group.simple[name] = " ".join(values)
        elif mark == "(":
            tokens.index -= 1
            arguments = liberty_arguments(tokens)
            if tokens.peek() == "{":
                group.groups.append(liberty_group(tokens, name, arguments, tokens.line(position)))
            else:
                tokens.expect(";")
                group.complex.append((name, arguments))
        else:
            tokens.index -= 1
            tokens.fail(f"expected ':' or '(' after {name}, found {mark!r}")


def liberty_arguments(tokens):
    tokens.expect("(")
    arguments = []
    while True:
        kind, value, _ = tokens.next()
        if (kind, value) == ("mark", ")"):
            return arguments
        if (kind, value) == ("mark", ","):
            continue
        if kind == "mark":
            tokens.index -= 1
            tokens.fail(f"unexpected {value!r} in an argument list")
        arguments.append(unquote(value))


TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TIME_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
CAPACITANCE_VARIABLES = {"total_output_net_capacitance", "related_out_total_output_net_capacitance"}
TIME_ATTRIBUTES = {"max_transition", "min_transition", "min_pulse_width_high", "min_pulse_width_low", "min_period"}
ARC_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")


@dataclass
class Table:
    variables: tuple
    indices: tuple
    values: list


@dataclass
class Model:
    library: str
    cell: str
    time_unit: float
    capacitance_unit: float
    header: dict
    cell_attributes: dict
    pins: dict
    arcs: dict


def number(where, text):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ViewError(f"{where}: {text!r} is not a number")


def numbers(tokens, arguments, where):
    return [number(f"{tokens.path}: {where}", value.strip()) for argument in arguments for value in argument.split(",")]


def read_table(tokens, group, templates, where):
    if not group.names:
        raise ViewError(f"{tokens.path}:{group.line}: {where} names no template")
    template = group.names[0]
    if template == "scalar":
        variables, indices = (), {}
    elif template in templates:
        variables, indices = templates[template]
    else:
        raise ViewError(f"{tokens.path}:{group.line}: {where} uses template {template}, which is not defined")
    indices = dict(indices)
    rows = None
    for name, arguments in group.complex:
        if re.fullmatch(r"index_[123]", name):
            indices[name] = numbers(tokens, arguments, f"{where} {name}")
        elif name == "values":
            rows = [numbers(tokens, [argument], f"{where} values") for argument in arguments]
        else:
            raise ViewError(f"{tokens.path}:{group.line}: {where} holds {name}, which is not compared")
    if rows is None:
        raise ViewError(f"{tokens.path}:{group.line}: {where} has no values")
    ordered = tuple(tuple(indices[f"index_{number}"]) for number in range(1, len(variables) + 1)
                    if f"index_{number}" in indices)
    if len(ordered) != len(variables):
        raise ViewError(f"{tokens.path}:{group.line}: {where} has {len(ordered)} indices for {len(variables)} variables")
    if len(variables) > 2:
        raise ViewError(f"{tokens.path}:{group.line}: {where} has three variables, which are not compared")
    if len({len(row) for row in rows}) != 1:
        raise ViewError(f"{tokens.path}:{group.line}: {where} has rows of different lengths")
    shape = (len(ordered[0]), len(ordered[1])) if len(variables) == 2 else (1, len(ordered[0]) if ordered else 1)
    if (len(rows), len(rows[0])) != shape:
        raise ViewError(f"{tokens.path}:{group.line}: {where} holds values for {len(rows)} x {len(rows[0])} entries, "
                        f"its indices for {shape[0]} x {shape[1]}")
    return Table(tuple(variables), ordered, rows)


def read_model(path):
    tokens = LibertyTokens(path)
    kind, name, position = tokens.next()
    if name != "library":
        tokens.index -= 1
        tokens.fail("the file does not begin with a library group")
    library = liberty_group(tokens, "library", liberty_arguments(tokens), tokens.line(position))
    if tokens.index != len(tokens.tokens):
        tokens.fail("text after the library group")
    if len(library.names) != 1:
        raise ViewError(f"{path}: the library group has {len(library.names)} names")

    # units
    match = re.fullmatch(r"([\d.]+)\s*(ps|ns|us)", library.simple.get("time_unit", ""))
    if not match:
        raise ViewError(f"{path}: cannot read time_unit {library.simple.get('time_unit')!r}")
    time_unit = float(match.group(1)) * TIME_UNITS[match.group(2)]
    units = [arguments for name, arguments in library.complex if name == "capacitive_load_unit"]
    if len(units) != 1 or len(units[0]) != 2 or units[0][1].lower() not in CAPACITANCE_UNITS:
        raise ViewError(f"{path}: cannot read capacitive_load_unit")
    capacitance_unit = float(units[0][0]) * CAPACITANCE_UNITS[units[0][1].lower()]

    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.simple[f"variable_{number}"] for number in (1, 2, 3) if f"variable_{number}" in template.simple]
        for variable in variables:
            if variable not in TIME_VARIABLES | CAPACITANCE_VARIABLES:
                raise ViewError(f"{path}:{template.line}: template variable {variable} is not compared")
        indices = {name: numbers(tokens, arguments, f"template {template.names[0]} {name}")
                   for name, arguments in template.complex if re.fullmatch(r"index_[123]", name)}
        templates[template.names[0]] = (variables, indices)

    for group in library.groups:
        if group.kind not in ("lu_table_template", "type", "cell"):
            raise ViewError(f"{path}:{group.line}: {group.kind} group in the library is not compared")
    cells = library.find("cell")
    if len(cells) != 1 or len(cells[0].names) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, where a timing model has one")
    cell = cells[0]
    header = dict(library.simple)
    repeated = Counter(name for name, _ in library.complex)
    for name, arguments in library.complex:
        header[name if repeated[name] == 1 else f"{name} {arguments[0] if arguments else ''}"] = arguments
    for group in library.find("type"):
        header[f"type {', '.join(group.names)}"] = dict(group.simple)

    # pins, also those inside a bus
    pins, arcs = {}, {}
    members = []
    attributes = dict(cell.simple)
    for group in cell.groups:
        if group.kind == "pin":
            members.append(group)
        elif group.kind in ("bus", "bundle"):
            attributes[f"{group.kind} {group.names[0]}"] = dict(group.simple)
            for inner in group.groups:
                if inner.kind != "pin":
                    raise ViewError(f"{path}:{inner.line}: {inner.kind} group inside {group.kind} is not compared")
                members.append(inner)
        elif group.kind == "pg_pin":
            attributes[f"pg_pin {group.names[0]}"] = dict(group.simple)
        else:
            raise ViewError(f"{path}:{group.line}: {group.kind} group in the cell is not compared")
    for group in members:
        for name in group.names:
            if name in pins:
                raise ViewError(f"{path}:{group.line}: pin {name} is given twice")
            values = dict(group.simple)
            for complex_name, arguments in group.complex:
                values[complex_name] = arguments
            pins[name] = values
            seen = Counter()
            for timing in group.groups:
                if timing.kind != "timing":
                    raise ViewError(f"{path}:{timing.line}: {timing.kind} group in pin {name} is not compared")
                others = sorted(set(timing.simple) - set(ARC_ATTRIBUTES)) + [name for name, _ in timing.complex]
                if others:
                    raise ViewError(f"{path}:{timing.line}: {others[0]} in a timing group of pin {name} is not compared")
                key = tuple(timing.simple.get(attribute, "-") for attribute in ARC_ATTRIBUTES)
                seen[key] += 1
                tables = {}
                for table in timing.groups:
                    where = f"pin {name} {table.kind}"
                    if table.kind in tables:
                        raise ViewError(f"{path}:{table.line}: {where} is given twice in one arc")
                    tables[table.kind] = read_table(tokens, table, templates, where)
                arcs[(name, key, seen[key])] = tables
    return Model(library.names[0], cell.names[0], time_unit, capacitance_unit, header, attributes, pins, arcs)


def arc_text(pin, key, occurrence):
    text = f"pin {pin} arc from {key[0]} {key[1]}"
    extras = [f"{attribute} {value}" for attribute, value in zip(ARC_ATTRIBUTES[2:], key[2:]) if value != "-"]
    if occurrence > 1:
        extras.append(f"number {occurrence}")
    return text + (f" ({', '.join(extras)})" if extras else "")


class Largest:
    def __init__(self):
        self.value = 0.0
        self.where = None

    def offer(self, value, where):
        if abs(value) > abs(self.value):
            self.value = value
            self.where = where


def compare_liberty(old_path, new_path, arguments):
    old = read_model(old_path)
    new = read_model(new_path)
    if (old.library, old.cell) != (new.library, new.cell):
        raise ViewError(f"the models are not of one cell, mode and corner: library {old.library} cell {old.cell} "
                        f"against library {new.library} cell {new.cell}")
    for name in ("nom_process", "nom_temperature", "nom_voltage"):
        if old.header.get(name) != new.header.get(name):
            raise ViewError(f"the models are of different corners: {name} {old.header.get(name)} "
                            f"against {new.header.get(name)}")
    print(f"compare-views: liberty {old_path} against {new_path}, cell {old.cell} of {old.library}: "
          f"{len(old.pins)} and {len(new.pins)} pins, {len(old.arcs)} and {len(new.arcs)} arcs")
    found = Differences(arguments.limit)
    tolerance = arguments.tolerance_ps
    share = arguments.capacitance_tolerance
    largest_time = Largest()
    largest_share = Largest()

    def time_differs(where, before, after):
        difference = after * new.time_unit - before * old.time_unit
        largest_time.offer(difference, where)
        if abs(difference) > tolerance:
            found.report("changed", f"{where}: {before * old.time_unit:g} -> {after * new.time_unit:g} ps "
                                    f"({difference:+.4g})")

    def capacitance_differs(where, before, after):
        before, after = before * old.capacitance_unit, after * new.capacitance_unit
        larger = max(abs(before), abs(after))
        fraction = (after - before) / larger if larger else 0.0
        largest_share.offer(fraction, where)
        if abs(fraction) > share:
            found.report("changed", f"{where}: {before:g} -> {after:g} fF ({100 * fraction:+.3g}%)")

    def exact(where, before, after):
        if before != after:
            found.report("changed", f"{where}: {before} -> {after}")

    def attribute(where, name, before, after):
        label = f"{where} {name}"
        if "capacitance" not in name and name not in TIME_ATTRIBUTES:
            exact(label, before, after)
            return
        if isinstance(before, list) != isinstance(after, list) or isinstance(before, list) and len(before) != len(after):
            exact(label, before, after)
            return
        pairs = list(zip(before, after)) if isinstance(before, list) else [(before, after)]
        for position, (before_value, after_value) in enumerate(pairs):
            entry = f"{label}[{position}]" if isinstance(before, list) else label
            before_value = number(f"{old_path}: {entry}", before_value)
            after_value = number(f"{new_path}: {entry}", after_value)
            if "capacitance" in name:
                capacitance_differs(entry, before_value, after_value)
            else:
                time_differs(entry, before_value, after_value)

    def attributes(where, before, after):
        for name in sorted(before.keys() - after.keys()):
            found.report("removed", f"{where} {name} {before[name]}")
        for name in sorted(after.keys() - before.keys()):
            found.report("added", f"{where} {name} {after[name]}")
        for name in sorted(before.keys() & after.keys()):
            if isinstance(before[name], dict) and isinstance(after[name], dict):
                attributes(f"{where} {name}", before[name], after[name])
            else:
                attribute(where, name, before[name], after[name])

    attributes("library", {name: value for name, value in old.header.items() if name != "comment"},
               {name: value for name, value in new.header.items() if name != "comment"})
    attributes("cell", old.cell_attributes, new.cell_attributes)

    # pins
    for name in sorted(old.pins.keys() - new.pins.keys()):
        found.report("removed", f"pin {name} ({old.pins[name].get('direction', '-')})")
    for name in sorted(new.pins.keys() - old.pins.keys()):
        found.report("added", f"pin {name} ({new.pins[name].get('direction', '-')})")
    for name in sorted(old.pins.keys() & new.pins.keys()):
        attributes(f"pin {name}", old.pins[name], new.pins[name])

    # arcs, table by table and entry by entry
    for key in sorted(old.arcs.keys() - new.arcs.keys()):
        found.report("removed", f"{arc_text(*key)} with {', '.join(sorted(old.arcs[key]))}")
    for key in sorted(new.arcs.keys() - old.arcs.keys()):
        found.report("added", f"{arc_text(*key)} with {', '.join(sorted(new.arcs[key]))}")
    entries = 0
    for key in sorted(old.arcs.keys() & new.arcs.keys()):
        arc = arc_text(*key)
        before_tables, after_tables = old.arcs[key], new.arcs[key]
        for table in sorted(before_tables.keys() - after_tables.keys()):
            found.report("removed", f"{arc} {table}")
        for table in sorted(after_tables.keys() - before_tables.keys()):
            found.report("added", f"{arc} {table}")
        for table in sorted(before_tables.keys() & after_tables.keys()):
            before, after = before_tables[table], after_tables[table]
            where = f"{arc} {table}"
            if before.variables != after.variables:
                exact(f"{where} variables", ", ".join(before.variables), ", ".join(after.variables))
                continue
            if [len(index) for index in before.indices] != [len(index) for index in after.indices]:
                exact(f"{where} index sizes", [len(index) for index in before.indices], [len(index) for index in after.indices])
                continue
            for axis, (variable, old_index, new_index) in enumerate(zip(before.variables, before.indices, after.indices), 1):
                for position, (before_value, after_value) in enumerate(zip(old_index, new_index)):
                    entries += 1
                    label = f"{where} index_{axis}[{position}] ({variable})"
                    if variable in TIME_VARIABLES:
                        time_differs(label, before_value, after_value)
                    else:
                        capacitance_differs(label, before_value, after_value)
            for row, (before_row, after_row) in enumerate(zip(before.values, after.values)):
                for column, (before_value, after_value) in enumerate(zip(before_row, after_row)):
                    entries += 1
                    at = ", ".join(f"{variable} {index[position]:g}" for variable, index, position
                                   in zip(after.variables, after.indices, (row, column) if len(after.variables) == 2 else (column,)))
                    time_differs(f"{where} value [{row}][{column}]" + (f" at {at}" if at else ""),
                                 before_value, after_value)

    largest = (f"largest time difference {largest_time.value:+.4g} ps"
               + (f" at {largest_time.where}" if largest_time.where else "")
               + f", largest capacitance difference {100 * largest_share.value:+.3g}%"
               + (f" at {largest_share.where}" if largest_share.where else ""))
    return found, f"over {tolerance:g} ps or {100 * share:g}% of capacitance, {entries} table entries compared; {largest}"


# scan chain tables

SUMMARY_HEADER = re.compile(r"chain\s+scan_in\s+scan_out\s+length\s+domains\s+lockup latch\s+scan_out polarity")
SUMMARY_ROW = re.compile(r"(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+ \d+(?:, then \S+ \d+)*)\s+(-|\S+(?:, \S+)*)"
                         r"\s+(same|inverted)")
SUMMARY_FIELDS = ("scan_in", "scan_out", "length", "domains", "lockup latch", "scan_out polarity")
CHAIN_TITLE = re.compile(r"chain (\d+), from (\S+)")
CHAIN_FLOP = re.compile(r"\s+(\d+) (\S+) (\S+)")
CHAIN_LOCKUP = re.compile(r"\s+lockup (\S+(?:, \S+)*)")


def read_chains(path):
    lines = [(line_number, line.rstrip()) for line_number, line in enumerate(Path(path).read_text().splitlines(), 1)
             if not line.startswith("#")]
    while lines and not lines[0][1]:
        lines.pop(0)
    if not lines or not SUMMARY_HEADER.fullmatch(lines[0][1]):
        raise ViewError(f"{path}: no summary header of a scan chain table")
    summary, orders, lockups = {}, {}, {}
    chain = None
    for line_number, line in lines[1:]:
        if not line:
            chain = None
            continue
        match = SUMMARY_ROW.fullmatch(line)
        if match and not orders:
            if int(match.group(1)) in summary:
                raise ViewError(f"{path}:{line_number}: chain {match.group(1)} is listed twice")
            summary[int(match.group(1))] = dict(zip(SUMMARY_FIELDS, match.groups()[1:]))
            continue
        match = CHAIN_TITLE.fullmatch(line)
        if match:
            chain = int(match.group(1))
            if chain in orders:
                raise ViewError(f"{path}:{line_number}: chain {chain} is traced twice")
            if chain not in summary or summary[chain]["scan_in"] != match.group(2):
                raise ViewError(f"{path}:{line_number}: chain {chain} from {match.group(2)} is not in the summary")
            orders[chain] = []
            lockups[chain] = []
            continue
        match = CHAIN_FLOP.fullmatch(line)
        if match and chain is not None:
            position = int(match.group(1))
            if position != len(orders[chain]) + 1:
                raise ViewError(f"{path}:{line_number}: chain {chain} jumps to position {position} "
                                f"after {len(orders[chain])}")
            orders[chain].append((match.group(2), match.group(3)))
            continue
        match = CHAIN_LOCKUP.fullmatch(line)
        if match and chain is not None:
            lockups[chain].append((len(orders[chain]), match.group(1)))
            continue
        raise ViewError(f"{path}:{line_number}: cannot read {line.strip()[:100]!r}")
    if not summary:
        raise ViewError(f"{path}: no chains in the summary")
    if set(summary) != set(orders):
        raise ViewError(f"{path}: the summary lists chains {sorted(summary)}, the traces chains {sorted(orders)}")
    for chain, fields in summary.items():
        if int(fields["length"]) != len(orders[chain]):
            raise ViewError(f"{path}: chain {chain} has length {fields['length']} in the summary "
                            f"and {len(orders[chain])} flops in its trace")
    return summary, orders, lockups


def compare_scan(old_path, new_path, arguments):
    old_summary, old_orders, old_lockups = read_chains(old_path)
    new_summary, new_orders, new_lockups = read_chains(new_path)
    print(f"compare-views: scan {old_path} ({len(old_summary)} chains, "
          f"{sum(len(order) for order in old_orders.values())} flops) against {new_path} ({len(new_summary)} chains, "
          f"{sum(len(order) for order in new_orders.values())} flops)")
    found = Differences(arguments.limit)
    for chain in sorted(old_summary.keys() - new_summary.keys()):
        found.report("removed", f"chain {chain} ({old_summary[chain]['length']} flops)")
    for chain in sorted(new_summary.keys() - old_summary.keys()):
        found.report("added", f"chain {chain} ({new_summary[chain]['length']} flops)")

    # order within each chain
    removed, added = {}, {}
    for chain in sorted(old_summary.keys() & new_summary.keys()):
        for name in SUMMARY_FIELDS:
            if old_summary[chain][name] != new_summary[chain][name]:
                found.report("changed", f"chain {chain} {name}: {old_summary[chain][name]} -> {new_summary[chain][name]}")
        if old_lockups[chain] != new_lockups[chain]:
            found.report("changed", f"chain {chain} lockup latches: {old_lockups[chain] or 'none'} -> {new_lockups[chain] or 'none'}")
        before, after = old_orders[chain], new_orders[chain]
        matcher = difflib.SequenceMatcher(None, [name for name, _ in before], [name for name, _ in after], autojunk=False)
        for operation, old_start, old_end, new_start, new_end in matcher.get_opcodes():
            if operation == "equal":
                for offset in range(old_end - old_start):
                    if before[old_start + offset][1] != after[new_start + offset][1]:
                        found.report("changed", f"chain {chain} position {old_start + offset + 1} "
                                     f"{before[old_start + offset][0]} clock: {before[old_start + offset][1]} "
                                     f"-> {after[new_start + offset][1]}")
                continue
            for index in range(old_start, old_end):
                removed.setdefault(before[index][0], []).append((chain, index + 1, before[index][1]))
            for index in range(new_start, new_end):
                added.setdefault(after[index][0], []).append((chain, index + 1, after[index][1]))
    for chain in sorted(old_summary.keys() - new_summary.keys()):
        for index, (name, domain) in enumerate(old_orders[chain], 1):
            removed.setdefault(name, []).append((chain, index, domain))
    for chain in sorted(new_summary.keys() - old_summary.keys()):
        for index, (name, domain) in enumerate(new_orders[chain], 1):
            added.setdefault(name, []).append((chain, index, domain))

    # a flop that leaves one place and enters another has moved
    for name in sorted(removed.keys() & added.keys(), key=lambda name: removed[name][0][:2]):
        while removed[name] and added[name]:
            (old_chain, old_position, _), (new_chain, new_position, _) = removed[name].pop(0), added[name].pop(0)
            found.report("moved", f"{name}: chain {old_chain} position {old_position} -> chain {new_chain} "
                                  f"position {new_position}")
    for name, places in sorted(removed.items(), key=lambda item: item[1][0][:2] if item[1] else (0, 0)):
        for chain, position, domain in places:
            found.report("removed", f"chain {chain} position {position} {name} ({domain})")
    for name, places in sorted(added.items(), key=lambda item: item[1][0][:2] if item[1] else (0, 0)):
        for chain, position, domain in places:
            found.report("added", f"chain {chain} position {position} {name} ({domain})")

    return found, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)
    for kind, text in (("lef", "two LEF abstracts"), ("liberty", "two timing models of one cell, mode and corner"),
                       ("scan", "two scan chain tables")):
        command = kinds.add_parser(kind, help=text)
        command.add_argument("old", type=Path)
        command.add_argument("new", type=Path)
        command.add_argument("--limit", type=int, help="most differences to print, all when not given")
        if kind == "liberty":
            command.add_argument("--tolerance-ps", type=float, default=0.0,
                                 help="largest time difference not reported, ps")
            command.add_argument("--capacitance-tolerance", type=float, default=0.0,
                                 help="largest capacitance difference not reported, as a share of the larger figure")
    arguments = parser.parse_args()
    compare = {"lef": compare_lef, "liberty": compare_liberty, "scan": compare_scan}[arguments.kind]
    try:
        found, details = compare(arguments.old, arguments.new, arguments)
    except (ViewError, OSError, UnicodeDecodeError) as error:
        print(f"compare-views: FAIL cannot compare: {error}")
        return UNREADABLE
    total = found.total()
    if found.unshown():
        print(f"  and {found.unshown()} more differences, not printed")
    counts = f" ({found.summary()})" if total else ""
    print(f"compare-views: {total} difference{'' if total == 1 else 's'}{counts}" + (f" {details}" if details else ""))
    print(f"compare-views: {arguments.kind} {'DIFFERENT' if total else 'EQUAL'}")
    return DIFFERENT if total else EQUAL


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold a placed dpm_scorer layout to the floorplan and scan targets of the specification."""

import argparse
import collections
import glob
import os
import re
import sys

from check_netlist import BUFFER, INVERTER, LOCKUP, SCAN_FLOP

Rect = collections.namedtuple("Rect", "x0 y0 x1 y1")
Component = collections.namedtuple("Component", "name master status x y orient")
Pin = collections.namedtuple("Pin", "name net use layer rect")

MACRO = "fakeram_256x128"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# the first stage of a synchronizer, as the chain stitching step names it; the other
# registers of a *_sync unit may end a chain
SYNCHRONIZER = re.compile(r"(^|[./])u_[^./]*sync[^./]*[./]first_stage")

# every macro stands upright with its pins on a vertical edge, facing the core
SLOT_FACING = {"transform1": "left", "filter0": "right", "filter1": "left", "root": "left",
               "transform0": "right", "part1": "right", "part0": "right"}

# the router takes the notch as an obstruction, so notch pins sit up to 0.2 um inside it
NOTCH_INSET_UM = 0.2

UNIT_SLOTS = {
    "transform1": r"u_distance_transform[./]u_pair1[./]",
    "filter0": r"u_filter_memory[./]u_pair0[./]",
    "filter1": r"u_filter_memory[./]u_pair1[./]",
    "root": r"u_feature_buffer[./]u_root_pair[./]",
    "transform0": r"u_distance_transform[./]u_pair0[./]",
    "part1": r"u_feature_buffer[./]u_part_pair1[./]",
    "part0": r"u_feature_buffer[./]u_part_pair0[./]",
}
HORIZONTAL_LAYERS = {"M2", "M4", "M6", "M8"}
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}


class ParseError(Exception):
    pass


# flow settings

def read_settings(path):
    settings = {}
    assignment = re.compile(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?=|:=|\+=|=)\s*(.*)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = assignment.match(text)
            if not match:
                raise ParseError(f"{path}:{number}: cannot read '{text}'")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise ParseError(f"flow setting {name} is missing")
    try:
        return kind(settings[name])
    except ValueError as error:
        raise ParseError(f"flow setting {name}: {error}")


# LEF sizes and macro pin side

def read_lef(paths):
    sizes = {}
    pin_boxes = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    use = None
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "RECT" and pin and use == "SIGNAL":
                    pin_boxes.setdefault(macro, []).append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pin_boxes


def pin_side(boxes, width, height):
    sides = set()
    for x0, y0, x1, y1 in boxes:
        distances = {"left": x0, "right": width - x1, "bottom": y0, "top": height - y1}
        sides.add(min(distances, key=distances.get))
    if len(sides) != 1:
        raise ParseError(f"{MACRO} has signal pins on several sides: {sorted(sides)}")
    return sides.pop()


ROTATED_SIDE = {
    "N": {"left": "left", "right": "right", "bottom": "bottom", "top": "top"},
    "S": {"left": "right", "right": "left", "bottom": "top", "top": "bottom"},
    "W": {"left": "bottom", "right": "top", "bottom": "right", "top": "left"},
    "E": {"left": "top", "right": "bottom", "bottom": "left", "top": "right"},
    "FN": {"left": "right", "right": "left", "bottom": "bottom", "top": "top"},
    "FS": {"left": "left", "right": "right", "bottom": "top", "top": "bottom"},
    "FW": {"left": "bottom", "right": "top", "bottom": "left", "top": "right"},
    "FE": {"left": "top", "right": "bottom", "bottom": "right", "top": "left"},
}


# DEF

def statements(text):
    for raw in text.split(";"):
        statement = raw.strip()
        if statement:
            yield statement


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    if not os.path.isfile(path):
        raise ParseError(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))

    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": {}, "rows": [], "die": None}
    sections = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|REGIONS|GROUPS|"
                          r"PROPERTYDEFINITIONS|NONDEFAULTRULES|FILLS|PINPROPERTIES|STYLES)\b.*?^END \1\s*$",
                          re.S | re.M)
    bodies = {}
    for match in sections.finditer(text):
        bodies[match.group(1)] = match.group(0)
    rest = sections.sub("", text)

    for statement in statements(rest):
        words = statement.split()
        keyword = words[0]
        if keyword == "UNITS":
            design["dbu"] = int(words[3])
        elif keyword == "DIEAREA":
            design["die"] = points(statement)
        elif keyword == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                   int(words[11]), int(words[12])))
        elif keyword in {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                         "TECHNOLOGY", "HISTORY"}:
            continue
        elif keyword == "END" and words[1:] == ["DESIGN"]:
            continue
        else:
            raise ParseError(f"{path}: cannot read statement '{statement[:80]}'")
    if design["die"] is None or "dbu" not in design:
        raise ParseError(f"{path}: no DIEAREA or UNITS")
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in bodies:
            raise ParseError(f"{path}: no {name} section")

    component = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in list(statements(bodies["COMPONENTS"]))[1:-1]:
        match = component.match(statement)
        if not match:
            raise ParseError(f"{path}: cannot read component '{statement[:80]}'")
        name, master, attributes = match.groups()
        found = placement.search(attributes)
        if found:
            status, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
        elif re.search(r"\+\s+(PLACED|FIXED|COVER)\b", attributes):
            raise ParseError(f"{path}: cannot read placement of {name}")
        else:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        design["components"][name] = Component(name, master, status, x, y, orient)

    pin_head = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)")
    pin_layer = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for statement in list(statements(bodies["PINS"]))[1:-1]:
        match = pin_head.match(statement)
        if not match:
            raise ParseError(f"{path}: cannot read pin '{statement[:80]}'")
        name, net = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        use = use.group(1) if use else "SIGNAL"
        if use in {"POWER", "GROUND"}:
            design["pins"][name] = Pin(name, net, use, None, None)
            continue
        layer = pin_layer.search(statement)
        found = placement.search(statement)
        if not layer or not found:
            raise ParseError(f"{path}: pin {name} has no shape or no place")
        layer_name, lx0, ly0, lx1, ly1 = layer.group(1), *(int(value) for value in layer.groups()[1:])
        x, y, orient = int(found.group(2)), int(found.group(3)), found.group(4)
        if orient not in {"N", "S", "FN", "FS"}:
            lx0, ly0, lx1, ly1 = ly0, lx0, ly1, lx1
        rect = Rect(x + min(lx0, lx1), y + min(ly0, ly1), x + max(lx0, lx1), y + max(ly0, ly1))
        design["pins"][name] = Pin(name, net, use, layer_name, rect)

    net_head = re.compile(r"^-\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    routed = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(M\d+)")
    for statement in list(statements(bodies["NETS"]))[1:-1]:
        match = net_head.match(statement)
        if not match:
            raise ParseError(f"{path}: cannot read net '{statement[:80]}'")
        name = match.group(1)
        head = statement.split("+", 1)[0]
        terminals = [(owner, pin) for owner, pin in connection.findall(head)]
        layers = set(routed.findall(statement))
        design["nets"][name] = (terminals, layers)

    for statement in list(statements(bodies["SPECIALNETS"]))[1:-1]:
        match = net_head.match(statement)
        if not match:
            raise ParseError(f"{path}: cannot read special net '{statement[:80]}'")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["special_layers"][match.group(1)] = (use.group(1) if use else "",
                                                    set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement)))
    return design


# geometry

def outline(design):
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch = Rect(xs[1], ys[1], xs[2], ys[2])
    if (xs[2], ys[2]) in die or (xs[1], ys[1]) not in die:
        return None
    return width, height, notch


def overlaps(a, b):
    return a.x0 < b.x1 and b.x0 < a.x1 and a.y0 < b.y1 and b.y0 < a.y1


def inside_l(rect, width, height, notch):
    return rect.x0 >= 0 and rect.y0 >= 0 and rect.x1 <= width and rect.y1 <= height and not overlaps(rect, notch)


def component_rect(component, sizes, dbu):
    width, height = sizes[component.master]
    if component.orient in {"W", "E", "FW", "FE"}:
        width, height = height, width
    return Rect(component.x, component.y, component.x + round(width * dbu), component.y + round(height * dbu))


def grow(rect, dx, dy):
    return Rect(rect.x0 - dx, rect.y0 - dy, rect.x1 + dx, rect.y1 + dy)


def union(a, b):
    return Rect(min(a.x0, b.x0), min(a.y0, b.y0), max(a.x1, b.x1), max(a.y1, b.y1))


# checks

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")


def check_utilization(report, design, sizes, settings):
    shape = outline(design)
    report.check("outline", shape is not None,
                 "L with the upper right quarter removed" if shape else f"die is {design['die']}")
    if shape is None:
        return
    width, height, notch = shape
    dbu = design["dbu"]
    fixed = [round(setting(settings, name, float) * dbu)
             for name in ("DIE_WIDTH_UM", "DIE_HEIGHT_UM", "NOTCH_X_UM", "NOTCH_Y_UM")]
    report.check("hand-off outline", [width, height, notch.x0, notch.y0] == fixed,
                 f"{width / dbu:.3f} x {height / dbu:.3f} um, notch from {notch.x0 / dbu:.3f} {notch.y0 / dbu:.3f} um "
                 f"against {' '.join(f'{value / dbu:.3f}' for value in fixed)}")

    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        if component.master not in sizes:
            raise ParseError(f"no LEF size for {component.master}")
        if PHYSICAL_ONLY.match(component.master):
            continue
        w, h = sizes[component.master]
        if component.master == MACRO:
            macro_area += w * h
        else:
            cell_area += w * h
    l_area = (width * height - (notch.x1 - notch.x0) * (notch.y1 - notch.y0)) / dbu / dbu
    utilization = (cell_area + macro_area) / l_area
    target = setting(settings, "START_UTILIZATION", float)
    report.check("utilization", abs(utilization - target) <= 0.01,
                 f"{100 * utilization:.2f}% of the L ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, "
                 f"{l_area:.0f} um2) against {100 * target:.0f}% +- 1")


def macro_pairs(design):
    macros = [component for component in design["components"].values() if component.master == MACRO]
    pairs = {}
    for slot, pattern in UNIT_SLOTS.items():
        lower = [m for m in macros if re.match(rf"^\\?{pattern}u_lower[./]u_macro$", m.name)]
        upper = [m for m in macros if re.match(rf"^\\?{pattern}u_upper[./]u_macro$", m.name)]
        if len(lower) == 1 and len(upper) == 1:
            pairs[slot] = (lower[0], upper[0])
    return macros, pairs


def check_macros(report, design, sizes, pin_boxes, settings):
    shape = outline(design)
    if shape is None:
        report.check("macro slots", False, "no L outline to place the slots in")
        return []
    width, height, notch = shape
    dbu = design["dbu"]
    margin = round(setting(settings, "CORE_MARGIN_UM", float) * dbu)
    channel = setting(settings, "MACRO_CHANNEL_UM", float) * dbu
    macros, pairs = macro_pairs(design)
    report.check("macro count", len(macros) == 14 and len(pairs) == 7,
                 f"{len(macros)} {MACRO} in {len(pairs)} recognised pairs")
    if MACRO not in sizes or MACRO not in pin_boxes:
        raise ParseError(f"no LEF for {MACRO}")
    side = pin_side(pin_boxes[MACRO], *sizes[MACRO])

    slots = {}
    for slot, (lower, upper) in pairs.items():
        rects = [component_rect(macro, sizes, dbu) for macro in (lower, upper)]
        box = union(*rects)
        edges = {name for name, touches in (("left", box.x0 <= margin), ("right", box.x1 >= width - margin),
                                            ("bottom", box.y0 <= margin), ("top", box.y1 >= height - margin))
                 if touches}
        slots[slot] = (box, edges, rects)

        core = Rect(margin, margin, width - margin, height - margin)
        inside = all(core.x0 <= r.x0 and r.x1 <= core.x1 and core.y0 <= r.y0 and r.y1 <= core.y1
                     and not overlaps(r, notch) for r in rects)
        report.check(f"{slot} in core", inside,
                     f"{box.x0 / dbu:.3f} {box.y0 / dbu:.3f} {box.x1 / dbu:.3f} {box.y1 / dbu:.3f} um "
                     f"inside a core margin of {margin / dbu} um")

        fixed = all(macro.status == "FIXED" for macro in (lower, upper))
        report.check(f"{slot} fixed", fixed, " ".join(f"{m.name} {m.status}" for m in (lower, upper)))

        upright = all(r.y1 - r.y0 > r.x1 - r.x0 for r in rects)
        side_by_side = rects[0].y0 == rects[1].y0 and rects[0].y1 == rects[1].y1
        gap = max(rects[0].x0, rects[1].x0) - min(rects[0].x1, rects[1].x1)
        report.check(f"{slot} pair", upright and side_by_side and abs(gap - channel) <= 0.5 * dbu,
                     f"upright side by side, {gap / dbu:.3f} um apart")

        sides = {ROTATED_SIDE[macro.orient][side] for macro in (lower, upper)}
        facing = SLOT_FACING[slot]
        report.check(f"{slot} orientation", sides == {facing},
                     f"pins to the {'/'.join(sorted(sides))} ({lower.orient}, {upper.orient}), expected {facing}")

    def where(slot):
        return slots[slot] if slot in slots else (None, set(), None)

    def right_of(slot, box):
        other = where(slot)[0]
        return other is not None and box.x0 > other.x1

    expected = {
        "transform1": ({"bottom"}, lambda box: right_of("transform0", box)),
        "filter0": ({"bottom"}, lambda box: right_of("transform1", box) and box.x0 < notch.x0 < box.x1 + (box.x1 - box.x0)),
        "filter1": ({"bottom"}, lambda box: right_of("filter0", box)),
        "root": ({"bottom", "right"}, lambda box: box.y1 <= notch.y0 and right_of("filter1", box)),
        "transform0": ({"left"}, lambda box: where("part1")[0] is not None and box.y1 < where("part1")[0].y0),
        "part1": ({"left", "top"}, lambda box: True),
        "part0": ({"top"}, lambda box: box.x1 <= notch.x0 and right_of("part1", box)),
    }
    for slot, (wanted, rule) in expected.items():
        box, edges, _ = where(slot)
        passed = box is not None and wanted <= edges and rule(box)
        detail = "not found" if box is None else (
            f"{'/'.join(sorted(edges)) or 'no'} edge, {box.x0 / dbu:.3f} {box.y0 / dbu:.3f} "
            f"{box.x1 / dbu:.3f} {box.y1 / dbu:.3f} um")
        report.check(f"{slot} slot", passed, f"{detail}, expected the {'/'.join(sorted(wanted))} edge")
    return [box for box, _, _ in slots.values()]


def check_keepouts(report, design, sizes, settings, slot_boxes):
    shape = outline(design)
    if shape is None:
        return
    width, height, notch = shape
    dbu = design["dbu"]
    halo_x = round(setting(settings, "MACRO_ROWS_HALO_X", float) * dbu)
    halo_y = round(setting(settings, "MACRO_ROWS_HALO_Y", float) * dbu)

    outside = []
    in_halo = []
    unplaced = []
    keepouts = [grow(box, halo_x, halo_y) for box in slot_boxes]
    for component in design["components"].values():
        if component.status == "UNPLACED":
            unplaced.append(component.name)
            continue
        rect = component_rect(component, sizes, dbu)
        if not inside_l(rect, width, height, notch):
            outside.append(component.name)
        if component.master != MACRO and any(overlaps(rect, keepout) for keepout in keepouts):
            in_halo.append(component.name)
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}")
    report.check("notch keep-out", not outside, f"{len(outside)} instances outside the L, such as {outside[:3]}")
    report.check("macro halos", not in_halo,
                 f"{len(in_halo)} cells in a slot or its halo of {halo_x / dbu} x {halo_y / dbu} um, such as {in_halo[:3]}")

    rows_out = 0
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        row = Rect(x, y, x + max(count_x * step_x, 1), y + max(count_y * step_y, 1))
        if not inside_l(row, width, height, notch):
            rows_out += 1
    report.check("rows", design["rows"] and rows_out == 0, f"{len(design['rows'])} rows, {rows_out} outside the L")


def check_pins(report, design, sizes):
    shape = outline(design)
    if shape is None:
        return
    width, height, notch = shape
    dbu = design["dbu"]
    bottom_macros = [component_rect(c, sizes, dbu) for c in design["components"].values()
                     if c.master == MACRO and c.y <= notch.y0 // 4]
    wrong = []
    counts = collections.Counter()
    for pin in design["pins"].values():
        if pin.use in {"POWER", "GROUND"}:
            continue
        rect = pin.rect
        if pin.name.startswith("part_t"):
            edge = "notch vertical"
            passed = (notch.x0 - NOTCH_INSET_UM * dbu <= rect.x1 <= notch.x0 and rect.y0 >= notch.y0 and rect.y1 <= height
                      and pin.layer in HORIZONTAL_LAYERS)
        elif pin.name.startswith("root_t"):
            edge = "notch horizontal"
            passed = (notch.y0 - NOTCH_INSET_UM * dbu <= rect.y1 <= notch.y0 and rect.x0 >= notch.x0 and rect.x1 <= width
                      and pin.layer in VERTICAL_LAYERS)
        else:
            edge = "bottom"
            over_macro = any(m.x0 <= rect.x0 and rect.x1 <= m.x1 for m in bottom_macros)
            passed = rect.y0 == 0 and rect.x0 >= 0 and rect.x1 <= notch.x1 and pin.layer in VERTICAL_LAYERS
            if over_macro and pin.layer not in {"M5", "M7"}:
                passed = False
        counts[edge] += 1
        if not passed:
            wrong.append(f"{pin.name} {pin.layer} {rect.x0 / dbu:.3f} {rect.y0 / dbu:.3f}")
    report.check("pin sides", not wrong and counts["notch vertical"] > 0 and counts["notch horizontal"] > 0,
                 f"{dict(counts)}; misplaced {len(wrong)}, such as {wrong[:3]}")


def check_layers(report, design, settings):
    top = setting(settings, "MAX_ROUTING_LAYER")
    report.check("signal layers", top == "M7", f"MAX_ROUTING_LAYER is {top}")
    high = [name for name, (_, layers) in design["nets"].items() if layers & {"M8", "M9"}]
    pins = [pin.name for pin in design["pins"].values() if pin.use not in {"POWER", "GROUND"} and pin.layer in {"M8", "M9"}]
    report.check("M8 and M9 signal-free", not high and not pins,
                 f"{len(high)} signal nets and {len(pins)} signal pins on M8 or M9")
    supplies = {name: layers for name, (use, layers) in design["special_layers"].items() if use in {"POWER", "GROUND"}}
    mesh = [name for name, layers in supplies.items() if {"M8", "M9"} <= layers]
    others = [name for name, (use, layers) in design["special_layers"].items()
              if use not in {"POWER", "GROUND"} and layers & {"M8", "M9"}]
    report.check("M8 and M9 mesh", len(supplies) >= 2 and len(mesh) == len(supplies) and not others,
                 f"supplies with an M8 and M9 mesh: {sorted(mesh)} of {sorted(supplies)}; other special nets there: {others}")


def check_chains(report, design, settings):
    components = design["components"]
    loads = collections.defaultdict(list)
    driver_net = {}
    port_net = {}
    for net, (terminals, _) in design["nets"].items():
        for owner, pin in terminals:
            loads[net].append((owner, pin))
            if owner == "PIN":
                port_net[pin] = net
            else:
                driver_net.setdefault((owner, pin), net)

    def net_of(owner, pin):
        return driver_net.get((owner, pin))

    def clock_root(net, depth=0):
        for owner, pin in loads.get(net, []):
            if owner == "PIN" and pin in {"core_clk", "fabric_clk"}:
                return pin
        for owner, pin in loads.get(net, []):
            master = components[owner].master if owner in components else ""
            if pin == "GCLK" and master.startswith("ICG"):
                return clock_root(net_of(owner, "CLK"), depth + 1) if depth < 64 else None
            if pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
                return clock_root(net_of(owner, "A"), depth + 1) if depth < 64 else None
        return None

    def next_scan_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = components[owner].master if owner in components else ""
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((owner, "SI"))
                elif LOCKUP.match(master) and pin == "D":
                    found.append((owner, "D"))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    pending.append(net_of(owner, "Y"))
        return found

    flops = {name for name, component in components.items() if SCAN_FLOP.match(component.master)}
    ports = sorted((pin for pin in design["pins"] if pin.startswith("scan_in[")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    expected = setting(settings, "SCAN_CHAINS", int)
    balance = setting(settings, "SCAN_BALANCE", float)
    stitched = any(pin == "SI" and owner in flops for terminals, _ in design["nets"].values() for owner, pin in terminals)
    if not stitched:
        report.check("scan chains", False, "no scan input is connected")
        return

    lengths = []
    members = collections.Counter()
    problems = []
    for port in ports:
        index = int(re.search(r"\d+", port).group())
        net = port_net.get(port)
        length = 0
        lockups = 0
        last = None
        domains = []
        while True:
            found = next_scan_loads(net)
            if len(found) != 1:
                problems.append(f"chain {index} forks or stops after {length} flops ({found[:3]})")
                break
            owner, pin = found[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                break
            if pin == "D":
                lockups += 1
                domains.append("lockup " + str(clock_root(net_of(owner, "CLK"))))
                net = net_of(owner, "Q")
                continue
            domains.append(clock_root(net_of(owner, "CLK")))
            length += 1
            members[owner] += 1
            last = owner
            if members[owner] > 1 or length > len(flops):
                problems.append(f"chain {index} loops at {owner}")
                break
            net = net_of(owner, "QN")
        if last and SYNCHRONIZER.search(last):
            problems.append(f"chain {index} ends on synchronizer flop {last}")
        if lockups > 1:
            problems.append(f"chain {index} has {lockups} lockup latches")
        sequence = [domain for position, domain in enumerate(domains)
                    if position == 0 or domain != domains[position - 1]]
        if None in sequence:
            problems.append(f"chain {index} has a flop whose clock does not trace to a clock port")
        elif sequence not in (["core_clk"], ["fabric_clk"], ["fabric_clk", "lockup fabric_clk", "core_clk"]):
            problems.append(f"chain {index} runs through the domains {' > '.join(sequence)}")
        lengths.append(length)

    mean = sum(lengths) / len(lengths) if lengths else 0
    spread = max(abs(length - mean) for length in lengths) / mean if mean else 1
    unchained = len(flops - set(members))
    report.check("scan chains", len(lengths) == expected and not problems,
                 f"{len(lengths)} chains against {expected}; {'; '.join(problems[:3]) or 'all end on their scan output'}")
    report.check("scan balance", mean > 0 and spread <= balance,
                 f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
                 f"{100 * spread:.2f}% from the mean against {100 * balance:.0f}%")
    report.check("scan coverage", unchained == 0, f"{len(flops)} scan flops, {unchained} in no chain")

    # The tree may gain a few loads in repair, so a net of it may drive up to
    # twice the fanout that the flow builds it with.
    fanout = setting(settings, "SCAN_ENABLE_FANOUT", int)
    pending = [port_net.get("scan_en")]
    widest = 0
    depths = collections.Counter()
    enabled = set()
    inverted = set()
    depth_of = {pending[0]: (0, 0)}
    while pending:
        net = pending.pop()
        depth, inversions = depth_of[net]
        terminals = [terminal for terminal in loads.get(net, []) if terminal[0] != "PIN"]
        widest = max(widest, len(terminals))
        for owner, pin in terminals:
            master = components[owner].master if owner in components else ""
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = net_of(owner, "Y")
                if output not in depth_of:
                    depth_of[output] = (depth + 1, inversions + bool(INVERTER.match(master)))
                    pending.append(output)
            elif pin == "SE" and owner in flops:
                (inverted if inversions % 2 else enabled).add(owner)
                depths[depth] += 1
    report.check("scan enable tree", enabled == flops and not inverted and 0 < widest <= 2 * fanout,
                 f"{len(enabled)} of {len(flops)} scan enables reached through buffers, {len(inverted)} inverted, "
                 f"at most {widest} pins a net against {fanout}, levels {dict(sorted(depths.items()))}")


def lef_paths(platform):
    paths = [os.path.join(platform, "lef", f"{MACRO}.lef")]
    for flavor in ("R", "L", "SL"):
        paths += glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_*.lef"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or len(paths) < 2:
        raise ParseError(f"missing LEF files under {platform}: {missing}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's design configuration")
    parser.add_argument("--floorplan", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--unstitched", action="store_true",
                        help="the chains are not stitched yet; their checks are reported as skipped")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        sizes, pin_boxes = read_lef(lef_paths(args.platform))
        start = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(report, start, sizes, settings)
        slot_boxes = check_macros(report, placed, sizes, pin_boxes, settings)
        check_keepouts(report, placed, sizes, settings, slot_boxes)
        check_pins(report, placed, sizes)
        check_layers(report, placed, settings)
        if args.unstitched:
            report.skip("scan chains", "not stitched yet (--unstitched)")
        else:
            check_chains(report, placed, settings)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 2
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Draw the routed block as a PNG: the outline, the macro pairs, the standard cells by unit and the pins."""

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

from check_netlist import NetlistError, open_text, read_verilog, top_module
from lef_cells import read_lef

PAIR_NAMES = {
    "u_feature_buffer.u_part_pair0": "part feature pair 0",
    "u_feature_buffer.u_part_pair1": "part feature pair 1",
    "u_feature_buffer.u_root_pair": "root feature pair",
    "u_filter_memory.u_pair0": "filter pair 0",
    "u_filter_memory.u_pair1": "filter pair 1",
    "u_distance_transform.u_pair0": "transform pair 0",
    "u_distance_transform.u_pair1": "transform pair 1",
}
PAIR_MEMBER = re.compile(r"[./]u_(lower|upper)[./]u_macro$")

PIN_GROUPS = [
    (re.compile(r"part_"), "part stream"),
    (re.compile(r"root_"), "root stream"),
    (re.compile(r"ahb_"), "AHB-Lite"),
    (re.compile(r"detect_"), "detections"),
    (re.compile(r"(core|fabric)_(clk|rst_n)$"), "clocks, resets"),
    (re.compile(r"scan_|test_mode$"), "scan, test"),
]

# distinct hues for the units, largest unit first
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22,
           0x17becf, 0xf2c300, 0x004d40, 0xff9896, 0x6b3e9a, 0x98df8a, 0x0a2f6b, 0xc49c94,
           0xaec7e8, 0x7f0000]
INSERTED = ("inserted", 0xa0a0a0)
NO_UNIT = ("no unit reached", 0x404040)
SPARE = ("spare cells", 0xff00ff)
SPARE_NAME = re.compile(r"^spare_\d+_")
MACRO_FILL = 0xececec
INK = 0x000000
PIN_COLOUR = 0xd00000
SPARE_MARK = 2.0

ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 4, "FE": 5, "FS": 6, "FW": 7}


class DefError(Exception):
    pass


def statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    current = ""
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(rf"{section}\s+\d+\s*;", text):
                    inside = True
                continue
            if text.startswith(f"END {section}"):
                return
            current += " " + text
            if current.rstrip().endswith(";"):
                yield current.strip()
                current = ""
    if not inside:
        raise DefError(f"{path}: no {section} section")
    raise DefError(f"{path}: {section} section has no end")


def read_header(path):
    units = None
    die = None
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                die = points
            elif text.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA ahead of the components")
    return units, die


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    components = []
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"{path}: cannot read component {statement[:60]!r}")
        match = PLACEMENT.search(statement)
        if not match:
            raise DefError(f"{path}: component {words[1]} is not placed")
        components.append((words[1].replace("\\", ""), words[2], int(match.group(2)), int(match.group(3)),
                           match.group(4)))
    return components


def read_pins(path):
    pins = []
    for statement in statements(path, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"{path}: cannot read pin {statement[:60]!r}")
        if "SPECIAL" in words or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        match = PLACEMENT.search(statement)
        if not match:
            raise DefError(f"{path}: pin {words[1]} is not placed")
        pins.append((words[1].replace("\\", ""), int(match.group(2)), int(match.group(3))))
    return pins


def unit_of(name):
    match = re.match(r"([^./]+)[./]", name)
    return match.group(1) if match else None


def synthesized_units(path, lef):
    """Unit of every cell of the synthesized netlist: its own name's, else that of the registers it feeds."""
    module = top_module(read_verilog(path))
    driver = {}
    inputs = {}
    outputs = {}
    for instance in module.instances:
        cell = lef.get(instance.master)
        if cell is None:
            raise NetlistError(f"{path}: master {instance.master} is missing from the LEF files")
        inputs[instance.name] = []
        outputs[instance.name] = []
        for pin, bits in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise NetlistError(f"{path}: {instance.name} ({instance.master}) has no pin {pin} in its LEF")
            for bit in bits:
                if direction == "OUTPUT":
                    driver[bit] = instance.name
                    outputs[instance.name].append(bit)
                else:
                    inputs[instance.name].append(bit)
    loads = {}
    for name, bits in inputs.items():
        for bit in bits:
            loads.setdefault(bit, []).append(name)

    units = {instance.name: unit_of(instance.name) for instance in module.instances if unit_of(instance.name)}
    pending = deque(units)
    while pending:
        name = pending.popleft()
        for bit in inputs[name]:
            source = driver.get(bit)
            if source and source not in units:
                units[source] = units[name]
                pending.append(source)
    # logic that feeds only ports takes the unit of the cells that feed it
    pending = deque(units)
    while pending:
        name = pending.popleft()
        for bit in outputs[name]:
            for load in loads.get(bit, []):
                if load not in units:
                    units[load] = units[name]
                    pending.append(load)
    return {instance.name: units.get(instance.name) for instance in module.instances}


def footprint(cell, x, y, orientation, micron):
    width = round(cell.width * micron)
    height = round(cell.height * micron)
    if ORIENTATIONS[orientation] % 2:
        width, height = height, width
    return x, y, x + width, y + height


def reflex_corner(points):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        cross = (x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x)
        if cross * area < 0:
            return x, y
    return None


def inside(points, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def free_corner(points):
    """The box of the bounding rectangle that the outline leaves out at its inner corner, or None."""
    corner = reflex_corner(points)
    if corner is None:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    for x_end in (min(xs), max(xs)):
        for y_end in (min(ys), max(ys)):
            box = (min(corner[0], x_end), min(corner[1], y_end), max(corner[0], x_end), max(corner[1], y_end))
            if box[0] < box[2] and box[1] < box[3] and not inside(points, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2):
                return box
    return None


def outward(points, x, y):
    """Outward normal of the outline edge nearest a point."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    best = None
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            distance = abs(x - x0) if min(y0, y1) <= y <= max(y0, y1) else float("inf")
            normal = (1 if (y1 > y0) != (area < 0) else -1, 0)
        else:
            distance = abs(y - y0) if min(x0, x1) <= x <= max(x0, x1) else float("inf")
            normal = (0, 1 if (x1 < x0) != (area < 0) else -1)
        if best is None or distance < best[0]:
            best = (distance, normal)
    return best[1]


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in PIN_GROUPS:
        if pattern.match(base):
            return label
    return base


def draw(args):
    import klayout.db as kdb
    from canvas import Canvas

    lef = read_lef(args.lef)
    micron, die = read_header(args.def_file)
    components = read_components(args.def_file)
    pins = read_pins(args.def_file)
    synthesized = synthesized_units(args.synth, lef)

    canvas = Canvas("picture", micron)

    counts = Counter()
    pairs = {}
    for name, master, x, y, orientation in components:
        cell = lef.get(master)
        if cell is None:
            raise DefError(f"master {master} of {name} is missing from the LEF files")
        if orientation not in ORIENTATIONS:
            raise DefError(f"{name} has the orientation {orientation}")
        box = kdb.Box(*footprint(cell, x, y, orientation, micron))
        if cell.cell_class.startswith("BLOCK"):
            canvas.shapes("macro").insert(box)
            key = PAIR_MEMBER.sub("", name).replace("/", ".")
            pairs.setdefault(key, []).append(box)
            continue
        if "WELLTAP" in cell.cell_class or "SPACER" in cell.cell_class:
            continue
        # a spare is drawn as a mark larger than the cell, so that its group shows
        if SPARE_NAME.match(name):
            counts[SPARE[0]] += 1
            centre = box.center()
            half = round(SPARE_MARK * micron / 2)
            canvas.shapes("spares").insert(kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            continue
        unit = unit_of(name)
        if unit is None:
            unit = (synthesized[name] or NO_UNIT[0]) if name in synthesized else INSERTED[0]
        counts[unit] += 1
        canvas.shapes(("cells", unit)).insert(box)

    # macro pairs
    label_size = 3.5 * micron
    for key, boxes in sorted(pairs.items()):
        outline = boxes[0]
        for box in boxes[1:]:
            outline = outline + box
        corners = [outline.p1, kdb.Point(outline.left, outline.top), outline.p2, kdb.Point(outline.right, outline.bottom)]
        canvas.shapes("pair").insert(kdb.Path(corners + corners[:1], round(0.6 * micron)))
        words = PAIR_NAMES.get(key, key).split()
        lines = [" ".join(words[:-2]), " ".join(words[-2:])] if len(words) > 2 else [" ".join(words)]
        centre = outline.center()
        for index, line in enumerate(lines):
            canvas.label(line, centre.x, centre.y + (0.6 - 1.3 * index) * label_size, label_size,
                         kdb.HAlign.HAlignCenter)

    # outline
    ring = die + die[:1]
    canvas.shapes("outline").insert(kdb.Path([kdb.Point(x, y) for x, y in ring], round(0.5 * micron)))

    # pins and their groups
    groups = {}
    half = round(0.8 * micron)
    for name, x, y in pins:
        canvas.shapes("pins").insert(kdb.Box(x - half, y - half, x + half, y + half))
        groups.setdefault(pin_group(name), []).append((x, y))
    # labels on one edge that would overlap go a line further out
    pin_size = 3.5 * micron
    placed = []
    for label, points in sorted(groups.items(), key=lambda item: min(item[1])):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        normal = Counter(outward(die, px, py) for px, py in points).most_common(1)[0][0]
        along = x if normal[0] == 0 else y
        extent = 0.8 * pin_size * len(label) if normal[0] == 0 else 1.2 * pin_size
        level = 0
        while any(other[0] == normal and other[1] == level and abs(other[2] - along) < (other[3] + extent) / 2
                  for other in placed):
            level += 1
        placed.append((normal, level, along, extent))
        offset = 2.5 * micron + 1.3 * level * pin_size
        canvas.label(label, x + normal[0] * offset, y + normal[1] * offset, pin_size,
                     {1: kdb.HAlign.HAlignLeft, -1: kdb.HAlign.HAlignRight}.get(normal[0], kdb.HAlign.HAlignCenter),
                     {1: kdb.VAlign.VAlignBottom, -1: kdb.VAlign.VAlignTop}.get(normal[1], kdb.VAlign.VAlignCenter))

    # units and their colours
    units = sorted((unit for unit in counts if unit not in (INSERTED[0], NO_UNIT[0], SPARE[0])),
                   key=lambda unit: (-counts[unit], unit))
    if len(units) > len(PALETTE):
        raise DefError(f"{len(units)} units, colours for {len(PALETTE)}")
    colours = dict(zip(units, PALETTE))
    legend = [(unit, colours[unit]) for unit in units]
    legend += [special for special in (INSERTED, NO_UNIT, SPARE) if counts[special[0]]]

    # legend in the corner that the outline leaves free, else beside it
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    window = [min(xs) - 6 * micron, min(ys) - 16 * micron, max(xs) + 6 * micron, max(ys) + 6 * micron]
    corner = free_corner(die)
    if corner is None:
        corner = (max(xs) + 10 * micron, min(ys), max(xs) + 110 * micron, max(ys))
        window[2] = corner[2]
    entries = [args.title] if args.title else []
    entries += [f"{unit}  {counts[unit]:,}" for unit, _ in legend]
    step = min(6.0 * micron, (corner[3] - corner[1] - 24 * micron) / max(len(entries), 1))
    size = 0.7 * step
    left = corner[0] + 0.3 * (corner[2] - corner[0])
    y = corner[3] - 6 * micron
    for index, entry in enumerate(entries):
        if args.title and index == 0:
            x = left
        else:
            unit = legend[index - (1 if args.title else 0)][0]
            canvas.shapes(("swatch", unit)).insert(kdb.Box(round(left), round(y - size), round(left + size), round(y)))
            x = left + 1.6 * size
        canvas.label(entry, x, y - size / 2, size)
        y -= step

    # later layers are drawn over earlier ones
    canvas.show("macro", MACRO_FILL, 0x808080)
    for unit, colour in legend:
        canvas.show(("cells", unit), colour, colour)
    for unit, colour in legend:
        canvas.show(("swatch", unit), colour, colour)
    canvas.show("spares", SPARE[1], SPARE[1])
    canvas.show("pair", INK, INK)
    canvas.show("outline", INK, INK)
    canvas.show("pins", PIN_COLOUR, PIN_COLOUR)
    # a text drawn with a frame also gets a dot at its origin
    canvas.show("text", INK, INK, width=0)

    canvas.save(args.png, kdb.DBox(*(value / micron for value in window)), args.width)
    return legend, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--synth", required=True, help="synthesized netlist, to give unnamed logic the unit that it feeds")
    parser.add_argument("--title", help="first line of the legend, such as the run")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--caption", help="RST file for the legend's colours and counts")
    args = parser.parse_args()

    png = Path(args.png)
    if png.exists():
        png.unlink()
    try:
        legend, counts = draw(args)
    except (DefError, NetlistError, OSError) as error:
        print(f"layout_image: FAIL: {error}")
        return 1
    if not png.is_file() or png.stat().st_size == 0:
        print(f"layout_image: FAIL: no picture written for {args.def_file}")
        return 1
    if args.caption:
        rows = [(unit, f"#{colour:06x}", f"{counts[unit]:,}") for unit, colour in legend]
        widths = [max(len(row[index]) for row in rows + [("unit", "colour", "cells")]) for index in range(3)]
        rule = "  ".join("=" * width for width in widths)
        lines = [f".. generated by scripts/layout_image.py from {args.def_file}", "", rule,
                 "  ".join(text.ljust(width) for text, width in zip(("unit", "colour", "cells"), widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        Path(args.caption).write_text("\n".join(lines + [rule, ""]))
    print(f"{png} {png.stat().st_size // 1024} kB, {sum(counts.values()):,} cells in {len(legend)} colours")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold the block's abstract to the L: nothing in the notch, every signal pin on its edge and open to it."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from lef_outline import (OutlineError, Rect, boundary, edge_distance, edge_name, l_outline, nearest_edge,
                         read_def_outline, read_lef, rectangles, rescale)

SHOWN = 10


def metal_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise OutlineError(f"layer {layer} is no metal layer")
    return int(match.group(1))


def inside_area(rect, pieces):
    return sum(rect.intersection(piece).area() for piece in pieces)


def check(macro, polygon, top_signal, supply_layers, edges):
    problems = []
    units = macro.units

    def um(value):
        return f"{value / units:.3f}"

    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    if (min(xs), min(ys)) != (0, 0) or (max(xs), max(ys)) != macro.size:
        problems.append(("size", f"SIZE {um(macro.size[0])} x {um(macro.size[1])} is not the outline's bounding box "
                        f"{um(max(xs))} x {um(max(ys))} from the origin"))
    die = rectangles(polygon)
    segments = boundary(polygon)
    box = Rect(min(xs), min(ys), max(xs), max(ys))

    # obstructions
    for layer, rect in macro.obstructions:
        outside = rect.area() - inside_area(rect, die)
        if outside > 0:
            where = "the notch" if rect.intersection(box).area() > inside_area(rect, die) else "the outside of the die"
            problems.append(("obstruction", f"obstruction on {layer} at {um(rect.x0)} {um(rect.y0)} {um(rect.x1)} {um(rect.y1)} "
                            f"enters {where}"))

    # pins
    names = [pin.name for pin in macro.pins]
    uses = {pin.use for pin in macro.pins}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            problems.append(("supply", f"no {use.lower()} pin"))
    for pin in macro.pins:
        if not pin.shapes:
            problems.append(("shape", f"pin {pin.name} has no shape"))
            continue
        for layer, rect in pin.shapes:
            if inside_area(rect, die) < rect.area():
                problems.append(("outside", f"pin {pin.name} on {layer} lies partly outside the L"))
        if pin.use in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin.shapes}
            if layers - set(supply_layers):
                problems.append(("supply", f"supply pin {pin.name} has shapes on {', '.join(sorted(layers - set(supply_layers)))}, "
                                f"outside {', '.join(supply_layers)}"))
            if supply_layers[-1] not in layers:
                problems.append(("supply", f"supply pin {pin.name} has no shape on {supply_layers[-1]}"))
            continue

        for layer, rect in pin.shapes:
            if metal_level(layer) > top_signal:
                problems.append(("layer", f"signal pin {pin.name} is on {layer}, above M{top_signal}"))
            for obstruction_layer, obstruction in macro.obstructions:
                if obstruction_layer == layer and obstruction.overlaps(rect):
                    problems.append(("covered", f"signal pin {pin.name} is covered by an obstruction on {layer}"))
                    break
        touching = [(layer, rect, segment) for layer, rect in pin.shapes for segment in segments
                    if edge_distance(rect, segment) == 0]
        if not touching:
            layer, rect = min(pin.shapes, key=lambda shape: edge_distance(shape[1], nearest_edge(shape[1], segments)))
            segment = nearest_edge(rect, segments)
            problems.append(("off", f"signal pin {pin.name} lies {um(edge_distance(rect, segment))} um off the "
                            f"{edge_name(segment, polygon)}"))
            continue
        for pattern, wanted in edges:
            if fnmatch.fnmatchcase(pin.name, pattern):
                sides = {edge_name(segment, polygon) for _, _, segment in touching}
                if wanted not in sides:
                    problems.append(("side", f"signal pin {pin.name} sits on the {', '.join(sorted(sides))}, not the {wanted}"))
                break
    duplicates = {name for name in names if names.count(name) > 1}
    for name in sorted(duplicates):
        problems.append(("duplicate", f"pin {name} is given more than once"))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, help="layout whose DIEAREA is the outline")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="bounding rectangle, um")
    parser.add_argument("--notch", nargs=2, type=float, metavar=("X", "Y"), help="inner corner of the notch, um")
    parser.add_argument("--top-signal-layer", default="M7")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"],
                        help="layers of the supply pins, the one that every supply pin must have last")
    parser.add_argument("--edge", action="append", default=[], metavar="PATTERN=EDGE",
                        help="edge of the pins whose names match, such as 'part_t*=notch vertical edge'; first match holds")
    args = parser.parse_args()

    try:
        edges = []
        for rule in args.edge:
            pattern, separator, wanted = rule.partition("=")
            if not separator:
                raise OutlineError(f"cannot read the edge rule {rule!r}")
            edges.append((pattern, wanted))
        macro = read_lef(args.lef)
        if args.def_file and not (args.die or args.notch):
            polygon, units = read_def_outline(args.def_file)
            polygon = rescale(polygon, units, macro.units)
        elif args.die and args.notch and not args.def_file:
            polygon = l_outline(*args.die, *args.notch, macro.units)
        else:
            raise OutlineError("give the outline either by --def or by --die and --notch")
        problems = check(macro, polygon, metal_level(args.top_signal_layer), args.supply_layers, edges)
    except (OutlineError, OSError, ValueError) as error:
        problems = [("input", f"cannot check: {error}")]
        macro = None

    kinds = {}
    for kind, problem in problems:
        kinds.setdefault(kind, []).append(problem)
    for listed in kinds.values():
        for problem in listed[:SHOWN]:
            print(f"check-abstract: FAIL {problem}")
        if len(listed) > SHOWN:
            print(f"check-abstract: FAIL and {len(listed) - SHOWN} more like it")
    if macro is not None:
        signals = sum(pin.use not in ("POWER", "GROUND") for pin in macro.pins)
        print(f"check-abstract: {signals} signal pins, {len(macro.pins) - signals} supply pins, "
              f"{len(macro.obstructions)} obstruction rectangles")
    print(f"check-abstract: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

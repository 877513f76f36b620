#!/usr/bin/env python3
"""Print the signal pins of a routed DEF by interface, as the table of doc/integration.rst: edge, layers, count and the range of pin centres along the edge."""

import argparse
import re
import sys
from collections import OrderedDict

from layout_image import DefError, pin_group, read_header, statements

LAYER_BOX = re.compile(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

# the DEF pin shapes are given for orientation N and no other
ORIENTATION = "N"


def read_signal_pins(path, micron):
    pins = []
    for statement in statements(path, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"{path}: cannot read pin {statement[:60]!r}")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        placement = PLACEMENT.search(statement)
        boxes = LAYER_BOX.findall(statement)
        if not placement or not boxes:
            raise DefError(f"{path}: pin {words[1]} has no placed shape")
        if placement.group(3) != ORIENTATION:
            raise DefError(f"{path}: pin {words[1]} has the orientation {placement.group(3)}")
        x, y = int(placement.group(1)), int(placement.group(2))
        layers = sorted({layer for layer, *_ in boxes})
        x0 = min(x + int(box[1]) for box in boxes) / micron
        y0 = min(y + int(box[2]) for box in boxes) / micron
        x1 = max(x + int(box[3]) for box in boxes) / micron
        y1 = max(y + int(box[4]) for box in boxes) / micron
        pins.append((words[1].replace("\\", ""), layers, (x0, y0, x1, y1)))
    if not pins:
        raise DefError(f"{path}: no signal pins")
    return pins


def edge_of(box, die):
    """The outline edge nearest the pin, where it lies along that edge, and how far inside it the pin ends."""
    x0, y0, x1, y1 = box
    best = None
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            gap = min(abs(x0 - ax), abs(x1 - ax))
            candidate = (gap, ("vertical", ax), (y0 + y1) / 2)
        elif ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            gap = min(abs(y0 - ay), abs(y1 - ay))
            candidate = (gap, ("horizontal", ay), (x0 + x1) / 2)
        else:
            continue
        if best is None or candidate[0] < best[0]:
            best = candidate
    if best is None or best[0] > 1.0:
        raise DefError(f"pin at {box} lies on no edge of the outline")
    return best[1], best[2], best[0]


def edge_name(edge, die):
    kind, where = edge
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if kind == "horizontal":
        return {ys[0]: "bottom", ys[-1]: "top"}.get(where, "notch, horizontal")
    return {xs[0]: "left", xs[-1]: "right"}.get(where, "notch, vertical")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    args = parser.parse_args()

    try:
        micron, die = read_header(args.def_file)
        die = [(x / micron, y / micron) for x, y in die]
        groups = OrderedDict()
        for name, layers, box in read_signal_pins(args.def_file, micron):
            edge, along, inside = edge_of(box, die)
            groups.setdefault(pin_group(name), []).append((edge_name(edge, die), layers, along, inside))
    except (DefError, OSError) as error:
        print(f"pin_table: FAIL: {error}")
        return 1

    rows = []
    for interface, pins in sorted(groups.items(), key=lambda item: (item[1][0][0], min(pin[2] for pin in item[1]))):
        edges = {pin[0] for pin in pins}
        if len(edges) != 1:
            print(f"pin_table: FAIL: {interface} lies on the edges {sorted(edges)}")
            return 1
        layers = sorted({layer for pin in pins for layer in pin[1]})
        low = min(pin[2] for pin in pins)
        high = max(pin[2] for pin in pins)
        where = f"{low:.3f}" if len(pins) == 1 else f"{low:.3f} to {high:.3f}"
        inside = max(pin[3] for pin in pins)
        rows.append((interface, str(len(pins)), edges.pop(), " and ".join(layers), where, f"{inside * 1000:.0f}"))

    header = ("interface", "pins", "edge", "layers", "centres along the edge (um)", "inside the edge (nm)")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f".. pins of {args.def_file}, {args.run}, printed by scripts/pin_table.py")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Obstructions of the block's abstract over the L alone, with a way in to every signal pin."""

import argparse
import sys
from pathlib import Path

from lef_outline import (OutlineError, Rect, boundary, l_outline, nearest_edge, read_def_outline, read_lef,
                         rectangles, rescale, subtract)


def pin_window(rect, segment, clearance):
    """The pin with room for its neighbours' spacing, reaching out to the edge that it sits on."""
    orientation, fixed, _, _ = segment
    if orientation == "vertical":
        x0, x1 = (rect.x0 - clearance, fixed) if rect.x1 <= fixed else (fixed, rect.x1 + clearance)
        return Rect(min(x0, rect.x0), rect.y0 - clearance, max(x1, rect.x1), rect.y1 + clearance)
    y0, y1 = (rect.y0 - clearance, fixed) if rect.y1 <= fixed else (fixed, rect.y1 + clearance)
    return Rect(rect.x0 - clearance, min(y0, rect.y0), rect.x1 + clearance, max(y1, rect.y1))


def obstructions(macro, polygon, clearance, free_layers):
    segments = boundary(polygon)
    area = rectangles(polygon)
    windows = {}
    for pin in macro.pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, rect in pin.shapes:
            windows.setdefault(layer, []).append(pin_window(rect, nearest_edge(rect, segments), clearance))
    layers = []
    for layer, _ in macro.obstructions:
        if layer not in layers and layer not in free_layers:
            layers.append(layer)
    return [(layer, subtract(area, windows.get(layer, []))) for layer in layers]


def write(source, target, macro, blocked):
    def microns(value):
        return f"{value / macro.units:.{len(str(macro.units)) - 1}f}".rstrip("0").rstrip(".")

    lines = Path(source).read_text().splitlines()
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    out = lines[:start] + ["  OBS"]
    for layer, rects in blocked:
        out.append(f"    LAYER {layer} ;")
        for rect in rects:
            out.append(f"      RECT {microns(rect.x0)} {microns(rect.y0)} {microns(rect.x1)} {microns(rect.y1)} ;")
    out += ["  END"] + lines[end + 1:]
    Path(target).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract as the router wrote it")
    parser.add_argument("out", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, help="layout whose DIEAREA is the outline")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="bounding rectangle, um")
    parser.add_argument("--notch", nargs=2, type=float, metavar=("X", "Y"), help="inner corner of the notch, um")
    parser.add_argument("--clearance", type=float, required=True, help="spacing kept round each pin, um")
    parser.add_argument("--free-layers", nargs="*", default=[], help="layers left without obstruction")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        if args.def_file:
            polygon, units = read_def_outline(args.def_file)
            polygon = rescale(polygon, units, macro.units)
        elif args.die and args.notch:
            polygon = l_outline(*args.die, *args.notch, macro.units)
        else:
            raise OutlineError("give the outline by --def or by --die and --notch")
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        if (min(xs), min(ys)) != (0, 0) or (max(xs), max(ys)) != macro.size:
            raise OutlineError(f"the outline's bounding box {max(xs)} x {max(ys)} is not the macro's SIZE "
                               f"{macro.size[0]} x {macro.size[1]}")
        blocked = obstructions(macro, polygon, round(args.clearance * macro.units), set(args.free_layers))
        write(args.lef, args.out, macro, blocked)
    except (OutlineError, OSError, StopIteration) as error:
        print(f"abstract: {error or 'no OBS block'}", file=sys.stderr)
        return 1
    count = sum(len(rects) for _, rects in blocked)
    print(f"abstract: {count} obstruction rectangles on {len(blocked)} layers over the L")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Draw the global-route usage of a window of the block, by default the inner corner of the outline, and give its figures."""

import argparse
import csv
import sys
from pathlib import Path

from layout_image import free_corner, inside, reflex_corner

# upper bounds of the usage of all layers over their capacity, with their colours
BANDS = [(0.5, 0xffffd4, "50% or less"), (0.6, 0xfee391, "50 to 60%"), (0.7, 0xfec44f, "60 to 70%"),
         (0.8, 0xfe9929, "70 to 80%"), (0.9, 0xec7014, "80 to 90%"), (float("inf"), 0xb63c02, "over 90%")]
OVERFLOW = (0x5e0b8c, "a layer over capacity")
MACRO_FILL = 0xdcdcdc
INK = 0x000000


class GcellError(Exception):
    pass


def read_gcells(path):
    dbu = None
    die = None
    macros = []
    rows = []
    with open(path, newline="") as handle:
        lines = [line for line in handle]
    body = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("#"):
            body.append(line)
            continue
        words = line[1:].split()
        if words[:1] == ["dbu"] and len(words) == 2:
            dbu = int(words[1])
        elif words[:1] == ["die"] and len(words) >= 7 and len(words) % 2 == 1:
            values = [int(value) for value in words[1:]]
            die = list(zip(values[0::2], values[1::2]))
        elif words[:1] == ["macro"] and len(words) == 6:
            macros.append((words[1], *[int(value) for value in words[2:]]))
        else:
            raise GcellError(f"{path}:{number}: cannot read {line.strip()!r}")
    if dbu is None or die is None:
        raise GcellError(f"{path}: no dbu or die line")
    reader = csv.reader(body)
    header = next(reader, None)
    if not header or header[:4] != ["x0", "y0", "x1", "y1"] or len(header) % 2 or len(header) < 6:
        raise GcellError(f"{path}: the header is not x0,y0,x1,y1 and a capacity and usage for each layer")
    layers = []
    for capacity, usage in zip(header[4::2], header[5::2]):
        name = capacity.removesuffix("_capacity")
        if capacity == name or usage != f"{name}_usage":
            raise GcellError(f"{path}: columns {capacity}, {usage} are no capacity and usage pair")
        layers.append(name)
    for number, row in enumerate(reader, 2):
        if len(row) != len(header):
            raise GcellError(f"{path}: gcell line {number} has {len(row)} fields, the header {len(header)}")
        try:
            values = [int(value) for value in row[:4]] + [float(value) for value in row[4:]]
        except ValueError:
            raise GcellError(f"{path}: gcell line {number} has a field that is no number") from None
        rows.append(values)
    if not rows:
        raise GcellError(f"{path}: no gcells")
    return dbu, die, macros, layers, rows


def within(rows, die, window=None):
    """Gcells that reach inside the outline, with their centre inside the window if one is given."""
    for row in rows:
        x0, y0, x1, y1 = row[:4]
        if window and not (window[0] <= (x0 + x1) / 2 < window[2] and window[1] <= (y0 + y1) / 2 < window[3]):
            continue
        # gcells on the notch's edges lie partly outside it
        inset = [(x0 + 1, y0 + 1), (x0 + 1, y1 - 1), (x1 - 1, y0 + 1), (x1 - 1, y1 - 1)]
        if any(inside(die, x, y) for x, y in inset):
            yield row


def figures(rows, layers):
    """Per layer: largest usage over capacity, where it is, gcells over capacity, gcells with capacity."""
    result = {}
    for index, layer in enumerate(layers):
        largest = (0.0, None)
        over = 0
        counted = 0
        for row in rows:
            x0, y0, x1, y1 = row[:4]
            capacity = row[4 + 2 * index]
            usage = row[5 + 2 * index]
            if capacity <= 0:
                if usage > 0:
                    over += 1
                continue
            counted += 1
            ratio = usage / capacity
            if ratio > largest[0]:
                largest = (ratio, ((x0 + x1) / 2, (y0 + y1) / 2))
            if usage > capacity:
                over += 1
        result[layer] = (largest[0], largest[1], over, counted)
    return result


def band(row):
    """Colour band of a gcell, None where it has no capacity, or "over" where a layer overflows."""
    capacities = row[4::2]
    usages = row[5::2]
    if any(usage > capacity for capacity, usage in zip(capacities, usages)):
        return "over"
    if sum(capacities) <= 0:
        return None
    ratio = sum(usages) / sum(capacities)
    return next(index for index, (bound, _, _) in enumerate(BANDS) if ratio <= bound)


def draw(png, rows, layers, dbu, die, macros, window, width, title):
    import klayout.db as kdb
    from canvas import Canvas

    canvas = Canvas("congestion", dbu)

    # an overflowing gcell is drawn larger than it is, to be seen at all
    clip = kdb.Box(*window)
    grow = round(0.006 * (window[2] - window[0]))
    for row in within(rows, die, window):
        key = band(row)
        if key == "over":
            canvas.shapes(("band", key)).insert(kdb.Box(*row[:4]).enlarged(grow, grow) & clip)
        elif key is not None:
            canvas.shapes(("band", key)).insert(kdb.Box(*row[:4]) & clip)

    for _, x0, y0, x1, y1 in macros:
        box = kdb.Box(x0, y0, x1, y1)
        if box.overlaps(clip):
            canvas.shapes("macro").insert(box & clip)
    # the outline's edges inside the window, and the window's own frame
    line = round(0.004 * (window[2] - window[0]))
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        low = kdb.Point(max(min(x0, x1), window[0]), max(min(y0, y1), window[1]))
        high = kdb.Point(min(max(x0, x1), window[2]), min(max(y0, y1), window[3]))
        if low.x <= high.x and low.y <= high.y and (low.x < high.x or low.y < high.y):
            canvas.shapes("outline").insert(kdb.Path([low, high], 2 * line))
    corners = [(window[0], window[1]), (window[0], window[3]), (window[2], window[3]), (window[2], window[1])]
    canvas.shapes("frame").insert(kdb.Path([kdb.Point(x, y) for x, y in corners + corners[:1]], line))

    # legend beside the window
    size = 0.03 * (window[3] - window[1])
    left = window[2] + 0.04 * (window[2] - window[0])
    y = window[3] - size
    entries = ([(None, title)] if title else []) + [(None, "usage of all layers")]
    entries += [(index, label) for index, (_, _, label) in enumerate(BANDS)]
    entries += [("over", OVERFLOW[1]), ("macro", "macro")]
    for key, label in entries:
        if key is not None:
            target = ("swatch", key) if key != "macro" else "macro_swatch"
            canvas.shapes(target).insert(kdb.Box(round(left), round(y - size), round(left + size), round(y)))
        canvas.label(label, left + (1.6 * size if key is not None else 0), y - size / 2, 0.8 * size)
        y -= 1.5 * size
    right = left + 0.7 * size * max(len(label) + 3 for _, label in entries)

    # later layers are drawn over earlier ones
    for index, (_, colour, _) in enumerate(BANDS):
        canvas.show(("band", index), colour, colour, 0)
        canvas.show(("swatch", index), colour, colour, 0)
    canvas.show("macro", MACRO_FILL, 0x808080)
    canvas.show("macro_swatch", MACRO_FILL, 0x808080)
    canvas.show(("band", "over"), OVERFLOW[0], OVERFLOW[0], 0)
    canvas.show(("swatch", "over"), OVERFLOW[0], OVERFLOW[0], 0)
    canvas.show("frame", 0x808080, 0x808080)
    canvas.show("outline", INK, INK)
    # a text drawn with a frame also gets a dot at its origin
    canvas.show("text", INK, INK, 0)

    area = [window[0], window[1], right, window[3]]
    canvas.save(png, kdb.DBox(*(value / dbu for value in area)), width)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="gcell usage as scripts/gcell_usage.tcl writes it")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um, default the inner corner of the outline with --reach around it")
    parser.add_argument("--reach", type=float, default=40.0, help="um around the inner corner")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--title", help="first line of the legend, such as the run")
    parser.add_argument("--figures", help="RST file for the figures as well")
    args = parser.parse_args()

    png = Path(args.png)
    if png.exists():
        png.unlink()
    try:
        dbu, die, macros, layers, rows = read_gcells(args.csv)
        if args.window:
            window = [round(value * dbu) for value in args.window]
            where = "the window ({:.1f}, {:.1f}) to ({:.1f}, {:.1f}) um".format(*args.window)
        else:
            corner = reflex_corner(die)
            if corner is None or free_corner(die) is None:
                raise GcellError("the outline has no inner corner: give --window")
            reach = round(args.reach * dbu)
            xs = [x for x, _ in die]
            ys = [y for _, y in die]
            window = [max(min(xs), corner[0] - reach), max(min(ys), corner[1] - reach),
                      min(max(xs), corner[0] + reach), min(max(ys), corner[1] + reach)]
            where = (f"{args.reach:g} um around the inner corner at "
                     f"({corner[0] / dbu:.1f}, {corner[1] / dbu:.1f}) um")
        near = list(within(rows, die, window))
        local = figures(near, layers)
        whole = figures(list(within(rows, die)), layers)
        if not any(counted for _, _, _, counted in local.values()):
            raise GcellError(f"no gcell with capacity in {where}")
        draw(png, rows, layers, dbu, die, macros, window, args.width, args.title)
    except (GcellError, OSError) as error:
        print(f"congestion_image: FAIL: {error}")
        return 1
    if not png.is_file() or png.stat().st_size == 0:
        print(f"congestion_image: FAIL: no picture written from {args.csv}")
        return 1

    table = []
    for layer in layers:
        largest, place, over, counted = local[layer]
        spot = f"({place[0] / dbu:.1f}, {place[1] / dbu:.1f})" if place else ""
        table.append([layer, f"{100 * largest:.0f}%", spot, f"{over:,}", f"{whole[layer][2]:,}"])
    together = max((sum(row[5::2]) / sum(row[4::2]), row) for row in near if sum(row[4::2]) > 0)
    spot = f"({(together[1][0] + together[1][2]) / 2 / dbu:.1f}, {(together[1][1] + together[1][3]) / 2 / dbu:.1f})"
    table.append(["all layers", f"{100 * together[0]:.0f}%", spot,
                  f"{sum(entry[2] for entry in local.values()):,}", f"{sum(entry[2] for entry in whole.values()):,}"])
    text = (f".. generated by scripts/congestion_image.py from {args.csv}, {where}\n\n"
            + rst_table(["layer", "largest usage / capacity", "at (um)", "gcells over, window", "gcells over, die"], table)
            + "\n")
    print(text, end="")
    if args.figures:
        Path(args.figures).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

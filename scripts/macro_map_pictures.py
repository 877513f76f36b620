#!/usr/bin/env python3
"""Draw the two floorplan pictures of doc/macro_map.rst, the plan's slots before the rebank and the macros of a routed DEF, and print the macro positions."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

from check_netlist import NetlistError
from layout_image import PAIR_MEMBER, DefError, read_components, read_header
from lef_cells import read_lef

# The plan named a slot for each 256x256 macro but gave no coordinates. Each
# macro is drawn in its slot on the hand-off outline, inside the 1.08 um core
# margin, lying along the bottom and top edges and upright on the side edges.
# The bottom row is spaced evenly and ends 40 um short of the right corner, the
# left column is spaced evenly above it, and the other two are centred on their
# leg's edge. Columns: label, lower left x and y, width and height in um, edge
# that the pins face.
PLAN_MACRO = "fakeram7_256x256"
PLAN_SLOTS = [
    ("transform 1", 1.08, 1.08, 84.0, 33.25, "top"),
    ("filters 0", 104.10, 1.08, 84.0, 33.25, "top"),
    ("filters 1", 207.13, 1.08, 84.0, 33.25, "top"),
    ("root features", 296.80, 17.13, 33.25, 84.0, "left"),
    ("part features 0", 57.95, 202.19, 84.0, 33.25, "bottom"),
    ("part features 1", 1.08, 140.41, 33.25, 84.0, "right"),
    ("transform 0", 1.08, 45.37, 33.25, 84.0, "right"),
]

# the edge that a macro's pins face, for a macro whose pins lie on its left edge in N
PIN_SIDE = {"N": "left", "FS": "left", "S": "right", "FN": "right",
            "W": "bottom", "FW": "top", "E": "top", "FE": "bottom"}

MACRO_FILL = 0xd9d9d9
PIN_COLOUR = 0xd00000
NOTCH_FILL = 0xf2f2f2
INK = 0x000000


# the memory names of the macro map
MEMORIES = {
    "u_feature_buffer.u_part_pair0": "part features 0",
    "u_feature_buffer.u_part_pair1": "part features 1",
    "u_feature_buffer.u_root_pair": "root features",
    "u_filter_memory.u_pair0": "filters 0",
    "u_filter_memory.u_pair1": "filters 1",
    "u_distance_transform.u_pair0": "transform 0",
    "u_distance_transform.u_pair1": "transform 1",
}


def memory_of(key):
    if key not in MEMORIES:
        raise DefError(f"{key} is not one of the seven pairs")
    return MEMORIES[key]


def layout_macros(def_path, lef_paths):
    """Outline of a DEF and its macros, each as (instance, memory, box in um, orientation)."""
    micron, die = read_header(def_path)
    lef = read_lef(lef_paths)
    macros = []
    for name, master, x, y, orientation in read_components(def_path):
        cell = lef.get(master)
        if cell is None or not cell.cell_class.startswith("BLOCK"):
            continue
        if orientation not in PIN_SIDE:
            raise DefError(f"{name} has the orientation {orientation}")
        width, height = cell.width, cell.height
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        key = PAIR_MEMBER.sub("", name).replace("/", ".")
        macros.append((name, memory_of(key), (x / micron, y / micron, width, height), orientation))
    if len(macros) != 14:
        raise DefError(f"{def_path}: {len(macros)} macros, where the design has 14")
    outline = [(x / micron, y / micron) for x, y in die]
    return outline, macros


def notch_box(outline):
    """The upper-right quarter that an L outline leaves out."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(outline) != 6 or len(xs) != 3 or len(ys) != 3:
        raise DefError(f"the outline {outline} is not an L")
    return xs[1], ys[1], xs[2], ys[2]


def add_png_text(path, entries):
    """Put tEXt chunks right after the PNG header."""
    data = path.read_bytes()
    end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    path.write_bytes(data[:end] + chunks + data[end:])


def draw(png, outline, boxes, title, width, source):
    """boxes: (label, x, y, w, h, pin side), in um."""
    import klayout.db as kdb
    from canvas import Canvas

    micron = 1000
    canvas = Canvas("macro_map", micron)

    def point(x, y):
        return kdb.Point(round(x * micron), round(y * micron))

    def text(words, x, y, size, halign=kdb.HAlign.HAlignCenter, upright=False):
        canvas.label(words, x * micron, y * micron, size * micron, halign, upright=upright)

    # outline and the HOG block's notch
    notch = notch_box(outline)
    canvas.shapes("notch").insert(kdb.Box(point(notch[0], notch[1]), point(notch[2], notch[3])))
    ring = [point(x, y) for x, y in outline + outline[:1]]
    canvas.shapes("outline").insert(kdb.Path(ring, round(0.8 * micron)))
    text("HOG block", (notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2 - 14, 7)
    for index, line in enumerate(title):
        text(line, notch[0] + 8, notch[3] - 14 - 11 * index, 8, kdb.HAlign.HAlignLeft)

    # macros, their pin edges and names
    stroke = 1.6
    for label, x, y, w, h, side in boxes:
        canvas.shapes("macro").insert(kdb.Box(point(x, y), point(x + w, y + h)))
        edge = {"left": (x, y, x + stroke, y + h), "right": (x + w - stroke, y, x + w, y + h),
                "bottom": (x, y, x + w, y + stroke), "top": (x, y + h - stroke, x + w, y + h)}[side]
        canvas.shapes("pins").insert(kdb.Box(point(edge[0], edge[1]), point(edge[2], edge[3])))
    # one name a memory, on its leftmost macro, clear of the pin edges
    named = set()
    for label, x, y, w, h, side in sorted(boxes, key=lambda box: box[1]):
        if label not in named:
            named.add(label)
            text(label, x + w / 2, y + h / 2, 6.5, upright=h > w)

    # later layers are drawn over earlier ones
    canvas.show("notch", NOTCH_FILL, NOTCH_FILL)
    canvas.show("macro", MACRO_FILL, 0x606060)
    canvas.show("pins", PIN_COLOUR, PIN_COLOUR)
    canvas.show("outline", INK, INK)
    canvas.show("text", INK, INK, width=0)

    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    window = kdb.DBox(min(xs) - 4, min(ys) - 4, max(xs) + 4, max(ys) + 4)
    if png.exists():
        png.unlink()
    canvas.save(png, window, width)
    if not png.is_file() or png.stat().st_size == 0:
        raise DefError(f"no picture written to {png}")
    add_png_text(png, [("Software", "scripts/macro_map_pictures.py"), ("Source", source)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the release layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--before", required=True, help="PNG of the plan's slots")
    parser.add_argument("--after", required=True, help="PNG of the layout's macros")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF, for the picture's title")
    parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
    args = parser.parse_args()

    try:
        outline, macros = layout_macros(args.def_file, args.lef)
        plan = [(label, x, y, w, h, side) for label, x, y, w, h, side in PLAN_SLOTS]
        draw(Path(args.before), outline, plan, ["before the rebank", f"7 x {PLAN_MACRO}", "slots of the plan"],
             args.width, "slots of the plan, drawn on the hand-off outline")
        after = [(label, *box, PIN_SIDE[orientation]) for _, label, box, orientation in macros]
        draw(Path(args.after), outline, after, ["after the rebank", "14 x fakeram_256x128", f"layout of {args.run}"],
             args.width, f"{Path(args.def_file).name} of {args.run}")
    except (DefError, NetlistError, OSError) as error:
        print(f"macro_map_pictures: FAIL: {error}")
        return 1

    for path in (args.before, args.after):
        print(f"{path} {Path(path).stat().st_size // 1024} kB")
    print(f"macros of {args.def_file} ({args.run}), lower left corner in um")
    for name, label, (x, y, w, h), orientation in sorted(macros):
        print(f"{name:48s} {label:16s} ({x:.3f}, {y:.3f}) {orientation:2s} pins {PIN_SIDE[orientation]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the spare cells of a routed DEF as a text view: instance, cell, place, orientation and group."""

import argparse
import re
import sys
from pathlib import Path

from check_netlist import NetlistError, open_text
from layout_image import DefError, read_components, read_header

GENERATOR = "scripts/spare_cells.py"
SPARE = re.compile(r"^spare_(\d+)_([a-z][a-z0-9_]*)$")


def design_name(path):
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
            if line.startswith("COMPONENTS"):
                break
    raise DefError(f"{path}: no DESIGN ahead of the components")


def spares(path):
    micron, _ = read_header(path)
    found = []
    for name, master, x, y, orientation in read_components(path):
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise DefError(f"{path}: {name} is named spare_ but not spare_<group>_<kind>")
        found.append((int(match.group(1)), name, master, x / micron, y / micron, orientation))
    if not found:
        raise DefError(f"{path}: no spare cells")
    return sorted(found)


def view(design, layout, found):
    groups = sorted({entry[0] for entry in found})
    rows = [("instance", "cell", "x_um", "y_um", "orientation", "group")]
    rows += [(name, master, f"{x:.3f}", f"{y:.3f}", orientation, str(group))
             for group, name, master, x, y, orientation in found]
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    lines = [f"# {design} spare cells for metal-only changes, as placed in the routed layout",
             f"# Written by {GENERATOR} from the layout of {layout}.",
             f"# {len(found)} cells in {len(groups)} groups, tie cells included."]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--layout", required=True, help="the layout's commit")
    args = parser.parse_args()

    if args.out.exists():
        args.out.unlink()
    try:
        found = spares(args.def_file)
        text = view(design_name(args.def_file), args.layout, found)
    except (DefError, NetlistError, OSError) as error:
        print(f"spare_cells: FAIL: {error}")
        return 1
    args.out.write_text(text)
    print(f"spare_cells: {len(found)} cells in {len({entry[0] for entry in found})} groups written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

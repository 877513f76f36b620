#!/usr/bin/env python3
"""Setup endpoints of each path class of the speed plan, from the lines of
path_classes.tcl (startpoint, endpoint, slack in ps)."""
import argparse
import re
import sys

# (class, start pattern, end pattern); the first class that matches takes the path
CLASSES = [
    ("operand to product", r"u_mac_array\.(weight|feature)_operand", r"u_lane\.product"),
    ("product_first to sum", r"u_mac_array\.product_first", r"u_lane\.sum"),
    ("lane sum to adder tree", r"u_lane\.sum", r"u_mac_array\.tree[12]"),
    ("stream inputs", r"^(root|part)_t(valid|data|last|user)", r"u_(root|part)_in\."),
    ("distance transform", r"", r"u_distance_transform\."),
    ("sequencer", r"", r"u_sequencer\."),
    ("detect_tready to combiner", r"^detect_tready", r"u_combiner\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="startpoint endpoint slack, one line a path")
    parser.add_argument("--under", type=float, default=76.0, help="slack in ps under which an endpoint counts")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    table = {name: [] for name, _, _ in CLASSES}
    table["other"] = []
    examples = {}
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"path_classes: {args.paths}:{number}: cannot read {line.strip()!r}")
            start, end, slack = fields[0], fields[1], float(fields[2])
            if slack >= args.under:
                continue
            name = classify(start, end)
            table[name].append(slack)
            if name not in examples or slack < examples[name][2]:
                examples[name] = (start, end, slack)
    if args.title:
        print(args.title)
    print(f"{'class':28s} {'under':>6s} {'failing':>8s} {'worst ps':>9s}  worst path")
    for name, slacks in table.items():
        if not slacks:
            print(f"{name:28s} {0:6d} {0:8d} {'-':>9s}")
            continue
        start, end, worst = examples[name]
        failing = sum(1 for slack in slacks if slack < 0)
        print(f"{name:28s} {len(slacks):6d} {failing:8d} {worst:9.1f}  {start} -> {end}")
    print(f"{'all':28s} {sum(len(s) for s in table.values()):6d} "
          f"{sum(1 for s in table.values() for x in s if x < 0):8d}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the SLVT share of the standard cells to the specification's limit."""

import argparse
import re
import sys
from collections import Counter

from check_netlist import NetlistError, read_masters

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def share(path, macros, limit):
    counts = Counter()
    unknown = Counter()
    for _, master in read_masters(path):
        flavour = STANDARD_CELL.search(master)
        if flavour is None:
            if master in macros:
                counts["macro"] += 1
            else:
                unknown[master] += 1
            continue
        if PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
            continue
        counts["cell"] += 1
        counts[flavour.group(1)] += 1

    problems = []
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        problems.append(f"masters that are neither ASAP7 cells nor listed macros: {listed}")
    if counts["cell"] == 0:
        problems.append("no standard cells")
        return problems, counts, 0.0
    fraction = counts["SL"] / counts["cell"]
    if fraction > limit:
        problems.append(f"SLVT share {100 * fraction:.2f}% is over {100 * limit:g}%")
    return problems, counts, fraction


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEF files")
    parser.add_argument("--limit", type=float, default=0.28)
    parser.add_argument("--macro", action="append", default=["fakeram_256x128"])
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            problems, counts, fraction = share(path, set(args.macro), args.limit)
        except (NetlistError, OSError) as error:
            print(f"slvt: FAIL {path}: {error}")
            failed = True
            continue
        print(f"slvt: {path}: {counts['SL']} SLVT of {counts['cell']} standard cells ({100 * fraction:.2f}%), "
              f"LVT {counts['L']}, RVT {counts['R']}; {counts['physical']} tap, fill and decap cells "
              f"and {counts['macro']} macros not counted")
        for problem in problems:
            print(f"slvt: FAIL {path}: {problem}")
        failed = failed or bool(problems)

    print(f"slvt: {'FAIL' if failed else 'PASS'}, limit {100 * args.limit:g}% of standard cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

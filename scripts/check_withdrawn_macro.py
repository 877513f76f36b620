#!/usr/bin/env python3
"""Find the withdrawn fakeram7_256x256 in any netlist, LEF, DEF, GDS or Liberty of the build."""

import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = "fakeram7_256x256"

TEXT_KINDS = (".v", ".sv", ".vh", ".lef", ".tlef", ".def", ".lib", ".sdc", ".spef", ".cdl", ".sp")
GDS_KINDS = (".gds", ".gds2", ".gdsii", ".oas")


def kind(path):
    suffixes = [suffix.lower() for suffix in path.suffixes]
    if suffixes and suffixes[-1] == ".gz":
        suffixes = suffixes[:-1]
    last = suffixes[-1] if suffixes else ""
    if last in GDS_KINDS:
        return "gds"
    if last in TEXT_KINDS:
        return "text"
    return None


def text_hits(path):
    opener = gzip.open if path.suffix.lower() == ".gz" else open
    with opener(path, "rb") as handle:
        data = handle.read()
    lowered = data.lower()
    start = lowered.find(WITHDRAWN.encode())
    if start < 0:
        return []
    line = lowered.count(b"\n", 0, start) + 1
    return [f"line {line}, {lowered.count(WITHDRAWN.encode())} times in all"]


def gds_hits(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    names = [layout.cell_name(index) for index in range(layout.cells())]
    if not names:
        raise ValueError("holds no cells")
    return [f"cell {name}" for name in names if WITHDRAWN in name.lower()]


def scan(path):
    if kind(path) == "gds":
        return gds_hits(path)
    return text_hits(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--require", action="append", default=[], type=Path,
                        help="a file that must exist and is scanned, or a folder that must hold scanned files")
    parser.add_argument("--search", action="append", default=[], type=Path,
                        help="a folder whose netlists, LEF, DEF, GDS and Liberty are scanned if it exists")
    args = parser.parse_args()

    failures = []
    files = []
    for path in args.require:
        if path.is_file():
            if kind(path) is None:
                failures.append(f"{path}: not a netlist, LEF, DEF, GDS or Liberty file")
            files.append(path)
        elif path.is_dir():
            found = sorted(item for item in path.rglob("*") if item.is_file() and kind(item))
            if not found:
                failures.append(f"{path}: holds no netlist, LEF, DEF, GDS or Liberty file")
            files.extend(found)
        else:
            failures.append(f"{path}: missing")
    for folder in args.search:
        if folder.is_dir():
            files.extend(sorted(item for item in folder.rglob("*") if item.is_file() and kind(item)))
        elif folder.exists():
            failures.append(f"{folder}: not a folder")
    if not args.require:
        failures.append("no required files were named")

    counts = {"text": 0, "gds": 0}
    for path in dict.fromkeys(files):
        try:
            hits = scan(path)
        except Exception as error:
            failures.append(f"{path}: cannot be read ({error})")
            continue
        counts[kind(path) or "text"] += 1
        for hit in hits:
            failures.append(f"{path}: {WITHDRAWN} at {hit}")

    for failure in failures:
        print(f"withdrawn-macro: FAIL {failure}")
    print(f"withdrawn-macro: {counts['text']} text files and {counts['gds']} layouts scanned, "
          f"{len(failures)} problems")
    print(f"withdrawn-macro: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

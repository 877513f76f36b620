#!/usr/bin/env python3
"""Give a hand-off view its header and drop what changes from run to run, so that a rebuild gives the same text."""

import argparse
import re
import sys
from pathlib import Path

COMMENT = {"lef": "#", "sdc": "#", "text": "#", "liberty": None}

# absolute paths, dates and user names must not reach a committed view
RUN_DEPENDENT = re.compile(r"(/var/|/tmp/|/root/|/home/|/work/|/opt/|\b20\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b)")


def strip(kind, text):
    lines = text.splitlines()
    if kind == "liberty":
        kept = [line for line in lines if not re.fullmatch(r"\s*/\*.*\*/\s*", line)]
    else:
        kept = [line for line in lines if not line.lstrip().startswith(COMMENT[kind])]
    if kind == "sdc":
        # the writer names the slow corner's library in set_driving_cell, which no
        # other corner has, so the cell is left to be found in any library
        kept = [re.sub(r" -library \S+", "", line) if line.startswith("set_driving_cell") else line for line in kept]
    while kept and not kept[0].strip():
        kept.pop(0)
    return kept


def header(kind, lines):
    if kind == "liberty":
        return ["/*"] + [f"  {line}" for line in lines] + ["*/"]
    return [f"# {line}" for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(COMMENT))
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--generator", required=True)
    parser.add_argument("--layout", required=True, help="the layout's commit")
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    kept = strip(args.kind, args.source.read_text())
    if not kept:
        print(f"stamp: {args.source} holds nothing", file=sys.stderr)
        return 1
    found = [line for line in kept if RUN_DEPENDENT.search(line)]
    if found:
        print(f"stamp: {args.source} holds a path or date: {found[0].strip()[:120]}", file=sys.stderr)
        return 1
    lines = [args.title, f"Written by {args.generator} from the layout of {args.layout}."] + args.note
    args.target.write_text("\n".join(header(args.kind, lines) + kept) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

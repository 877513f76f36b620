#!/usr/bin/env python3
"""Make the run-time copy of the ASAP7 platform that synthesis and layout read.

The copy leaves out every view of the withdrawn fakeram7_256x256 macro, so that
any netlist or RTL that still instantiates it fails to build.
"""

import argparse
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = ("fakeram7_256x256",)


def withdrawn(name):
    return any(name.startswith(macro + ".") for macro in WITHDRAWN)


def copy_platform(source, target):
    if target.exists():
        shutil.rmtree(target)
    skipped = []
    for folder, subfolders, files in os.walk(source):
        subfolders.sort()
        relative = Path(folder).relative_to(source)
        (target / relative).mkdir(parents=True, exist_ok=True)
        for name in sorted(files):
            if withdrawn(name):
                skipped.append(relative / name)
                continue
            shutil.copy2(Path(folder) / name, target / relative / name, follow_symlinks=True)
    return skipped


def mentions(target):
    found = []
    for path in sorted(target.rglob("*")):
        if not path.is_file():
            continue
        if withdrawn(path.name):
            found.append(path)
            continue
        if path.suffix in (".gz", ".gds", ".lyp"):
            continue
        text = path.read_bytes()
        if any(macro.encode() in text for macro in WITHDRAWN):
            found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--target", type=Path, default=Path("build/platform/asap7"))
    args = parser.parse_args()

    if not (args.source / "config.mk").is_file():
        sys.exit(f"setup_platform: no platform at {args.source}")

    skipped = copy_platform(args.source, args.target)

    left = mentions(args.target)
    if left:
        sys.exit("setup_platform: the copy still names a withdrawn macro:\n  " + "\n  ".join(map(str, left)))

    for path in skipped:
        print(f"removed {path}")
    print(f"platform copy in {args.target}")


if __name__ == "__main__":
    main()

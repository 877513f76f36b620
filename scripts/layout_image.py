#!/usr/bin/env python3
"""Draw a DEF of the block as a PNG picture."""

import argparse
import glob
import os
import subprocess
import sys
import tempfile

VIEWS = {
    "all": [],
    "placement": ["Nets/Power", "Nets/Ground", "Shape Types/Routing/*"],
    "routing": ["Nets/Power", "Nets/Ground"],
    "macros": ["Nets/Power", "Nets/Ground", "Nets/Signal", "Nets/Clock", "Instances/StdCells/*"],
    "power": ["Nets/Signal", "Nets/Clock", "Instances/StdCells/*"],
}


def lef_files(platform):
    tech = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cells = []
    for flavor in ("R", "L", "SL"):
        cells += glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_*.lef"))
    macros = [os.path.join(platform, "lef", "fakeram_256x128.lef")]
    files = [tech] + cells + macros
    missing = [path for path in files if not os.path.isfile(path)]
    if missing or not cells:
        sys.exit("layout_image: missing LEF files: " + " ".join(missing or ["standard cells"]))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--view", choices=sorted(VIEWS), default="all")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in microns, default the whole die")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        sys.exit(f"layout_image: no DEF at {args.def_file}")
    png = os.path.abspath(args.png)
    if os.path.exists(png):
        os.remove(png)

    lines = [f"read_lef {{{path}}}" for path in lef_files(args.platform)]
    lines.append(f"read_def {{{os.path.abspath(args.def_file)}}}")
    hidden = " ".join(f"-display_option {{{{{control}}} false}}" for control in VIEWS[args.view])
    window = f"-area {{{' '.join(str(value) for value in args.area)}}}" if args.area else ""
    lines.append(f"save_image -width {args.width} {window} {hidden} {{{png}}}")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                                env=environment, capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(script.name)

    if result.returncode != 0 or not os.path.isfile(png) or os.path.getsize(png) == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"layout_image: no picture written for {args.def_file}")
    print(png)


if __name__ == "__main__":
    main()

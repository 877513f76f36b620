#!/usr/bin/env python3
"""Power split of a sign-off run: macros (the specification's fixed share, the
macro model's clock pins, the rest of the model), sequential, combinational and
clock tree cells, with leakage beside them."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ("power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw",
           "clock_power_mw", "leakage_power_mw")


def fail(message):
    sys.exit(f"power-split: FAIL, {message}")


def clock_pin_energy(liberty, cell):
    """Mean of the rise and fall energy of the cell's clock pin, in pJ."""
    text = Path(liberty).read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f"cell({cell})")
    if start < 0:
        fail(f"{liberty} has no cell {cell}")
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*(pin|bus)\s*\(", text[start:], re.S)
    if not pin:
        fail(f"{liberty} has no clk pin for {cell}")
    energies = [float(value) for kind, value in
                re.findall(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([0-9.eE+-]+)", pin.group(1))]
    if len(energies) != 2:
        fail(f"the clk pin of {cell} has {len(energies)} energy tables, not a rise and a fall")
    return sum(energies) / 2


def read_activity(path):
    """Transitions a second of each pin, from the run's activity file."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1)] = float(match.group(2))
    if not activity:
        fail(f"{path} holds no pin activity")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--liberty", required=True, help="the macro's Liberty")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--name", required=True, help="the run's name in the output")
    args = parser.parse_args()

    run = Path(args.run)
    for needed in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (run / needed).is_file():
            fail(f"{run / needed} is missing")
    figures = json.loads((run / "report.json").read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"the report has no {', '.join(missing)}")

    fixed_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {}).get(args.macro)
    if fixed_mw is None:
        fail(f"{args.limits} gives no macro_mw for {args.macro}")

    with open(run / "power/instances.tsv") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["cell"] == args.macro]
    if not rows:
        fail(f"no {args.macro} in the instance table")
    activity = read_activity(run / "activity/activity.tcl")
    energy_pj = clock_pin_energy(args.liberty, args.macro)
    clock_pins_mw = 0.0
    for row in rows:
        pin = f"{row['instance']}.clk"
        if pin not in activity:
            fail(f"no activity for {pin}")
        clock_pins_mw += activity[pin] * energy_pj * 1e-9
    model_mw = sum(float(row["total_w"]) for row in rows) * 1e3
    fixed_total = fixed_mw * len(rows)

    if abs(fixed_total + model_mw - figures["macro_power_mw"]) > 0.05:
        fail(f"macros: {fixed_total:.2f} mW fixed and {model_mw:.2f} mW of model do not make the report's "
             f"{figures['macro_power_mw']:.2f} mW")

    lines = [
        ("total", figures["power_mw"]),
        ("macros", figures["macro_power_mw"]),
        (f"  fixed, {fixed_mw:g} mW a macro", fixed_total),
        ("  model, clock pins", clock_pins_mw),
        ("  model, other pins and leakage", model_mw - clock_pins_mw),
        ("sequential", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
        ("clock tree", figures["clock_power_mw"]),
        ("leakage, all parts", figures["leakage_power_mw"]),
    ]
    print(f"power split of {args.name}, mW")
    for label, value in lines:
        print(f"{label:34s} {value:8.2f}")


if __name__ == "__main__":
    main()

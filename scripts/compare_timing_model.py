#!/usr/bin/env python3
"""Time the routed block flat and its timing model under the same port constraints, and compare them port by port."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PORT_TIMING = Path(__file__).with_name("timing_model_ports.tcl")

# port groups, by the first pattern that a port matches
GROUPS = [
    ("ahb", ["ahb_*"]),
    ("part", ["part_*"]),
    ("root", ["root_*"]),
    ("detect", ["detect_*"]),
    ("resets", ["core_rst_n", "fabric_rst_n"]),
    ("scan", ["scan_in*", "scan_out*"]),
    ("test", ["scan_en", "test_mode"]),
    ("clocks", ["core_clk", "fabric_clk"]),
]
CLOCKS = ("core_clk", "fabric_clk")


class CompareError(Exception):
    pass


def group_of(port):
    base = port.split("[", 1)[0]
    for name, patterns in GROUPS:
        for pattern in patterns:
            if re.fullmatch(pattern.replace("*", ".*"), base) or re.fullmatch(pattern.replace("*", ".*"), port):
                return name
    raise CompareError(f"port {port} is in no group")


def comparison_constraints(source, target):
    """The hand-off constraints with every port budget counted from the clock pin.

    The model has no registers, so a budget against a register's clock pin
    cannot be set on it. Both timings take the budgets from the clock pins
    instead, which moves every slack of a port by the same amount in both.
    Inputs held at 1 are left free: in shift, scan_en reaches the clock gates,
    and sta passes no clock edge through a gate whose enable is held high, so
    that every register behind one would go untimed. The model has no arc
    from these inputs, and the flat block then times a few functional paths
    more than shift has."""
    text = Path(source).read_text()
    text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    lines = [line for line in text.splitlines()
             if not line.startswith("current_design") and not line.startswith("set_case_analysis 1 ")]
    Path(target).write_text("\n".join(lines) + "\n")


def wrapper(netlist, top, instance, target):
    """A top with the block's ports and one instance of the model."""
    with open(netlist) as handle:
        head = handle.read(400000)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", head)
    if not start:
        raise CompareError(f"{netlist}: no module {top}")
    body = head[start.end():]
    end = re.search(r"^\s*(wire\b|endmodule\b)", body, re.M)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;",
                              body[:end.start()] if end else body, re.M)
    if not declarations:
        raise CompareError(f"{netlist}: no ports in module {top}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} {instance} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")


def run_timing(name, environment, work, timeout):
    log = work / f"{name}.log"
    out = Path(environment["TIMING_OUT"])
    out.unlink(missing_ok=True)
    env = dict(os.environ, **environment)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-exit", str(PORT_TIMING)], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CompareError(f"{name}: no result in {timeout} s, see {log}")
    errors = [line.strip() for line in log.read_text().splitlines() if re.match(r"(Error|.*\bError\b \d+:)", line)]
    if status != 0 or errors or not out.exists():
        raise CompareError(f"{name}: timing failed ({errors[0] if errors else f'exit {status}'}), see {log}")
    return read_results(out)


def number(text):
    if text in ("-", "INF", "Inf", "inf", "-INF", "-Inf"):
        return None
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read_results(path):
    ports, paths, crossings = {}, {}, {}
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "port" and len(fields) == 7:
            ports[fields[1]] = {"direction": fields[2], "capacitance": number(fields[3]), "pins": int(fields[4]),
                                "max": number(fields[5]), "min": number(fields[6])}
        elif fields and fields[0] == "path" and len(fields) == 8:
            key = tuple(fields[1:6])
            paths.setdefault(key, []).append((fields[6] == "1", float(fields[7])))
        elif fields and fields[0] == "crossing" and len(fields) == 5:
            crossings[(fields[1], fields[2])] = float(fields[4])
        else:
            raise CompareError(f"{path}:{count}: cannot read {line!r}")
    if not ports:
        raise CompareError(f"{path}: no ports")
    return {"ports": ports, "paths": paths, "crossings": crossings}


def compare(mode, corner, flat, model, tolerance, capacitance_tolerance):
    """Rows of the table and the entries out of tolerance."""
    rows = []
    misses = []
    if set(flat["ports"]) != set(model["ports"]):
        missing = sorted(set(flat["ports"]) ^ set(model["ports"]))
        raise CompareError(f"{mode} {corner}: the two timings have different ports, first {missing[0]}")

    # groups whose every path is a bound that ignores clock latency
    latency_free = set()
    for group, _ in GROUPS:
        for direction in ("input", "output"):
            entries = [entry for key, values in flat["paths"].items() if key[0] == group and key[1] == direction
                       for entry in values]
            if entries and all(path_delay for path_delay, _ in entries):
                latency_free.add((group, direction))

    # inputs that the block leaves unread have nothing to compare
    groups = {}
    unread = []
    for port, values in flat["ports"].items():
        group = group_of(port)
        if group == "clocks":
            continue
        if values["direction"] == "input" and values["pins"] == 0:
            unread.append(port)
            continue
        groups.setdefault((group, values["direction"]), []).append(port)
    if unread:
        rows.append({"mode": mode, "corner": corner, "group": "unread inputs", "check": "-", "flat": None,
                     "model": None, "difference": None, "port": f"{unread[0]} and {len(unread) - 1} more",
                     "verdict": "nothing to time"})

    for (group, direction), ports in sorted(groups.items()):
        for check in ("max", "min"):
            largest = None
            flat_worst = model_worst = None
            unmatched = []
            for port in ports:
                a = flat["ports"][port][check]
                b = model["ports"][port][check]
                if (a is None) != (b is None):
                    unmatched.append(port)
                    continue
                if a is None:
                    continue
                flat_worst = a if flat_worst is None else min(flat_worst, a)
                model_worst = b if model_worst is None else min(model_worst, b)
                if largest is None or abs(b - a) > abs(largest[0]):
                    largest = (b - a, port)
            if largest is None and not unmatched:
                continue
            what = {("input", "max"): "setup", ("input", "min"): "hold",
                    ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}
            row = {"mode": mode, "corner": corner, "group": f"{group} {direction}s", "check": what[(direction, check)],
                   "flat": flat_worst, "model": model_worst,
                   "difference": largest[0] if largest else None, "port": largest[1] if largest else "-"}
            if (group, direction) in latency_free and check == "max":
                row["verdict"] = "bound without clock latency"
            elif unmatched:
                row["verdict"] = f"timed in one only: {unmatched[0]}" + (f" and {len(unmatched) - 1} more" if len(unmatched) > 1 else "")
                misses.append(row)
            elif abs(largest[0]) > tolerance:
                row["verdict"] = "out of tolerance"
                misses.append(row)
            else:
                row["verdict"] = "within"
            rows.append(row)

    # clock pins and the largest input capacitance difference
    for port in CLOCKS:
        a = flat["ports"][port]["capacitance"]
        b = model["ports"][port]["capacitance"]
        row = {"mode": mode, "corner": corner, "group": f"{port} pin", "check": "capacitance, fF",
               "flat": a, "model": b, "difference": None if a is None or b is None else b - a, "port": port}
        if row["difference"] is None or abs(row["difference"]) > capacitance_tolerance * max(a, b):
            row["verdict"] = "out of tolerance"
            misses.append(row)
        else:
            row["verdict"] = "within"
        rows.append(row)
    inputs = [port for port, values in flat["ports"].items() if values["direction"] == "input" and port not in CLOCKS]
    worst = max(inputs, key=lambda port: abs((model["ports"][port]["capacitance"] or 0) - (flat["ports"][port]["capacitance"] or 0)))
    a, b = flat["ports"][worst]["capacitance"], model["ports"][worst]["capacitance"]
    row = {"mode": mode, "corner": corner, "group": "data inputs", "check": "capacitance, fF", "flat": a, "model": b,
           "difference": b - a, "port": worst}
    row["verdict"] = "within" if abs(b - a) <= capacitance_tolerance * max(a, b) else "out of tolerance"
    if row["verdict"] != "within":
        misses.append(row)
    rows.append(row)

    # paths between the clocks
    for (source, target), slack in sorted(flat["crossings"].items()):
        rows.append({"mode": mode, "corner": corner, "group": f"{source} to {target}", "check": "inside the block",
                     "flat": slack, "model": None, "difference": None, "port": "-", "verdict": "not in the model"})
    return rows, misses


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(rows):
    header = ["mode", "corner", "ports", "check", "flat", "model", "difference", "at", "verdict"]
    body = [[row["mode"], row["corner"], row["group"], row["check"], figure(row["flat"]), figure(row["model"]),
             figure(row["difference"]), row["port"], row["verdict"]] for row in rows]
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, type=Path, help="folder of the SDC, SPEF and Liberty views")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner and its libraries")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one timing run")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--capacitance-tolerance", type=float, required=True, help="share of the larger figure")
    parser.add_argument("--table", type=Path, help="where to write the table")
    args = parser.parse_args()

    instance = "u_block"
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        wrapper(args.netlist, args.top, instance, args.work / "wrapper.v")
        runs = {}
        for mode in args.modes:
            comparison_constraints(args.views / f"{args.top}_{mode}.sdc", args.work / f"{mode}.sdc")
        for name, *libraries in args.corner:
            if not libraries:
                raise CompareError(f"corner {name} has no libraries")
            for path in libraries + [str(args.views / f"{args.top}_{name}.spef")]:
                if not Path(path).is_file():
                    raise CompareError(f"{path} not found")
            groups = " ".join(f"{group} {{{' '.join(patterns)}}}" for group, patterns in GROUPS)
            common = {"TIMING_LIBS": " ".join(libraries), "TIMING_GROUPS": groups}
            for mode in args.modes:
                model = args.views / f"{args.top}_{mode}_{name}.lib"
                if not model.is_file():
                    raise CompareError(f"{model} not found")
                runs[(mode, name, "flat")] = dict(common, TIMING_NETLIST=str(args.netlist), TIMING_TOP=args.top,
                                                  TIMING_SPEF=str(args.views / f"{args.top}_{name}.spef"),
                                                  TIMING_SDC=str(args.work / f"{mode}.sdc"),
                                                  TIMING_OUT=str(args.work / f"flat_{mode}_{name}.txt"))
                runs[(mode, name, "model")] = dict(common, TIMING_NETLIST=str(args.work / "wrapper.v"),
                                                   TIMING_TOP=f"{args.top}_wrapper", TIMING_MODEL=str(model),
                                                   TIMING_SDC=str(args.work / f"{mode}.sdc"),
                                                   TIMING_OUT=str(args.work / f"model_{mode}_{name}.txt"))
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(run_timing, "_".join(key[::-1]), environment, args.work, args.timeout): key
                       for key, environment in runs.items()}
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
        rows, misses = [], []
        for mode in args.modes:
            for name, *_ in args.corner:
                more_rows, more_misses = compare(mode, name, results[(mode, name, "flat")],
                                                 results[(mode, name, "model")], args.tolerance_ps,
                                                 args.capacitance_tolerance)
                rows += more_rows
                misses += more_misses
    except (CompareError, OSError) as error:
        print(f"timing-model: FAIL {error}")
        return 1

    text = table(rows)
    print(text)
    if args.table:
        args.table.write_text(text + "\n")
    for row in misses:
        print(f"timing-model: FAIL {row['mode']} {row['corner']} {row['group']} {row['check']}: "
              f"{row['verdict']}, {figure(row['difference'])} at {row['port']}")
    compared = sum(row["verdict"] == "within" for row in rows)
    print(f"timing-model: {compared} entries within {args.tolerance_ps:g} ps or "
          f"{100 * args.capacitance_tolerance:g}% of capacitance, {len(misses)} out")
    print(f"timing-model: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

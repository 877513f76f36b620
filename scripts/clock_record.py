#!/usr/bin/env python3
"""Clock tables of a sign-off run for its record: the macro pairs' clock lead,
the skew of the ten worst setup paths and the hold cells, in RST."""
import argparse
import os
import re
import sys

LEAD_AIM = (30.0, 60.0)
PATH_COUNT = 10
HOLD_MASTER = re.compile(r"HB[1-4]xp67_ASAP7_75t_L$")
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_MASTER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
NUMBER = r"-?\d+(?:\.\d+)?"
HEADER_KEYS = ("corner", "mode", "netlist", "parasitics", "constraints")


class RecordError(Exception):
    pass


def arrival(text, where):
    if text == "-":
        return None
    if not re.fullmatch(NUMBER, text):
        raise RecordError(f"{where}: cannot read the time {text!r}")
    return float(text)


def read_record(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    record = {"leads": [], "paths": [], "worst_slack": None, "end": None}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if record["end"] is not None:
            raise RecordError(f"{where}: line after the end line")
        if line.startswith("# "):
            continue
        fields = line.split()
        if not fields:
            raise RecordError(f"{where}: empty line")
        key = fields[0]
        if key in HEADER_KEYS and len(fields) == 2:
            if key in record:
                raise RecordError(f"{where}: second {key} line")
            record[key] = fields[1]
        elif key == "lead" and len(fields) == 9 and all(re.fullmatch(NUMBER, x) for x in fields[3:8]):
            pair, macro = fields[1], fields[2]
            macro_arrival, register_arrival, lead = float(fields[3]), float(fields[4]), float(fields[7])
            if abs(register_arrival - macro_arrival - lead) > 0.02:
                raise RecordError(f"{where}: the lead is not the register's arrival less the macro's")
            record["leads"].append({"pair": pair, "macro": macro, "lead": lead, "register": fields[8]})
        elif key == "worst_slack" and len(fields) == 2 and re.fullmatch(NUMBER, fields[1]):
            if record["worst_slack"] is not None:
                raise RecordError(f"{where}: second worst_slack line")
            record["worst_slack"] = float(fields[1])
        elif key == "path" and len(fields) == 9 and fields[1].isdigit() \
                and re.fullmatch(NUMBER, fields[2]) and re.fullmatch(NUMBER, fields[6]):
            launch, capture, skew = (arrival(x, where) for x in fields[3:6])
            if (launch is None or capture is None) != (skew is None):
                raise RecordError(f"{where}: a skew needs both arrivals")
            if skew is not None and abs(capture - launch - skew) > 0.02:
                raise RecordError(f"{where}: the skew is not the capture arrival less the launch arrival")
            record["paths"].append({"rank": int(fields[1]), "slack": float(fields[2]), "launch": launch,
                                    "capture": capture, "skew": skew, "pessimism": float(fields[6]),
                                    "start": fields[7], "end": fields[8]})
        elif key == "end" and len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
            record["end"] = (int(fields[1]), int(fields[2]))
        else:
            raise RecordError(f"{where}: cannot read {line!r}")

    for key in HEADER_KEYS:
        if key not in record:
            raise RecordError(f"{path}: no {key} line")
    if record["end"] is None:
        raise RecordError(f"{path}: no end line, the record is cut short")
    if record["end"] != (len(record["leads"]), len(record["paths"])):
        raise RecordError(f"{path}: the end line counts {record['end']}, the file holds "
                          f"{len(record['leads'])} leads and {len(record['paths'])} paths")
    if not record["leads"]:
        raise RecordError(f"{path}: no macro lead")
    if record["mode"] != "func":
        raise RecordError(f"{path}: mode {record['mode']}, the record is taken in func")
    return record


def check_paths(record, path):
    paths = record["paths"]
    if len(paths) != PATH_COUNT:
        raise RecordError(f"{path}: {len(paths)} setup paths, {PATH_COUNT} expected")
    if [p["rank"] for p in paths] != list(range(1, PATH_COUNT + 1)):
        raise RecordError(f"{path}: the paths are not ranked 1 to {PATH_COUNT}")
    if any(later["slack"] < earlier["slack"] for earlier, later in zip(paths, paths[1:])):
        raise RecordError(f"{path}: the paths are not in order of slack")
    if record["worst_slack"] is None:
        raise RecordError(f"{path}: no worst_slack line")
    if abs(paths[0]["slack"] - record["worst_slack"]) > 0.01:
        raise RecordError(f"{path}: the first path has {paths[0]['slack']} ps, the worst slack is "
                          f"{record['worst_slack']} ps")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in re.finditer(r"\\\S+|[^;\\]+|;", text):
        if token.group() == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(token.group())
    rest = "".join(statement).split()
    if rest != ["endmodule"]:
        raise RecordError(f"the netlist ends in {' '.join(rest)[:80]!r}")


def count_hold_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    counts = {}
    modules = 0
    instances = 0
    for statement in statements(text):
        words = statement.split()
        if words and words[0] == "endmodule":
            words = words[1:]
        if not words:
            raise RecordError(f"{path}: empty statement")
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise RecordError(f"{path}: cannot read the statement {' '.join(words)[:80]!r}")
        master, name = match.group(1), match.group(2).lstrip("\\")
        instances += 1
        if name.startswith("spare_"):
            continue
        by_name = bool(HOLD_NAME.match(name))
        if by_name and not REPAIR_MASTER.match(master):
            raise RecordError(f"{path}: the hold cell {name} is a {master}, no buffer")
        if by_name or HOLD_MASTER.match(master):
            named, other = counts.get(master, (0, 0))
            counts[master] = (named + by_name, other + (not by_name))
    if modules != 1:
        raise RecordError(f"{path}: {modules} modules, the block is flat")
    if not instances:
        raise RecordError(f"{path}: no instance")
    if not any(named for named, _ in counts.values()):
        raise RecordError(f"{path}: no instance named hold<N>; the router names its hold cells so")
    return counts


def literal(name):
    return f"``{name}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ps(value):
    return "port" if value is None else f"{value:.1f}"


def fragment(run, slow, fast, counts, sources):
    low, high = LEAD_AIM
    fast_leads = {lead["macro"]: lead for lead in fast["leads"]}
    pair_rows = []
    for lead in slow["leads"]:
        at_fast = fast_leads[lead["macro"]]["lead"]
        within = "yes" if low <= at_fast <= high else "no"
        pair_rows.append([literal(lead["macro"]), f"{at_fast:.1f}", f"{lead['lead']:.1f}",
                          f"{low:.0f} to {high:.0f}", within])

    path_rows = []
    for path in slow["paths"]:
        skew = "n/a" if path["skew"] is None else f"{path['skew']:.1f}"
        path_rows.append([literal(path["start"]), literal(path["end"]), f"{path['slack']:.1f}",
                          ps(path["launch"]), ps(path["capture"]), skew, f"{path['pessimism']:.1f}"])

    hold_rows = [[literal(master), str(named), str(other), str(named + other)]
                 for master, (named, other) in sorted(counts.items())]
    total = [sum(x) for x in zip(*counts.values())]
    hold_rows.append(["total", str(total[0]), str(total[1]), str(sum(total))])

    lines = [f".. generated by scripts/clock_record.py for {run} from {', '.join(sources)}", ""]
    lines += [f"Macro clock lead in {run}, in ps: the earliest rising clock arrival among the registers "
              f"that launch into either macro of the pair, less the arrival at the macro's clock pin, both "
              f"early arrivals. The aim is {low:.0f} to {high:.0f} ps at FF.", ""]
    lines += table(["macro", "lead FF", "lead SS", "aim", "within aim"], pair_rows) + [""]
    lines += [f"Ten worst setup paths of {run} in func at SS, in ps. Launch is the late clock arrival "
              f"at the launching register, capture the early one at the capturing register, and the skew "
              f"is capture less launch, before the timer removes the clock reconvergence pessimism of the "
              f"last column. A path from or to a port has no register at that end.", ""]
    lines += table(["startpoint", "endpoint", "slack", "launch", "capture", "skew", "pessimism"],
                   path_rows) + [""]
    lines += [f"Hold cells of {run}: every instance of HB1xp67 to HB4xp67 and every buffer named "
              f"hold<N> by the router's hold repair, spare cells left out.", ""]
    lines += table(["cell", "named hold<N>", "other names", "count"], hold_rows) + [""]
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="record of clock_record.tcl at SS")
    parser.add_argument("--ff", required=True, help="record of clock_record.tcl at FF")
    parser.add_argument("--netlist", required=True, help="routed netlist of the run")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--output", required=True, help="RST fragment to write")
    args = parser.parse_args(argv)
    try:
        slow = read_record(args.ss)
        fast = read_record(args.ff)
        for record, corner, path in ((slow, "SS", args.ss), (fast, "FF", args.ff)):
            if record["corner"] != corner:
                raise RecordError(f"{path}: corner {record['corner']}, {corner} expected")
            if not os.path.exists(record["netlist"]) or not os.path.samefile(record["netlist"], args.netlist):
                raise RecordError(f"{path}: timed {record['netlist']}, not {args.netlist}")
        check_paths(slow, args.ss)
        slow_macros = sorted(lead["macro"] for lead in slow["leads"])
        if slow_macros != sorted(lead["macro"] for lead in fast["leads"]) or len(set(slow_macros)) != len(slow_macros):
            raise RecordError("the SS and FF records list different macros")
        counts = count_hold_cells(args.netlist)
    except RecordError as error:
        print(f"clock_record: FAIL: {error}", file=sys.stderr)
        return 1

    sources = [args.ss, args.ff, args.netlist]
    lines = fragment(args.run, slow, fast, counts, sources)
    # one parasitics file for both corners carries one corner's wire delays into the other
    if os.path.exists(slow["parasitics"]) and os.path.exists(fast["parasitics"]) \
            and os.path.samefile(slow["parasitics"], fast["parasitics"]):
        lines += [f"Both corners were timed with the same parasitics ({os.path.realpath(slow['parasitics'])}), so the FF "
                  f"figures are not those of the FF extraction.", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"clock_record: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Account for the cells from the synthesized netlist to the routed layout, and count the clock gates."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_netlist import NetlistError, read_def_components, read_verilog, top_module
from lef_cells import read_lef

DRIVE = re.compile(r"x(p?[0-9]+(p[0-9]+)?)f?$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# families that resizing may swap for one another
SAME_FUNCTION = {"CKINVDC": "INV", "HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF"}


def family(master):
    base = FLAVOUR.sub("", master)
    if base == master:
        return master
    return DRIVE.sub("", base)


def function(master):
    name = family(master)
    return SAME_FUNCTION.get(name, name)


BUFFERS = {"BUF"}
BUFFERS_AND_INVERTERS = {"BUF", "INV"}
NOT_LOGIC = {"SDFH", "DFFHQN", "DLL", "DHL", "ICG", "TIEHI", "TIELO", "TAPCELL", "FILLER", "DECAP"}

# rows of the account, in table order
ROWS = [
    ("lockup", "lockup latches", "``scan_lockup_*``"),
    ("tree", "clock-tree buffers", "``clkbuf_*``, tree builder"),
    ("sram_clock", "clock-tree buffers", "``sram_clock_buffer_*``"),
    ("fabric_delay", "clock-tree buffers", "``fabric_clock_delay_*``"),
    ("gate_clone", "clock gate clones", "ICG cells not in synthesis"),
    ("hold", "hold buffers", "``hold*``"),
    ("rebuffer", "setup repair", "``rebuffer*``"),
    ("remap", "setup repair", "``remap*``, rebuilt logic"),
    ("removed", "setup repair", "synthesized cells taken out"),
    ("port", "port buffers", "``input*``, ``output*``"),
    ("eco_port", "port buffers", "``port_buffer*``, ECO"),
    ("scan_port", "port buffers", "``scan_in_buffer_*``, ``scan_out_buffer_*``"),
    ("tie", "tie cells", "TIEHI and TIELO cells"),
    ("scan_enable", "anything else", "``scan_enable_buffer_*``, scan enable tree"),
    ("slew", "anything else", "``load_slew*``, slew and load repair"),
]

# An inserted cell is known by its name and must also have a master of the
# expected function, so a name that a tool reuses for another kind of cell fails.
NAMED = [
    ("lockup", re.compile(r"scan_lockup_\d+"), lambda name: name in ("DLL",)),
    ("tree", re.compile(r"clkbuf_\w+"), lambda name: name in BUFFERS_AND_INVERTERS),
    ("sram_clock", re.compile(r"sram_clock_buffer_\d+"), lambda name: name in BUFFERS),
    ("fabric_delay", re.compile(r"fabric_clock_delay_\d+"), lambda name: name in BUFFERS),
    ("hold", re.compile(r"hold\d+"), lambda name: name in BUFFERS),
    ("rebuffer", re.compile(r"rebuffer\d+"), lambda name: name in BUFFERS_AND_INVERTERS),
    ("remap", re.compile(r"remap\d+"), lambda name: name not in NOT_LOGIC),
    ("port", re.compile(r"(input|output)\d+"), lambda name: name in BUFFERS),
    ("eco_port", re.compile(r"port_buffer\d+"), lambda name: name in BUFFERS),
    ("scan_port", re.compile(r"scan_(in|out)_buffer_\d+"), lambda name: name in BUFFERS),
    ("scan_enable", re.compile(r"scan_enable_buffer_\d+_\d+"), lambda name: name in BUFFERS),
    ("slew", re.compile(r"load_slew\d+"), lambda name: name in BUFFERS),
]


class AccountError(Exception):
    pass


def physical(master):
    name = family(master)
    if name == "TAPCELL":
        return "taps"
    if name in ("FILLER", "DECAP"):
        return "fill"
    return None


def inserted_kind(name, master):
    """Row of a cell that synthesis did not make, or None."""
    for kind, pattern, fits in NAMED:
        if pattern.fullmatch(name):
            return kind if fits(function(master)) else None
    if function(master) in ("TIEHI", "TIELO"):
        return "tie"
    if function(master) == "ICG":
        return "gate_clone"
    return None


class Snapshot:
    def __init__(self, label, masters, source):
        self.label = label
        self.masters = masters
        self.source = source


def read_snapshot(label, path, lef):
    components = read_def_components(path)
    masters = {}
    for name, master in components:
        if name in masters:
            raise AccountError(f"{path}: component {name} appears twice")
        masters[name] = master
    unknown = sorted({master for master in masters.values() if master not in lef})
    if unknown:
        raise AccountError(f"{path}: masters missing from the LEF files: {', '.join(unknown[:10])}")
    return Snapshot(label, masters, path)


def is_macro(master, lef):
    return lef[master].cell_class.startswith("BLOCK")


def account(snapshots, lef):
    """Net change of each row in each step, with the scan swaps and resizes."""
    synthesized = snapshots[0].masters
    steps = []
    unknown = []
    for previous, current in zip(snapshots, snapshots[1:]):
        change = Counter()
        for name, master in current.masters.items():
            old = previous.masters.get(name)
            if old is None:
                apart = physical(master)
                if apart:
                    change[apart] += 1
                    continue
                if is_macro(master, lef):
                    raise AccountError(f"{current.source}: macro {name} ({master}) is not in the synthesized netlist")
                kind = inserted_kind(name, master) if name not in synthesized else None
                if kind is None:
                    unknown.append(f"{name} ({master}), new in {current.label}")
                    continue
                change[kind] += 1
            elif old != master:
                if family(old) == "DFFHQN" and family(master) == "SDFH":
                    change["swapped"] += 1
                elif function(old) == function(master):
                    change["resized"] += 1
                else:
                    unknown.append(f"{name} changed from {old} to {master} in {current.label}")
        for name, master in previous.masters.items():
            if name in current.masters:
                continue
            apart = physical(master)
            if apart:
                change[apart] -= 1
            elif is_macro(master, lef):
                raise AccountError(f"{current.source}: macro {name} ({master}) is missing")
            elif name in synthesized:
                change["tie" if function(master) in ("TIEHI", "TIELO") else "removed"] -= 1
            else:
                kind = inserted_kind(name, master)
                if kind is None:
                    unknown.append(f"{name} ({master}), taken out in {current.label}")
                    continue
                change[kind] -= 1
        steps.append(change)
    if unknown:
        listed = "\n  ".join(unknown[:20])
        raise AccountError(f"{len(unknown)} cells of no known kind, first {min(20, len(unknown))}:\n  {listed}")
    return steps


def standard_cells(masters, lef):
    return sum(1 for master in masters.values() if not physical(master) and not is_macro(master, lef))


def final_resized(synthesized, final):
    resized = 0
    for name, master in synthesized.items():
        new = final.get(name)
        if new and new != master and not (family(master) == "DFFHQN" and family(new) == "SDFH"):
            resized += 1
    return resized


# clock gates

class ClockTracer:
    def __init__(self, module, lef, clocks):
        self.clocks = set(clocks)
        self.drivers = {}
        self.instances = module.instances
        for instance in module.instances:
            cell = lef.get(instance.master)
            if cell is None:
                raise AccountError(f"master {instance.master} of {instance.name} is missing from the LEF files")
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise AccountError(f"{instance.name} ({instance.master}) has no pin {pin} in its LEF")
                if direction == "OUTPUT":
                    for bit in bits:
                        self.drivers[bit] = (instance, pin)
        for left, right in module.assigns:
            self.drivers[left] = (None, right)
        self.inputs = set()
        for name, direction in module.directions.items():
            if direction == "input":
                width = module.widths.get(name)
                if width is None:
                    self.inputs.add(name)
                else:
                    low, high = sorted(width)
                    self.inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        self.roots = {}

    def root(self, net):
        """(clock port, number of clock gates passed) behind a clock net."""
        path = []
        gates = 0
        while True:
            if net in self.roots:
                port, below = self.roots[net]
                gates += below
                break
            if net in self.inputs:
                if net not in self.clocks:
                    raise AccountError(f"a clock pin is reached from input {net}, which is not a listed clock")
                port = net
                break
            if net in path or len(path) > 200:
                raise AccountError(f"the clock net {net} is on a loop")
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise AccountError(f"clock net {net} has no driver")
            instance, pin = driver
            if instance is None:
                net = pin
                continue
            kind = function(instance.master)
            if kind == "ICG":
                gates += 1
                upstream = instance.pins.get("CLK", [])
            elif kind in BUFFERS_AND_INVERTERS:
                upstream = instance.pins.get("A", [])
            else:
                raise AccountError(f"clock net {net} is driven by {instance.name} ({instance.master})")
            if len(upstream) != 1:
                raise AccountError(f"{instance.name} has no single input net on its clock path")
            net = upstream[0]
        # cache each net on the path with the gates between it and the port
        passed = gates
        for step in path:
            self.roots[step] = (port, passed)
            instance, _ = self.drivers[step]
            if instance is not None and function(instance.master) == "ICG":
                passed -= 1
        return port, gates

    def clock_pin(self, instance):
        bits = instance.pins.get("CLK", [])
        if len(bits) != 1:
            raise AccountError(f"{instance.name} ({instance.master}) has no single net on CLK")
        return bits[0]

    def domains(self):
        result = {clock: Counter() for clock in sorted(self.clocks)}
        for instance in self.instances:
            kind = function(instance.master)
            if kind == "ICG":
                port, _ = self.root(self.clock_pin(instance))
                result[port]["gates"] += 1
            elif kind in ("SDFH", "DFFHQN") or kind.startswith("DFF"):
                port, gates = self.root(self.clock_pin(instance))
                result[port]["flops"] += 1
                if gates:
                    result[port]["gated"] += 1
        return result


# tables

def number(value, signed=False):
    if signed:
        return f"{value:+,}" if value else "0"
    return f"{value:,}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def account_table(snapshots, steps, lef, resized_total):
    start = standard_cells(snapshots[0].masters, lef)
    end = standard_cells(snapshots[-1].masters, lef)
    labels = [snapshot.label for snapshot in snapshots[1:]]
    staged = len(labels) > 1
    totals = Counter()
    for change in steps:
        totals.update(change)

    def row(kind, recognized, values, total, signed=True):
        cells = [number(value, signed) if value else "" for value in values] if staged else []
        return [kind, recognized] + cells + [total]

    blank = [""] * len(labels)
    rows = [row("synthesized", "standard cells of the netlist", blank, number(start))]
    rows.append(row("scan swap", "DFFHQN replaced by SDFH of the same name",
                    [change["swapped"] for change in steps], f"0 ({number(totals['swapped'])} replaced)", False))
    for kind, title, recognized in ROWS:
        rows.append(row(title, recognized, [change[kind] for change in steps], number(totals[kind], True)))
        if kind == "removed":
            rows.append(row(title, "resized or another Vt", [change["resized"] for change in steps],
                            f"0 ({number(resized_total)} synthesized cells)", False))
    counted = sum(totals[kind] for kind, _, _ in ROWS)
    if start + counted != end:
        raise AccountError(f"the rows add up to {start + counted:,} cells, the layout has {end:,}")
    rows.append(row("placed", "standard cells of the layout", blank, number(end)))
    masters = snapshots[-1].masters.values()
    apart = Counter(physical(master) for master in masters if physical(master))
    rows.append(row("taps, apart", "TAPCELL", blank, number(apart["taps"])))
    rows.append(row("fill, apart", "FILLER and DECAP cells", blank, number(apart["fill"])))
    rows.append(row("macros, apart", "LEF class BLOCK", blank,
                    number(sum(1 for master in masters if is_macro(master, lef)))))
    header = ["kind", "recognized by"] + (labels if staged else []) + ["cells"]
    return rst_table(header, rows)


def gate_table(results):
    header = ["domain", "netlist", "clock gates", "flops", "behind a gate", "share"]
    rows = []
    for label, domains in results:
        for clock, counts in domains.items():
            share = 100.0 * counts["gated"] / counts["flops"] if counts["flops"] else 0.0
            rows.append([clock, label, number(counts["gates"]), number(counts["flops"]),
                         number(counts["gated"]), f"{share:.1f}%"])
    rows.sort(key=lambda row: row[0])
    return rst_table(header, rows)


def parse_stage(text):
    label, separator, path = text.partition("=")
    if not separator or not label or not path:
        raise argparse.ArgumentTypeError(f"expected LABEL=DEF, got {text!r}")
    return label, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--layout", required=True, help="DEF of the final layout")
    parser.add_argument("--netlist", required=True, help="netlist of the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--stage", type=parse_stage, action="append", default=[],
                        help="LABEL=DEF of an intermediate stage, in flow order")
    parser.add_argument("--label", default="final", help="name of the final layout's column")
    parser.add_argument("--clock", action="append", help="clock ports, default core_clk and fabric_clk")
    parser.add_argument("--output", help="RST file to write as well")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk", "fabric_clk"]

    try:
        lef = read_lef(args.lef)
        synth_module = top_module(read_verilog(args.synth))
        synthesized = {}
        for instance in synth_module.instances:
            if instance.master not in lef:
                raise AccountError(f"{args.synth}: master {instance.master} is missing from the LEF files")
            synthesized[instance.name] = instance.master
        snapshots = [Snapshot("synthesis", synthesized, args.synth)]
        for label, path in args.stage:
            snapshots.append(read_snapshot(label, path, lef))
        snapshots.append(read_snapshot(args.label, args.layout, lef))

        final_module = top_module(read_verilog(args.netlist))
        netlist_masters = {instance.name: instance.master for instance in final_module.instances}
        layout_masters = {name: master for name, master in snapshots[-1].masters.items() if not physical(master)}
        if netlist_masters != layout_masters:
            missing = sorted(set(layout_masters) - set(netlist_masters))
            extra = sorted(set(netlist_masters) - set(layout_masters))
            differ = sorted(name for name in set(netlist_masters) & set(layout_masters)
                            if netlist_masters[name] != layout_masters[name])
            raise AccountError(f"{args.netlist} does not match {args.layout}: {len(missing)} cells only in the DEF "
                               f"({', '.join(missing[:3])}), {len(extra)} only in the netlist ({', '.join(extra[:3])}), "
                               f"{len(differ)} with another master ({', '.join(differ[:3])})")

        steps = account(snapshots, lef)
        table = account_table(snapshots, steps, lef, final_resized(synthesized, snapshots[-1].masters))
        gates = gate_table([("synthesized", ClockTracer(synth_module, lef, clocks).domains()),
                            (args.label, ClockTracer(final_module, lef, clocks).domains())])
    except (AccountError, NetlistError, OSError) as error:
        print(f"cell_account: FAIL: {error}")
        return 1

    sources = ", ".join(str(snapshot.source) for snapshot in snapshots)
    text = (f".. generated by scripts/cell_account.py from {sources}\n\n{table}\n\n"
            f".. generated by scripts/cell_account.py from {args.synth}, {args.netlist}\n\n{gates}\n")
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

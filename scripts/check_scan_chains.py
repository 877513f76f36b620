#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist and hold it to the flow's scan report."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_netlist import BUFFER, INVERTER, LOCKUP, SCAN_FLOP, NetlistError, read_verilog, top_module

PLAIN_FLOP = re.compile(r"^DFF")

REPORT_CHAIN = re.compile(r"^chain (\d+) length (\d+) lockups (\d+) head (\S+) tail (\S+)$")
REPORT_TOTAL = re.compile(r"^flops (\d+) mean ([0-9.]+) spread ([0-9.]+)$")


def read_report(path):
    chains = {}
    total = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_CHAIN.match(line)
        if match:
            chain, length, lockups, head, tail = match.groups()
            chains[int(chain)] = {"length": int(length), "lockups": int(lockups),
                                  "head": head.replace("\\", ""), "tail": tail.replace("\\", "")}
            continue
        match = REPORT_TOTAL.match(line)
        if match:
            total = int(match.group(1))
            continue
        raise NetlistError(f"{path}:{number}: cannot read {line!r}")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise NetlistError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    if total is None:
        raise NetlistError(f"{path}: no flop total")
    if total != sum(chain["length"] for chain in chains.values()):
        raise NetlistError(f"{path}: the flop total {total} is not the sum of the chain lengths")
    return chains


class Connectivity:
    def __init__(self, module):
        self.module = module
        self.loads = defaultdict(list)
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                for bit in bits:
                    self.loads[bit].append((instance, pin))
        outputs = {name for name, direction in module.directions.items() if direction == "output"}
        self.output_bits = set()
        for name in outputs:
            width = module.widths.get(name)
            if width is None:
                self.output_bits.add(name)
            else:
                low, high = sorted(width)
                self.output_bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        for left, right in module.assigns:
            self.loads[right].append((None, left))

    def endpoints(self, net):
        """SI pins, latch inputs and scan outputs that a net reaches through buffers and inverters."""
        routes = defaultdict(set)
        targets = {}
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, depth = pending.pop()
            if (current, inversions % 2) in seen or depth > 64:
                continue
            seen.add((current, inversions % 2))
            if current in self.output_bits and current.startswith("scan_out["):
                routes[current].add(inversions)
                targets[current] = ("port", current)
            for instance, pin in self.loads.get(current, []):
                if instance is None:
                    pending.append((pin, inversions, depth + 1))
                    continue
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    routes[instance.name].add(inversions)
                    targets[instance.name] = ("flop", instance)
                elif LOCKUP.match(master) and pin == "D":
                    routes[instance.name].add(inversions)
                    targets[instance.name] = ("latch", instance)
                elif BUFFER.match(master) and pin == "A":
                    for bit in instance.pins.get("Y", []):
                        pending.append((bit, inversions, depth + 1))
                elif INVERTER.match(master) and pin == "A":
                    for bit in instance.pins.get("Y", []):
                        pending.append((bit, inversions + 1, depth + 1))
        return [(*targets[name], inversions) for name in sorted(routes) for inversions in sorted(routes[name])]


def output_of(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise NetlistError(f"{instance.name} has no single net on {pin}")
    return bits[0]


def trace(connectivity, chain):
    """Flops, lockup latches and inversions from scan_in[chain] to scan_out[chain], or a problem."""
    flops = []
    lockups = 0
    inversions = 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        found = connectivity.endpoints(net)
        if not found:
            return flops, lockups, inversions, f"breaks after {len(flops)} flops, at net {net}"
        if len(found) > 1:
            names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found)
            return flops, lockups, inversions, f"forks after {len(flops)} flops, at net {net} into {names}"
        what, target, passed = found[0]
        inversions += passed
        if what == "port":
            if target != f"scan_out[{chain}]":
                return flops, lockups, inversions, f"ends on {target}"
            return flops, lockups, inversions, None
        if target.name in visited:
            return flops, lockups, inversions, f"loops back to {target.name}"
        visited.add(target.name)
        if what == "flop":
            flops.append(target)
            inversions += 1
            net = output_of(target, "QN")
        else:
            lockups += 1
            net = output_of(target, "Q")


def write_plusargs(path, report):
    # SDFH has QN only, so a chain inverts once a stage
    lines = [f"+chains={len(report)}"]
    for chain, entry in sorted(report.items()):
        lines.append(f"+chain_length_{chain}={entry['length']}")
        lines.append(f"+chain_invert_{chain}={entry['length'] % 2}")
    Path(path).write_text("\n".join(lines) + "\n")


def check(netlist, report, unscanned=()):
    problems = []
    top = top_module(read_verilog(netlist))
    connectivity = Connectivity(top)

    scan_flops = {instance.name for instance in top.instances if SCAN_FLOP.match(instance.master)}
    plain = sorted(instance.name for instance in top.instances if PLAIN_FLOP.match(instance.master))
    # a pattern that names no flop means that the listed set has changed
    for pattern in unscanned:
        named = [name for name in plain if fnmatch.fnmatchcase(name, pattern)]
        print(f"scan-chains: {len(named)} flops left unscanned as {pattern}")
        if not named:
            problems.append(f"no plain flop is named {pattern}")
    plain = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)]
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")

    chained = set()
    for chain in sorted(report):
        expected = report[chain]
        flops, lockups, inversions, problem = trace(connectivity, chain)
        names = [flop.name for flop in flops]
        chained.update(names)
        print(f"scan-chains: chain {chain}: {len(flops)} flops, {lockups} lockup latches, "
              f"{inversions} inversions; the report gives {expected['length']} flops")
        if problem:
            problems.append(f"chain {chain} {problem}")
            continue
        if not flops:
            problems.append(f"chain {chain} holds no flop")
            continue
        if len(flops) != expected["length"]:
            problems.append(f"chain {chain} has {len(flops)} flops, the report {expected['length']}")
        if lockups != expected["lockups"]:
            problems.append(f"chain {chain} has {lockups} lockup latches, the report {expected['lockups']}")
        if names[0] != expected["head"] or names[-1] != expected["tail"]:
            problems.append(f"chain {chain} runs from {names[0]} to {names[-1]}, the report from "
                            f"{expected['head']} to {expected['tail']}")
        if inversions % 2 != len(flops) % 2:
            problems.append(f"chain {chain} has inverters besides its flops, so its output polarity "
                            f"is not that of {len(flops)} stages")

    left_out = scan_flops - chained
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, first {sorted(left_out)[0]}")
    print(f"scan-chains: {len(chained)} of {len(scan_flops)} scan flops on {len(report)} chains")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--plusargs", type=Path, help="where to write the chain lengths for the shift simulation")
    parser.add_argument("--unscanned", action="append", default=[], metavar="PATTERN",
                        help="plain flops that stay off the chains, by instance name pattern, such as 'spare_*'")
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        if args.plusargs:
            write_plusargs(args.plusargs, report)
        problems = check(args.netlist, report, args.unscanned)
    except (NetlistError, OSError) as error:
        problems = [str(error)]

    for problem in problems:
        print(f"scan-chains: FAIL {problem}")
    print(f"scan-chains: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

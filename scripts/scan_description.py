#!/usr/bin/env python3
"""Write each scan chain of the routed netlist as traced: ports, length, domains, lockup latch and order."""

import argparse
import sys
from pathlib import Path

from check_netlist import BUFFER, INVERTER, NetlistError, read_verilog, top_module
from check_scan_chains import Connectivity, output_of, read_report, trace

CLOCK_GATE_PREFIX = "ICG"


class ClockTrace:
    """The clock port behind each clock pin, through buffers, inverters and clock gates."""

    def __init__(self, module):
        self.inputs = {name for name, direction in module.directions.items() if direction == "input"}
        self.drivers = {}
        for instance in module.instances:
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                outputs, upstream = ("Y",), "A"
            elif instance.master.startswith(CLOCK_GATE_PREFIX):
                outputs, upstream = ("GCLK",), "CLK"
            else:
                continue
            for pin in outputs:
                for bit in instance.pins.get(pin, []):
                    self.drivers[bit] = instance.pins.get(upstream, [None])[0]
        self.found = {}

    def port(self, net):
        seen = []
        while net not in self.inputs:
            if net in self.found:
                return self.found[net]
            seen.append(net)
            upstream = self.drivers.get(net)
            if upstream is None or len(seen) > 200:
                raise NetlistError(f"clock net {seen[0]} reaches no clock port (stops at {net})")
            net = upstream
        for name in seen:
            self.found[name] = net
        return net


def describe(netlist, report):
    top = top_module(read_verilog(netlist))
    connectivity = Connectivity(top)
    clocks = ClockTrace(top)
    chains = []
    for chain in sorted(report):
        flops, lockups, inversions, problem = trace(connectivity, chain)
        if problem:
            raise NetlistError(f"chain {chain} {problem}")
        if len(flops) != report[chain]["length"] or lockups != report[chain]["lockups"]:
            raise NetlistError(f"chain {chain}: {len(flops)} flops and {lockups} lockup latches traced, "
                               f"the flow's report gives {report[chain]['length']} and {report[chain]['lockups']}")
        if (flops[0].name, flops[-1].name) != (report[chain]["head"], report[chain]["tail"]):
            raise NetlistError(f"chain {chain} runs from {flops[0].name} to {flops[-1].name}, the flow's report "
                               f"from {report[chain]['head']} to {report[chain]['tail']}")
        domains = [clocks.port(flop.pins["CLK"][0]) for flop in flops]
        changes = [index for index in range(1, len(domains)) if domains[index] != domains[index - 1]]
        latches = []
        for index in range(1, len(flops)):
            found = connectivity.endpoints(output_of(flops[index - 1], "QN"))
            latches.extend(target.name for what, target, _ in found if what == "latch")
        chains.append({"chain": chain, "flops": flops, "domains": domains, "changes": changes,
                       "latches": latches, "lockups": lockups, "inversions": inversions})
    return chains


def write(chains, path):
    lines = ["chain  scan_in       scan_out       length  domains                             lockup latch        "
             "scan_out polarity"]
    for entry in chains:
        chain = entry["chain"]
        domains = entry["domains"]
        runs = []
        start = 0
        for index in entry["changes"] + [len(domains)]:
            runs.append(f"{domains[start]} {index - start}")
            start = index
        latch = ", ".join(entry["latches"]) or "-"
        polarity = "inverted" if entry["inversions"] % 2 else "same"
        lines.append(f"{chain:<6} {f'scan_in[{chain}]':<13} {f'scan_out[{chain}]':<14} {len(domains):<7} "
                     f"{', then '.join(runs):<35} {latch:<19} {polarity}")
    for entry in chains:
        lines.append("")
        lines.append(f"chain {entry['chain']}, from scan_in[{entry['chain']}]")
        for position, (flop, domain) in enumerate(zip(entry["flops"], entry["domains"]), 1):
            if position - 1 in entry["changes"]:
                lines.append(f"  lockup {', '.join(entry['latches'])}")
            lines.append(f"  {position:>5} {flop.name} {domain}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path, help="the flow's scan chain report")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        chains = describe(args.netlist, read_report(args.report))
        for entry in chains:
            if len(entry["changes"]) != len(entry["latches"]):
                raise NetlistError(f"chain {entry['chain']} changes clock {len(entry['changes'])} times "
                                   f"with {len(entry['latches'])} lockup latches")
        write(chains, args.out)
    except (NetlistError, OSError) as error:
        print(f"scan-description: FAIL {error}", file=sys.stderr)
        return 1
    flops = sum(len(entry["flops"]) for entry in chains)
    print(f"scan-description: {len(chains)} chains, {flops} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

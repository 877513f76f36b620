#!/usr/bin/env python3
"""Order scan flops by clock gate and leaf, and cut the order into chains."""

import argparse
import math
import sys
from collections import defaultdict


class Flop:
    def __init__(self, fields):
        self.name, x, y, self.domain, self.gate, self.leaf, arrival, synchronizer = fields
        self.x = float(x)
        self.y = float(y)
        self.arrival = float(arrival)
        self.synchronizer = synchronizer == "1"


def read_flops(path):
    flops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"{path}:{number}: expected 8 fields, found {len(fields)}")
            flops.append(Flop(fields))
    return flops


def distance(point, flop):
    return abs(point[0] - flop.x) + abs(point[1] - flop.y)


def centroid(flops):
    return (sum(flop.x for flop in flops) / len(flops), sum(flop.y for flop in flops) / len(flops))


# A hop into a flop clocked later than the one before it loses that much hold
# slack, so such a hop costs weight um for each ps past the tolerance. Hops to
# a flop clocked earlier gain hold and cost only their length.
def hop_cost(point, arrival, group_point, group_arrival, weight, tolerance):
    late = max(0.0, group_arrival - arrival - tolerance)
    return abs(point[0] - group_point[0]) + abs(point[1] - group_point[1]) + weight * late


def order_groups(groups, point, arrival, weight, tolerance):
    remaining = dict(groups)
    order = []
    while remaining:
        key = min(remaining, key=lambda name: hop_cost(point, arrival, remaining[name][0],
                                                       remaining[name][1], weight, tolerance))
        order.append(key)
        point, arrival = remaining.pop(key)[2:4]
    return order


def order_leaf(flops, point):
    remaining = list(flops)
    order = []
    while remaining:
        index = min(range(len(remaining)), key=lambda i: distance(point, remaining[i]))
        flop = remaining.pop(index)
        order.append(flop)
        point = (flop.x, flop.y)
    return order


def order_domain(flops, point, arrival, weight, tolerance):
    gates = defaultdict(lambda: defaultdict(list))
    for flop in flops:
        gates[flop.gate][flop.leaf].append(flop)

    # each group: entry point, entry arrival, exit point, exit arrival
    def summary(members):
        where = centroid(members)
        mean = sum(flop.arrival for flop in members) / len(members)
        return (where, mean, where, mean)

    gate_groups = {gate: summary([flop for leaf in leaves.values() for flop in leaf])
                   for gate, leaves in gates.items()}
    order = []
    for gate in order_groups(gate_groups, point, arrival, weight, tolerance):
        leaves = gates[gate]
        leaf_groups = {leaf: summary(members) for leaf, members in leaves.items()}
        for leaf in order_groups(leaf_groups, point, arrival, weight, tolerance):
            members = order_leaf(leaves[leaf], point)
            order += members
            point = (members[-1].x, members[-1].y)
            arrival = members[-1].arrival
    return order, point, arrival


# A chain must not end on a synchronizer, whose first stage would drive the
# scan output, and the flop ahead of a lockup latch must not be one either,
# since the latch's data pin is no scan pin that scan_en turns off.
def move_synchronizer_back(piece, end, domain):
    if not piece[end].synchronizer:
        return True
    for index in range(end - 1, -1, -1):
        if not piece[index].synchronizer and piece[index].domain == domain:
            piece[index], piece[end] = piece[end], piece[index]
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="name x y domain gate leaf arrival synchronizer, one flop a line")
    parser.add_argument("chains", help="output, one chain a line")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--first-domain", required=True)
    parser.add_argument("--weight", type=float, required=True, help="um of wire per ps of hold lost")
    parser.add_argument("--tolerance", type=float, required=True, help="ps of clock lateness taken for free")
    args = parser.parse_args()

    flops = read_flops(args.flops)
    domains = sorted({flop.domain for flop in flops}, key=lambda name: name != args.first_domain)
    if args.first_domain not in domains:
        sys.exit(f"no flop is clocked from {args.first_domain}")

    order = []
    point = (0.0, 0.0)
    for domain in domains:
        members, point, _ = order_domain([flop for flop in flops if flop.domain == domain],
                                         point, math.inf, args.weight, args.tolerance)
        order += members

    total = len(order)
    pieces = [order[chain * total // args.count:(chain + 1) * total // args.count] for chain in range(args.count)]
    for chain, piece in enumerate(pieces):
        if not move_synchronizer_back(piece, len(piece) - 1, piece[-1].domain):
            sys.exit(f"chain {chain} can only end on a synchronizer")
        changes = [index for index in range(1, len(piece)) if piece[index].domain != piece[index - 1].domain]
        if len(changes) > 1:
            sys.exit(f"chain {chain} changes clock domain {len(changes)} times")
        if changes and not move_synchronizer_back(piece, changes[0] - 1, piece[changes[0] - 1].domain):
            sys.exit(f"chain {chain} reaches its lockup latch only from synchronizers")

    with open(args.chains, "w") as handle:
        for piece in pieces:
            handle.write(" ".join(flop.name for flop in piece) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Stand-in for the handshake's hierarchy, so that the status release bench runs on a flat netlist."""

import argparse
import itertools
import re
import sys

from eco_patch import Netlist, PatchError, Simulation, View, bitwise, parse_function, read_liberty, register_base

STATUS = "u_status_sync."
END_BITS = 43

# registers that the bench writes, by their rtl names under the handshake, with widths.
# the pending count takes its width from the netlist (two bits in release 1.1, eight in
# releases 1.2 and 1.3)
REGISTERS = [
    ("pending_count", None),
    ("toggle", 1),
    ("u_toggle_sync.first_stage", 1),
    ("u_toggle_sync.sync_out", 1),
    ("copied", 1),
    ("u_copied_sync.first_stage", 1),
    ("u_copied_sync.sync_out", 1),
    ("pending_value", END_BITS),
    ("held_value", END_BITS),
]

# besides the strobe, the count and the pending gate read only the handshake's own
# registers and the core's two reset synchronizers
COUNT_SOURCES = (STATUS, "u_core_reset_sync.", "u_fabric_reset_core_sync.")

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def escaped(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


class Graph:
    def __init__(self, view, cells):
        self.view = view
        self.cells = cells
        self.netlist = view.netlist
        self.trees = {}

    def master(self, instance):
        return self.cells[self.netlist.masters[instance]]

    def tree(self, instance, pin):
        key = (self.netlist.masters[instance], pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[key[0]].outputs[pin])
        return self.trees[key]

    def driver(self, net):
        return self.view.driver.get(net)

    def sequential(self, instance):
        return self.view.is_sequential(instance)

    def inputs(self, instance):
        pins = self.netlist.instances[instance]
        return [pins[pin] for pin in self.master(instance).inputs if pin in pins]

    # the net at the head of a chain of buffers and inverters, and whether the chain inverts
    def root(self, net):
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.netlist.assigns and self.driver(net) is None:
                net = self.netlist.assigns[net]
                continue
            driver = self.driver(net)
            if driver is None or self.sequential(driver[0]):
                break
            instance, pin = driver
            tree = self.tree(instance, pin)
            if tree[0] == "not" and tree[1][0] == "var":
                inverted ^= 1
                tree = tree[1]
            elif tree[0] != "var":
                break
            net = self.netlist.instances[instance][tree[1]]
        return net, inverted

    def reference(self, net):
        driver = self.driver(net)
        if driver is None:
            raise PatchError(f"net {net} has no driver to force")
        return f"{escaped(driver[0])}.{driver[1]}"


def exclusive_cells(graph, status_registers):
    """Combinational cells whose every load is a handshake register or another such cell."""
    view = graph.view
    candidates = set()
    stack = [net for instance in status_registers for net in graph.inputs(instance)]
    while stack:
        driver = graph.driver(stack.pop())
        if driver is None or graph.sequential(driver[0]) or driver[0] in candidates:
            continue
        candidates.add(driver[0])
        stack.extend(graph.inputs(driver[0]))

    exclusive = set()
    changed = True
    while changed:
        changed = False
        for instance in candidates - exclusive:
            outputs = [net for pin, net in view.netlist.instances[instance].items()
                       if pin in graph.master(instance).outputs]
            loads = [load for output in outputs for load, _ in view.loads.get(output, [])]
            if loads and all(load in status_registers or load in exclusive for load in loads):
                exclusive.add(instance)
                changed = True
    return exclusive


class Cone:
    """The logic in front of one register input, down to the nets that the exclusive
    cells take from elsewhere, each named by its root."""

    def __init__(self, graph, exclusive, net):
        self.graph = graph
        self.exclusive = exclusive
        self.net = net
        self.leaves = {}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = graph.driver(current)
            if driver and driver[0] in exclusive:
                stack.extend(graph.inputs(driver[0]))
            else:
                self.leaves[current] = graph.root(current)
        self.roots = sorted({root for root, _ in self.leaves.values()})

    def evaluate(self, values, full):
        """The input's value as a word, from words on the roots."""
        graph = self.graph
        known = {}

        def value(net):
            if net in known:
                return known[net]
            if net in self.leaves:
                root, inverted = self.leaves[net]
                result = values[root] ^ (full if inverted else 0)
            elif net in ("1'b0", "1'b1"):
                result = full if net == "1'b1" else 0
            else:
                instance, pin = graph.driver(net)
                pins = graph.netlist.instances[instance]
                inputs = {name: value(pins[name]) for name in graph.master(instance).inputs}
                result = bitwise(graph.tree(instance, pin), inputs, full)
            known[net] = result
            return result

        return value(self.net)

    def table(self, fixed):
        """Every combination of the roots not in fixed, as dicts, with the input's value."""
        free = [root for root in self.roots if root not in fixed]
        if len(free) > 12:
            raise PatchError(f"the cone of {self.net} reads {len(free)} nets")
        count = 1 << len(free)
        full = (1 << count) - 1
        words = {root: (full if value else 0) for root, value in fixed.items()}
        for index, root in enumerate(free):
            words[root] = sum(1 << row for row in range(count) if row >> index & 1)
        result = self.evaluate(words, full)
        for row in range(count):
            yield {root: row >> index & 1 for index, root in enumerate(free)}, result >> row & 1


def fan_in_registers(graph, net, stop):
    """Registers and ports behind a net, through combinational cells, up to the nets in stop."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in stop:
            continue
        seen.add(current)
        if current in graph.netlist.assigns and graph.driver(current) is None:
            stack.append(graph.netlist.assigns[current])
            continue
        driver = graph.driver(current)
        if driver is None:
            found.add(current if current not in ("1'b0", "1'b1") else None)
        elif graph.sequential(driver[0]):
            found.add(register_base(driver[0]))
        else:
            stack.extend(graph.inputs(driver[0]))
    found.discard(None)
    return found


def expression(tree, instance):
    kind = tree[0]
    if kind == "var":
        return f"{escaped(instance)}.{tree[1]}"
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"!{expression(tree[1], instance)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], instance)} {operator} {expression(tree[2], instance)})"


def choose(cone, strobe_root, strobe_level, self_root, others):
    """Values of the other roots for each strobe and value bit, such that the register takes
    the value under the strobe and holds without it. Values that serve with and without the
    strobe come first, so that a net moves only with the value."""
    def serves(fixed, strobe, bit):
        fixed = dict(fixed, **{strobe_root: strobe_level if strobe else 1 - strobe_level})
        # the register's own root is its QN, the complement of its content
        return all(result == (bit if strobe else 1 - row[self_root]) for row, result in cone.table(fixed))

    choices = {}
    for bit in (0, 1):
        assignments = [dict(zip(others, values)) for values in itertools.product((0, 1), repeat=len(others))]
        steady = [fixed for fixed in assignments if serves(fixed, 0, bit) and serves(fixed, 1, bit)]
        for strobe in (0, 1):
            good = steady or [fixed for fixed in assignments if serves(fixed, strobe, bit)]
            if not good:
                return None
            choices[strobe, bit] = good[0]
    return choices


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    view = View(Netlist(arguments.netlist), Simulation(cells, 64), arguments.netlist)
    graph = Graph(view, cells)

    # the handshake's registers by rtl name
    registers = {}
    for instance in view.netlist.instances:
        if graph.sequential(instance):
            registers.setdefault(register_base(instance), []).append(instance)
    status_registers = {instance for base, instances in registers.items() if base.startswith(STATUS)
                        for instance in instances}
    missing = []
    deposits = []
    for name, width in REGISTERS:
        if width is None:
            width = 0
            while STATUS + f"{name}[{width}]" in registers:
                width += 1
            if width < 2:
                missing.append(f"{STATUS}{name} ({width} bits)")
                continue
        bits = []
        for index in range(width):
            base = STATUS + (name if width == 1 else f"{name}[{index}]")
            instances = registers.get(base, [])
            if len(instances) != 1:
                missing.append(f"{base} ({len(instances)} flops)")
                continue
            if "QN" not in view.netlist.instances[instances[0]]:
                missing.append(f"{base} (no QN pin)")
                continue
            bits.append(instances[0])
        deposits.append((name, width, bits))
    gates = [instance for instance in status_registers if instance.startswith(STATUS + "u_pending_gate.")]
    if len(gates) != 1:
        missing.append(f"{STATUS}u_pending_gate ({len(gates)} clock gates)")
    if missing:
        raise PatchError("not exactly one register for " + ", ".join(missing))
    gate = gates[0]

    # the strobe is the one root that both the count and the pending gate read from
    # outside the handshake. a pending register may read it or its sources
    exclusive = exclusive_cells(graph, status_registers)
    pending = next(bits for name, _, bits in deposits if name == "pending_value")
    counts = next(bits for name, _, bits in deposits if name == "pending_count")
    pending_cones = [Cone(graph, exclusive, view.netlist.instances[flop]["D"]) for flop in pending]
    count_cones = [Cone(graph, exclusive, view.netlist.instances[flop]["D"]) for flop in counts]
    def shared_roots(gate_cone):
        common = set(gate_cone.roots)
        for cone in count_cones:
            common &= set(cone.roots)
        return {root for root in common if not (graph.driver(root) and graph.driver(root)[0] in status_registers)}

    # repair may merge the gate's enable logic with logic outside the handshake, so that
    # the enable's cone ends ahead of the strobe. its cone is then taken a gate further
    # back, up to three times, until the strobe is the one root that it shares
    gate_cells = set(exclusive)
    gate_cone = Cone(graph, gate_cells, view.netlist.instances[gate]["ENA"])
    common = shared_roots(gate_cone)
    for _ in range(3):
        if common:
            break
        extra = {graph.driver(root)[0] for root in gate_cone.roots
                 if graph.driver(root) and not graph.sequential(graph.driver(root)[0])
                 and graph.driver(root)[0] not in status_registers}
        if not extra - gate_cells:
            break
        gate_cells |= extra
        gate_cone = Cone(graph, gate_cells, view.netlist.instances[gate]["ENA"])
        common = shared_roots(gate_cone)
    if len(common) != 1:
        raise PatchError(f"{len(common)} nets from outside the handshake are read by both the count and the "
                         f"pending gate, where the strobe should be the only one: {', '.join(sorted(common))}")
    strobe = common.pop()
    if graph.driver(strobe) is None:
        raise PatchError(f"the strobe {strobe} has no driver")
    if not any(strobe in cone.roots for cone in pending_cones):
        raise PatchError(f"no pending register reads the strobe {strobe}")

    # the count and the gate read nothing else from outside the handshake
    for cone in count_cones + [gate_cone]:
        for root in cone.roots:
            if root == strobe:
                continue
            outside = sorted(name for name in fan_in_registers(graph, root, {strobe})
                             if not name.startswith(COUNT_SOURCES))
            if outside:
                raise PatchError(f"{cone.net} reads {root}, which comes from {', '.join(outside[:4])}")

    # the strobe's level, and the values of the other roots of each pending register
    selves = []
    for flop, cone in zip(pending, pending_cones):
        own = graph.root(view.netlist.instances[flop]["QN"])[0]
        if own not in cone.roots:
            raise PatchError(f"{flop} does not hold its value through its own input")
        selves.append(own)
    plans = {}
    for level in (0, 1):
        plan = []
        for cone, own in zip(pending_cones, selves):
            others = [root for root in cone.roots if root not in (strobe, own)]
            choices = choose(cone, strobe, level, own, others)
            if choices is None:
                break
            plan.append((others, choices))
        else:
            plans[level] = plan
    if len(plans) != 1:
        raise PatchError(f"the strobe {strobe} selects the pending value at {len(plans)} levels")
    level, plan = plans.popitem()
    for fixed, result in gate_cone.table({strobe: level}):
        if not result:
            raise PatchError(f"the strobe {strobe} does not open the pending gate")

    forces = {}
    for bit, (others, choices) in enumerate(plan):
        for root in others:
            driver = graph.driver(root)
            if driver is None or driver[0] in status_registers:
                raise PatchError(f"pending_value[{bit}] reads {root}, which cannot be forced")
            if root in forces:
                raise PatchError(f"{root} is read by pending_value[{forces[root][0]}] and [{bit}]")
            table = {key: fixed[root] for key, fixed in choices.items()}
            forces[root] = (bit, table)

    # the strobe as the netlist computes it, from the inputs of its driver
    instance, pin = graph.driver(strobe)
    if graph.sequential(instance):
        strobe_value = f"{escaped(instance)}.{pin}"
    else:
        strobe_value = expression(graph.tree(instance, pin), instance)
    if not level:
        strobe_value = f"!{strobe_value}"

    lines = [f"// generated by scripts/status_release_shadow.py from {arguments.netlist}", ""]
    lines += [
        "module status_release_stage;",
        "  logic first_stage;",
        "  logic sync_out;",
        "endmodule",
        "",
        "module status_release_shadow;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
    ]
    for name, width, _ in deposits:
        if "." not in name:
            lines.append(f"  logic {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    lines += [
        "  status_release_stage u_toggle_sync ();",
        "  status_release_stage u_copied_sync ();",
        "",
        f"  wire [{END_BITS - 1}:0] end_value;",
        "  wire stripe_end;",
        "",
        f"  assign stripe_end = {strobe_value};",
        "",
        "  // deposits, each with one private clock edge",
    ]
    for name, width, bits in deposits:
        lines.append(f"  always @({name}) begin")
        cells_of = [f"{escaped(flop)}" for flop in bits]
        for index, cell in enumerate(cells_of):
            bit = name if width == 1 else f"{name}[{index}]"
            lines.append(f"    force {cell}.int_fwire_d = !{bit};")
            lines.append(f"    force {cell}.delayed_CLK = 1'b0;")
        lines.append("    #(0.001);")
        for cell in cells_of:
            lines.append(f"    force {cell}.delayed_CLK = 1'b1;")
        lines.append("    #(0.001);")
        for index, cell in enumerate(cells_of):
            bit = name if width == 1 else f"{name}[{index}]"
            lines.append(f"    release {cell}.delayed_CLK;")
            lines.append(f"    release {cell}.int_fwire_d;")
            lines.append(f"    if ({cell}.QN !== !{bit}) $error(\"deposit of {bit} did not take\");")
        lines.append("  end")
        lines.append("")

    strobe_cell = graph.reference(strobe)
    lines += [
        "  // the bench's strobe and value, while it forces end_value",
        "  bit applied = 1'b0;",
        "",
        "  always @(end_value) begin",
        f"    if (end_value !== {END_BITS}'bz && !applied) begin",
        "      applied = 1'b1;",
        f"      force {strobe_cell} = {'stripe_end' if level else '!stripe_end'};",
    ]
    for root, (bit, table) in sorted(forces.items(), key=lambda item: item[1][0]):
        terms = {key: f"1'b{value}" for key, value in table.items()}
        value = (f"(stripe_end ? (end_value[{bit}] ? {terms[1, 1]} : {terms[1, 0]}) "
                 f": (end_value[{bit}] ? {terms[0, 1]} : {terms[0, 0]}))")
        lines.append(f"      force {graph.reference(root)} = {value};")
    lines += [
        f"    end else if (end_value === {END_BITS}'bz && applied) begin",
        "      applied = 1'b0;",
        f"      release {strobe_cell};",
    ]
    for root in sorted(forces, key=lambda root: forces[root][0]):
        lines.append(f"      release {graph.reference(root)};")
    lines += [
        "      #(0.001);",
        f"      if ($isunknown({strobe_cell})) $error(\"the netlist's end strobe is unknown once released\");",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "bind dpm_scorer status_release_shadow u_status_sync ();",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"status shadow: strobe {strobe} at level {level}, {len(forces)} value nets, "
          f"{sum(len(bits) for _, _, bits in deposits)} register bits")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"status_release_shadow: {error}")

#!/usr/bin/env python3
"""Write the functional patch that takes a routed netlist to a resynthesized one.

Every net of both netlists is simulated with the same random words on register
outputs, ports and open nets, so that nets of equal function carry equal words
whatever their structure. A register input of the new netlist whose word
differs from the routed one is an endpoint of the patch, and the set of them
must equal the planned registers. Each endpoint's cone is copied from the new
netlist down to nets whose word the routed netlist already has, the endpoint is
moved to the copy, and the routed gates that drove only the old cone are
removed. Equal words are taken as equal functions here; the equivalence checks
prove the result.
"""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import re
import sys
from collections import defaultdict

from check_netlist import NetlistError, read_verilog, top_module
from layout_image import DefError, read_components, read_header


class PatchError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False

    def direction(self, pin):
        if pin in self.outputs:
            return "output"
        if pin in self.inputs:
            return "input"
        return self.buses.get(pin.split("[", 1)[0])


def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|[01]", text)


def parse_function(text):
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise PatchError(f"unparsed function {text!r}")
    return tree


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            if name in cells:
                continue
            cell = Cell(name)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body) or \
               re.search(r"clock_gating_integrated_cell", body) or re.search(r"\bbus\s*\(", body):
                cell.sequential = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                index = pin_start
                while depth and index < len(body):
                    if body[index] == "{":
                        depth += 1
                    elif body[index] == "}":
                        depth -= 1
                    index += 1
                pin_body = body[pin_start:index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                if direction:
                    cell.buses[bus.group(1)] = direction.group(1)
            if not cell.sequential and any(function is None for function in cell.outputs.values()):
                cell.sequential = True
            cells[name] = cell
    return cells


# netlists

def net_name(bit):
    """A bit as the check_netlist reader gives it, with constants as literals."""
    if bit.startswith("const:"):
        value = bit[len("const:"):]
        if value not in ("1'b0", "1'b1"):
            raise PatchError(f"constant {value} is not read")
        return value
    return bit


def port_bits(module, direction):
    bits = set()
    for name, kind in module.directions.items():
        if kind != direction:
            continue
        width = module.widths.get(name)
        if width is None:
            bits.add(name)
        else:
            msb, lsb = width
            bits.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
    return bits


class Netlist:
    """The top module of a netlist, read by the project's strict reader, with one net a pin bit."""

    def __init__(self, path):
        self.path = path
        try:
            module = top_module(read_verilog(path))
        except NetlistError as error:
            raise PatchError(str(error)) from error
        self.instances = {}
        self.masters = {}
        for instance in module.instances:
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins[pin] = net_name(bits[0])
                for index, bit in enumerate(bits if len(bits) > 1 else []):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            self.instances[instance.name] = pins
            self.masters[instance.name] = instance.master
        self.inputs = port_bits(module, "input")
        self.outputs = port_bits(module, "output")
        self.assigns = {net_name(left): net_name(right) for left, right in module.assigns}


def register_base(name):
    return name.split("$", 1)[0]


def bitwise(tree, values, full):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ bitwise(tree[1], values, full)
    left = bitwise(tree[1], values, full)
    right = bitwise(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Simulation:
    """Random words on every register output, port and open net, the same in
    each netlist, carried through the gates bit-parallel."""

    def __init__(self, cells, width):
        self.cells = cells
        self.width = width
        self.full = (1 << width) - 1
        self.trees = {}

    def word(self, *key):
        digest = hashlib.sha256(repr(key).encode()).digest()
        while len(digest) * 8 < self.width:
            digest += hashlib.sha256(digest).digest()
        return int.from_bytes(digest, "big") & self.full

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[master].outputs[pin])
        return self.trees[key]


class View:
    """One netlist with its drivers, loads and simulated net values."""

    def __init__(self, netlist, simulation, label):
        self.netlist = netlist
        self.simulation = simulation
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        cells = simulation.cells
        for name, pins in netlist.instances.items():
            master = netlist.masters[name]
            cell = cells.get(master)
            if cell is None:
                raise PatchError(f"{label}: no liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise PatchError(f"{label}: {master} has no pin {pin} ({name})")
        self.value = {}

    def is_sequential(self, instance):
        return self.simulation.cells[self.netlist.masters[instance]].sequential

    def simulate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            value, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.value[current] = value
            stack.pop()
        return self.value[net]

    def evaluate(self, net):
        simulation = self.simulation
        if net in ("1'b0", "1'b1"):
            return (simulation.full if net == "1'b1" else 0), []
        driver = self.driver.get(net)
        if driver is None:
            if net in self.netlist.assigns:
                source = self.netlist.assigns[net]
                if source not in self.value:
                    return None, [source]
                return self.value[source], []
            return simulation.word("net", net), []
        instance, pin = driver
        master = self.netlist.masters[instance]
        if simulation.cells[master].sequential:
            return simulation.word("register", register_base(instance), pin), []
        pins = self.netlist.instances[instance]
        inputs = simulation.cells[master].inputs
        nets = [pins.get(name) for name in inputs]
        if any(name is None for name in nets):
            raise PatchError(f"{self.label}: {instance} has an open input")
        pending = [name for name in nets if name not in self.value]
        if pending:
            return None, pending
        values = {name: self.value[net_name] for name, net_name in zip(inputs, nets)}
        return bitwise(simulation.tree(master, pin), values, simulation.full), []


# placement

def read_locations(path):
    try:
        units = read_header(path)[0]
        return {name: (x / units, y / units) for name, _, x, y, _ in read_components(path)}
    except (DefError, NetlistError) as error:
        raise PatchError(str(error)) from error


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def tcl_name(name):
    return "{" + name + "}"


# patch

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database, for locations")
    parser.add_argument("--synth", required=True, help="netlist of the patched rtl")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expect", action="append", default=[], required=True,
                        help="register that the patch is planned to change or add, by its rtl name; repeatable")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output port that only the layout drives (scan), pattern")
    parser.add_argument("--width", type=int, default=1024, help="random bits per net")
    parser.add_argument("--least-ones", type=int, default=32,
                        help="a net whose word holds fewer ones or fewer zeros is copied, not matched")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    simulation = Simulation(cells, arguments.width)
    routed = View(Netlist(arguments.routed), simulation, "routed")
    synth = View(Netlist(arguments.synth), simulation, "synthesized")
    locations = read_locations(arguments.def_path)

    routed_registers = {}
    for name in routed.netlist.instances:
        if routed.is_sequential(name):
            routed_registers.setdefault(register_base(name), name)
    synth_registers = {}
    for name in synth.netlist.instances:
        if synth.is_sequential(name):
            synth_registers[register_base(name)] = name

    # every routed net by its simulated value. A word with few ones or few zeros (a wide
    # AND, say) tells too little to stand for a function, so such nets are matched only
    # as constants of tie cells or literals
    def constant(view, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        driver = view.driver.get(net)
        if driver is None or view.is_sequential(driver[0]):
            return None
        if cells[view.netlist.masters[driver[0]]].inputs:
            return None
        return 1 if view.simulate(net) else 0

    def informative(value):
        ones = bin(value).count("1")
        return min(ones, arguments.width - ones) >= arguments.least_ones

    by_value = defaultdict(list)
    constants = defaultdict(list)
    for net in sorted(routed.driver) + sorted(routed.netlist.inputs):
        value = routed.simulate(net)
        if informative(value):
            by_value[value].append(net)
        elif constant(routed, net) is not None:
            constants[constant(routed, net)].append(net)

    # endpoints whose function differs
    endpoints = []
    new_registers = []
    for base, name in sorted(synth_registers.items()):
        pins = synth.netlist.instances[name]
        routed_name = routed_registers.get(base)
        if routed_name is None:
            new_registers.append(name)
            continue
        routed_pins = routed.netlist.instances[routed_name]
        cell = cells[synth.netlist.masters[name]]
        for pin in sorted(pins):
            if cell.direction(pin) != "input":
                continue
            if pin not in routed_pins:
                raise PatchError(f"{routed_name} has no pin {pin}")
            if synth.simulate(pins[pin]) != routed.simulate(routed_pins[pin]):
                endpoints.append((routed_name, pin, pins[pin]))
    removed_registers = sorted(base for base in routed_registers if base not in synth_registers
                               and not routed.netlist.masters[routed_registers[base]].startswith("DLL"))
    changed_ports = []
    for port in sorted(synth.netlist.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore_port):
            continue
        if synth.simulate(port) != routed.simulate(routed.netlist.assigns.get(port, port)):
            changed_ports.append(port)
    if removed_registers:
        raise PatchError("registers of the routed netlist missing from the new one: " + ", ".join(removed_registers))
    if changed_ports:
        raise PatchError("output ports whose function changed: " + ", ".join(changed_ports))
    changed = {register_base(name) for name, _, _ in endpoints} | {register_base(name) for name in new_registers}
    planned = set(arguments.expect)
    if changed != planned:
        raise PatchError("changed registers differ from the plan: unplanned ["
                         + ", ".join(sorted(changed - planned)) + "], unchanged ["
                         + ", ".join(sorted(planned - changed)) + "]")

    # cones, copied down to nets whose value the routed netlist has
    counter = itertools.count()
    new_instances = {}
    new_nets = {}
    pending = []

    def source(net):
        if net in new_nets:
            return ("new", new_nets[net])
        value = synth.simulate(net)
        if informative(value):
            candidates = by_value.get(value)
        elif constant(synth, net) is not None:
            candidates = constants.get(constant(synth, net))
        else:
            candidates = None
        if candidates:
            return ("routed", candidates)
        if net in ("1'b0", "1'b1"):
            raise PatchError(f"no tie cell of value {net} in the routed netlist")
        driver = synth.driver.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the new netlist has no driver and no match")
        instance = driver[0]
        if synth.is_sequential(instance) and instance not in new_registers:
            raise PatchError(f"{instance}/{driver[1]} has no match in the routed netlist")
        if instance not in new_instances:
            new_instances[instance] = instance if synth.is_sequential(instance) \
                else f"{arguments.prefix}_cell_{next(counter)}"
            pending.append(instance)
        new_nets[net] = f"{arguments.prefix}_net_{next(counter)}"
        return ("new", new_nets[net])

    endpoint_sources = [(routed_name, pin, source(net)) for routed_name, pin, net in endpoints]
    for name in new_registers:
        output = next(net for pin, net in synth.netlist.instances[name].items()
                      if pin in cells[synth.netlist.masters[name]].outputs)
        source(output)
    connections = []
    while pending:
        instance = pending.pop()
        master = synth.netlist.masters[instance]
        for pin, net in synth.netlist.instances[instance].items():
            if pin in cells[master].inputs:
                connections.append((instance, pin, net, source(net)))

    # a new cell goes to the centre of the routed cells it meets
    def driver_location(net):
        driver = routed.driver.get(net)
        return locations.get(driver[0]) if driver else None

    net_driver = {net_name: synth.driver[net][0] for net, net_name in new_nets.items()}
    points = defaultdict(list)
    for routed_name, pin, choice in endpoint_sources:
        if choice[0] == "new":
            points[net_driver[choice[1]]].append(locations[routed_name])
    for instance, pin, net, choice in connections:
        if choice[0] == "routed" and not (pin == "CLK" and synth.is_sequential(instance)):
            point = next((location for location in map(driver_location, choice[1]) if location), None)
            if point:
                points[instance].append(point)
    links = defaultdict(set)
    for instance, pin, net, choice in connections:
        if choice[0] == "new":
            links[instance].add(net_driver[choice[1]])
            links[net_driver[choice[1]]].add(instance)
    centres = {}
    for instance in new_instances:
        if points[instance]:
            centres[instance] = (sum(x for x, _ in points[instance]) / len(points[instance]),
                                 sum(y for _, y in points[instance]) / len(points[instance]))
    for _ in range(len(new_instances)):
        missing = [instance for instance in new_instances if instance not in centres]
        if not missing:
            break
        for instance in missing:
            known = [centres[other] for other in links[instance] if other in centres]
            if known:
                centres[instance] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
    for instance in new_instances:
        if instance not in centres:
            raise PatchError(f"no location for {instance}")

    def choose(choice, centre):
        kind, value = choice
        if kind == "new":
            return value
        placed = [(net, driver_location(net)) for net in value]
        placed = [(net, point) for net, point in placed if point]
        if not placed:
            return value[0]
        return min(placed, key=lambda item: distance(item[1], centre))[0]

    # clock pins of new registers take the leaf net of the nearest routed register on the same clock
    clock_leaves = defaultdict(list)
    for name, pins in routed.netlist.instances.items():
        master = routed.netlist.masters[name]
        if routed.is_sequential(name) and "CLK" in pins and master.startswith(("DFF", "SDF")):
            clock_leaves[routed.simulate(pins["CLK"])].append((name, pins["CLK"]))

    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for port in routed.netlist.outputs:
        load_count[port] = load_count.get(port, 0) + 1
    for alias, net in routed.netlist.assigns.items():
        load_count[net] = load_count.get(net, 0) + 1

    touched = set()
    edits = []
    for instance, pin, net, choice in connections:
        if pin == "CLK" and synth.is_sequential(instance):
            leaves = clock_leaves.get(synth.simulate(net))
            if not leaves:
                raise PatchError(f"no clock leaf for {instance}")
            routed_net = min(leaves, key=lambda item: distance(locations[item[0]], centres[instance]))[1]
        else:
            routed_net = choose(choice, centres[instance])
        if routed_net not in new_nets.values():
            touched.add(routed_net)
            load_count[routed_net] = load_count.get(routed_net, 0) + 1
        edits.append((new_instances[instance], pin, routed_net))

    # endpoints move to the new cones, and gates left without loads are swept
    released = []
    endpoint_edits = []
    for routed_name, pin, choice in endpoint_sources:
        old_net = routed.netlist.instances[routed_name][pin]
        new_net = choose(choice, locations[routed_name])
        endpoint_edits.append((routed_name, pin, old_net, new_net))
        touched.update([old_net])
        if new_net not in new_nets.values():
            touched.add(new_net)
            load_count[new_net] = load_count.get(new_net, 0) + 1
        load_count[old_net] -= 1
        released.append(old_net)
    removed = []
    while released:
        net = released.pop()
        if load_count.get(net, 0) > 0:
            continue
        driver = routed.driver.get(net)
        if driver is None or routed.is_sequential(driver[0]) or driver[0] in removed:
            continue
        instance = driver[0]
        master = routed.netlist.masters[instance]
        pins = routed.netlist.instances[instance]
        if any(load_count.get(pins[pin], 0) > 0 for pin in cells[master].outputs if pin in pins):
            continue
        removed.append(instance)
        for pin in cells[master].inputs:
            input_net = pins[pin]
            load_count[input_net] -= 1
            touched.add(input_net)
            released.append(input_net)
    dead_nets = sorted(net for net in touched if load_count.get(net, 0) <= 0
                       and routed.driver.get(net, ("",))[0] in removed)
    kept_nets = sorted(touched - set(dead_nets))

    # the edit script
    units = "[$eco_block getDefUnits]"
    lines = [
        "set eco_block [ord::get_db_block]",
        "set eco_db [ord::get_db]",
        "proc eco_find {kind name} {",
        "  set object [$::eco_block find$kind $name]",
        "  if {$object == \"NULL\"} { error \"eco: no [string tolower $kind] $name\" }",
        "  return $object",
        "}",
        "proc eco_pin {instance pin} {",
        "  set iterm [[eco_find Inst $instance] findITerm $pin]",
        "  if {$iterm == \"NULL\"} { error \"eco: no pin $instance/$pin\" }",
        "  return $iterm",
        "}",
    ]
    for net_name in sorted(new_nets.values(), key=lambda name: int(name.rsplit("_", 1)[1])):
        lines.append(f"odb::dbNet_create $eco_block {tcl_name(net_name)}")
    for instance, name in sorted(new_instances.items(), key=lambda item: item[1]):
        master = synth.netlist.masters[instance]
        x, y = centres[instance]
        lines.append(f"set master [$eco_db findMaster {master}]")
        lines.append(f"if {{$master == \"NULL\"}} {{ error \"eco: no master {master}\" }}")
        lines.append(f"set inst [odb::dbInst_create $eco_block $master {tcl_name(name)}]")
        lines.append(f"$inst setLocation [expr {{round({x:.3f} * {units})}}] [expr {{round({y:.3f} * {units})}}]")
        lines.append("$inst setPlacementStatus PLACED")
    for name, pin, net in edits:
        lines.append(f"[eco_pin {tcl_name(name)} {pin}] connect [eco_find Net {tcl_name(net)}]")
    for instance, name in sorted(new_instances.items(), key=lambda item: item[1]):
        master = synth.netlist.masters[instance]
        for pin, net in synth.netlist.instances[instance].items():
            if pin in cells[master].outputs and net in new_nets:
                lines.append(f"[eco_pin {tcl_name(name)} {pin}] connect [eco_find Net {tcl_name(new_nets[net])}]")
    for routed_name, pin, old_net, new_net in endpoint_edits:
        lines.append(f"[eco_pin {tcl_name(routed_name)} {pin}] disconnect")
        lines.append(f"[eco_pin {tcl_name(routed_name)} {pin}] connect [eco_find Net {tcl_name(new_net)}]")
    for instance in removed:
        lines.append(f"odb::dbInst_destroy [eco_find Inst {tcl_name(instance)}]")
    for net in dead_nets:
        lines.append(f"odb::dbNet_destroy [eco_find Net {tcl_name(net)}]")
    lines.append("set eco_touched_nets [list " + " ".join(tcl_name(net) for net in kept_nets) + "]")
    lines.append("set eco_new_instances [list " + " ".join(tcl_name(name) for name in sorted(new_instances.values())) + "]")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = [f"changed register inputs {len(endpoints)}"]
    report += [f"  {name}/{pin}: {old} -> {new}" for name, pin, old, new in endpoint_edits]
    report.append(f"new registers {len(new_registers)}")
    report += [f"  {name}" for name in new_registers]
    report.append(f"cells added {len(new_instances)}")
    report += [f"  {name} {synth.netlist.masters[instance]} at {centres[instance][0]:.2f} {centres[instance][1]:.2f}"
               for instance, name in sorted(new_instances.items(), key=lambda item: item[1])]
    report.append(f"cells removed {len(removed)}")
    report += [f"  {name} {routed.netlist.masters[name]}" for name in removed]
    report.append(f"nets added {len(new_nets)}")
    report.append(f"nets removed {len(dead_nets)}")
    report.append(f"routed nets touched {len(kept_nets)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"eco patch: {len(endpoints)} register inputs change, {len(new_registers)} registers are new, "
          f"{len(new_instances)} cells added, {len(removed)} removed, {len(kept_nets)} routed nets touched")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"eco patch: FAIL, {error}", file=sys.stderr)
        sys.exit(1)

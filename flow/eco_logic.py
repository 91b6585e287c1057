# ----------------------------------------------------------------------------
# eco_logic.py : all-layer logic patch from a changed synthesis
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import itertools
import os
import re
import subprocess
import sys
import time

import eco_netlist
from eco_netlist import MASK, Model, Netlist, Prover, add_patch_options, fail, parse_function, read_liberty
from eco_spares import (KINDS, Search, Sink, def_name, distance, insertion_points, proved, read_layout,
                        read_spares, realizations)

MASTERS = {kind: master for master, kind in KINDS.items()}
GATES = {
    "AND2x2_ASAP7_75t_R":  lambda x, y: x & y,
    "OR2x2_ASAP7_75t_R":   lambda x, y: x | y,
    "NAND2x1_ASAP7_75t_R": lambda x, y: ~(x & y) & MASK,
    "NOR2x1_ASAP7_75t_R":  lambda x, y: ~(x | y) & MASK,
}
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def popcount(value):
    return bin(value).count("1")


def log(message):
    print(message, file=sys.stderr, flush=True)


def centroid(points):
    points = [point for point in points if point]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Changed netlist
# ----------------------------------------------------------------------------

class Patch:
    """The layout netlist with added cells and moved pins. Edits are kept in
    a journal, so that a repair that is not proved can be taken back."""

    def __init__(self, layout, tag):
        self.ports = layout.ports
        self.original = layout.instances
        self.instances = {name: (cell, dict(pins)) for name, (cell, pins) in layout.instances.items()}
        self.tag = tag
        self.added = {}
        self.journal = []
        self.nets = 0
        self.gates = 0

    def new_net(self):
        self.nets += 1
        return f"{self.tag}_net{self.nets}"

    def new_name(self):
        self.gates += 1
        return f"{self.tag}_{self.gates}"

    def add(self, name, master, pins, domain="none"):
        if name in self.instances:
            fail(f"instance {name} exists already")
        self.instances[name] = (master, dict(pins))
        self.added[name] = (master, domain)
        self.journal.append(("add", name))

    def remove(self, name):
        self.journal.append(("remove", name, self.instances.pop(name), self.added.pop(name)))

    def connect(self, instance, pin, net):
        pins = self.instances[instance][1]
        self.journal.append(("pin", instance, pin, pins.get(pin)))
        if net is None:
            pins.pop(pin, None)
        else:
            pins[pin] = net

    def mark(self):
        return len(self.journal), self.nets, self.gates

    def undo(self, mark):
        length, self.nets, self.gates = mark
        while len(self.journal) > length:
            entry = self.journal.pop()
            if entry[0] == "add":
                del self.instances[entry[1]]
                del self.added[entry[1]]
            elif entry[0] == "remove":
                self.instances[entry[1]] = entry[2]
                self.added[entry[1]] = entry[3]
            elif entry[3] is None:
                self.instances[entry[1]][1].pop(entry[2], None)
            else:
                self.instances[entry[1]][1][entry[2]] = entry[3]

    def changed(self):
        """Existing instances with a pin on another net."""
        names = {entry[1] for entry in self.journal if entry[0] == "pin" and entry[1] in self.original}
        return sorted(name for name in names if self.instances[name][1] != self.original[name][1])

    def moves(self):
        rows = []
        for name in self.changed() + sorted(self.added):
            pins = self.instances[name][1]
            before = self.original[name][1] if name in self.original else {}
            for pin in sorted(set(pins) | set(before)):
                if pins.get(pin) != before.get(pin):
                    rows.append((name, pin, before.get(pin, "-"), pins.get(pin, "-")))
        return rows


# ----------------------------------------------------------------------------
# Simulation and proofs
# ----------------------------------------------------------------------------

class Witness(Prover):
    """A prover that also gives the source values of a difference."""

    def counterexample(self, left, right):
        symbols = sorted(self.sources)
        query = "\n".join(["(set-logic QF_UF)"] + [f"(declare-const {symbol} Bool)" for symbol in symbols] +
                          self.definitions + [f"(assert (not (= {left} {right})))", "(check-sat)"] +
                          [f"(get-value ({symbol}))" for symbol in symbols])
        result = subprocess.run([self.solver, f"-T:{self.limit_s}", "-smt2", "-in"], input=query + "\n",
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        if lines[:1] == ["unsat"]:
            return None
        if lines[:1] != ["sat"]:
            fail(f"the solver gave no answer ({result.stdout.strip()[:60]}{result.stderr.strip()[:60]})")
        return {symbol[1:-1]: value == "true"
                for symbol, value in re.findall(r"\(\((\|[^|]*\|) (true|false)\)\)", result.stdout)}


def fan_out(model, starts, limit):
    """The given combinational cells and every one after them, in evaluation
    order; None past the limit."""
    visited = set(starts)
    stack = list(starts)
    while stack:
        name = stack.pop()
        _, pins = model.netlist.instances[name]
        for pin, _ in model.functions[name]:
            for load, _ in model.loads.get(pins[pin], []):
                if load in model.functions and load not in visited:
                    visited.add(load)
                    stack.append(load)
        if len(visited) > limit:
            return None
    return model.order(visited)


def evaluate(model, order, forced):
    """Values of the nets that the ordered cells drive, with some of their
    input pins forced."""
    values = {}
    for name in order:
        _, pins = model.netlist.instances[name]
        for pin, expression in model.functions[name]:
            inputs = {}
            for input_pin in sorted(expression.inputs()):
                net = pins[input_pin]
                inputs[input_pin] = forced.get((name, input_pin),
                                               values[net] if net in values else model.value(net))
            values[pins[pin]] = expression.evaluate(inputs, MASK)
    return values


class Design:
    """The patched layout, the changed synthesis and their shared words."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.cells = read_liberty(arguments.liberty)
        self.held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
        self.words = {}
        self.layout = Netlist(arguments.layout)
        self.synth = Netlist(arguments.changed)
        self.places, self.layers = read_layout(arguments.layout_def)
        self.spares = read_spares(arguments.spares)
        self.spare_names = {spare["name"] for spare in self.spares}
        self.patch = Patch(self.layout, arguments.tag)
        self.where = {}
        self.queries = 0
        self.proved = 0
        self.proof_seconds = 0.0
        self.injected = 0
        self.lines = []
        self.new = Model(self.synth, self.cells, self.words, self.held)
        self.refresh()

    def refresh(self):
        self.old = Model(self.patch, self.cells, self.words, self.held)
        self.old_sinks = self.old.sinks()
        self.new_sinks = self.new.sinks()
        self.sink_nets, self.new_sink_nets = {}, {}
        for key, (_, name, pin) in self.old_sinks.items():
            self.sink_nets.setdefault(self.patch.instances[name][1][pin] if name else pin, []).append(key)
        for key, (_, name, pin) in self.new_sinks.items():
            self.new_sink_nets.setdefault(self.synth.instances[name][1][pin] if name else pin, []).append(key)
        self.clock_nets = {net for _, pins in self.patch.instances.values()
                           for pin, net in pins.items() if pin in ("CLK", "GCLK")}

    def report(self, line):
        self.lines.append(line)
        log(line)

    def position(self, instance):
        return self.places.get(instance, self.where.get(instance))

    def net_position(self, net):
        driver = self.old.drivers.get(net)
        return self.position(driver[0]) if driver else None

    def compared(self, key):
        if key.startswith("port:") and matches(key[5:], self.arguments.ignore):
            return False
        return self.old_sinks[key][1] not in self.spare_names

    def differing(self):
        missing = sorted(key for key in self.new_sinks if key not in self.old_sinks
                         and not (key.startswith("port:") and matches(key[5:], self.arguments.ignore)))
        if missing:
            fail(f"sinks only in the changed synthesis: {missing[:4]}")
        return sorted(key for key in self.old_sinks if self.compared(key)
                      and self.old_sinks[key][0] != self.new_sinks[key][0])

    def sink_net(self, key, new):
        _, name, pin = (self.new_sinks if new else self.old_sinks)[key]
        if not name:
            return pin
        return (self.synth.instances if new else self.patch.instances)[name][1][pin]

    def prover(self):
        return Witness(self.old, self.new, self.arguments.solver, self.arguments.solver_limit_s)

    def check(self, key):
        """None when the sink's next value is proved equal to the changed
        synthesis's, else the source values of a difference in its cones."""
        start = time.time()
        self.queries += 1
        prover = self.prover()
        witness = prover.counterexample(prover.old_term(self.sink_net(key, False)),
                                        prover.new_term(self.sink_net(key, True)))
        self.proof_seconds += time.time() - start
        if witness is None:
            self.proved += 1
        return witness

    def inject(self, witnesses):
        """Each difference that a proof found joins the shared words, in
        copies with a few sources flipped at random, so that the search sees
        it without taking a chance match for a repair."""
        copies = self.arguments.copies
        count = min(len(witnesses) * copies, eco_netlist.WIDTH // 2)
        bits = {}
        for index in range(count):
            witness = witnesses[index // copies]
            for key, value in witness.items():
                flipped = value != (index % copies > 0 and eco_netlist.GENERATOR.random() < 0.125)
                bits[key] = bits.get(key, 0) | (int(flipped) << index)
        for key in sorted(set(self.words) | set(bits)):
            if key not in self.words:
                self.words[key] = eco_netlist.random_word()
            fresh = eco_netlist.GENERATOR.getrandbits(count)
            self.words[key] = ((self.words[key] << count) | bits.get(key, fresh)) & MASK
        self.injected += len(witnesses)
        self.new = Model(self.synth, self.cells, self.words, self.held)
        self.refresh()

    def changed_outputs(self):
        """Outputs of the cells that the patch added or gave another input,
        and the D nets of changed registers."""
        nets = set()
        for name in self.patch.changed() + sorted(self.patch.added):
            cell, pins = self.patch.instances[name]
            before = self.patch.original.get(name, (cell, {}))[1]
            if self.cells[cell]["sequential"]:
                if pins.get("D") != before.get("D") or name in self.patch.added:
                    nets.add(pins["D"])
                continue
            nets.update(net for pin, net in pins.items()
                        if self.cells[cell]["pins"].get(pin, ("input",))[0] == "output")
        return sorted(nets)

    def behind(self, model, sink_nets, nets):
        """Sink keys that the given nets reach through logic."""
        starts = sorted({name for net in nets for name, _ in model.loads.get(net, []) if name in model.functions})
        reached = set(nets)
        for name in fan_out(model, starts, 10 ** 7):
            _, pins = model.netlist.instances[name]
            reached.update(pins[pin] for pin, _ in model.functions[name])
        return sorted({key for net in reached for key in sink_nets.get(net, [])})


# ----------------------------------------------------------------------------
# Requirement at a cut
# ----------------------------------------------------------------------------

class Requirement:
    """What a set of input pins must carry so that the sinks behind them take
    the changed synthesis's values: req on the care words. A sink that still
    differs on other words is partial."""

    def __init__(self, design, points, depth, limit):
        self.points = points
        self.depth = depth
        self.feasible = False
        model = design.old
        gates = sorted({name for name, _ in points if name in model.functions})
        direct = {}
        for name, pin in points:
            if name in model.functions:
                continue
            if pin != "D" or name not in model.registers.values():
                return
            direct[f"register:{eco_netlist.register_key(name)}"] = (0, MASK)
        order = fan_out(model, gates, limit)
        if order is None:
            return
        low = evaluate(model, order, {point: 0 for point in points})
        high = evaluate(model, order, {point: MASK for point in points})
        self.loop = set(low)
        values = dict(direct)
        for net in low:
            for key in design.sink_nets.get(net, []):
                values[key] = (low[net], high[net])
        care, req, self.full, self.partial = 0, 0, [], []
        for key, (zero, one) in sorted(values.items()):
            if not design.compared(key):
                continue
            target = design.new_sinks[key][0]
            flip = zero ^ one
            want = ~(one ^ target) & flip & MASK
            if (want ^ req) & flip & care:
                return
            req |= want
            care |= flip
            (self.partial if (zero ^ target) & ~flip & MASK else self.full).append(key)
        self.care, self.req = care, req
        self.feasible = care != 0 and any(design.old_sinks[key][0] != design.new_sinks[key][0] for key in self.full)

    def met(self, value):
        return (value ^ self.req) & self.care == 0


# ----------------------------------------------------------------------------
# New flops and their cones
# ----------------------------------------------------------------------------

class Builder:
    def __init__(self, design):
        self.design = design
        self.arguments = design.arguments
        self.mapped = {}
        self.flops = {}
        self.literals = set()
        self.reused = []
        self.copied = []

    def back(self, net):
        """The flop or input port ahead of a scan net, through buffers."""
        model = self.design.old
        while True:
            if model.netlist.ports.get(net) == "input":
                return "port", net
            driver = model.drivers.get(net)
            if not driver:
                fail(f"scan net {net} has no driver")
            cell, pins = model.netlist.instances[driver[0]]
            if model.cells[cell]["sequential"]:
                return "flop", driver[0]
            inputs = [pin for pin in pins if model.cells[cell]["pins"].get(pin, ("input",))[0] != "output"]
            if len(inputs) != 1:
                fail(f"scan net {net} passes {driver[0]}, which is not a buffer")
            net = pins[inputs[0]]

    def read_chains(self):
        with open(self.arguments.chains) as handle:
            lines = [line.split() for line in handle if line.strip()]
        if not lines or lines[0][:4] != ["chain", "flops", "lockups", "domains"]:
            fail(f"{self.arguments.chains} is not a chain report")
        self.chain_table = {int(fields[0]): fields for fields in lines[1:]}
        self.chains, self.chain_of = {}, {}
        for chain in sorted(self.chain_table):
            members = []
            kind, name = self.back(f"scan_out[{chain}]")
            while kind == "flop":
                members.append(name)
                kind, name = self.back(self.design.patch.instances[name][1]["SI"])
            if name != f"scan_in[{chain}]":
                fail(f"chain {chain} does not start at scan_in[{chain}]")
            members.reverse()
            if len(members) != int(self.chain_table[chain][1]):
                fail(f"chain {chain} holds {len(members)} flops, the report says {self.chain_table[chain][1]}")
            self.chains[chain] = members
            for flop in members:
                self.chain_of[flop] = chain

    def domain(self, synth_register):
        """Clock domain of a new register, and the layout flops of that
        domain on the same synthesis clock."""
        design = self.design
        clock = design.synth.instances[synth_register][1]["CLK"]
        peers = [design.old.registers.get(eco_netlist.register_key(name))
                 for name, (_, pins) in design.synth.instances.items() if pins.get("CLK") == clock]
        peers = [name for name in peers if name in self.chain_of]
        if not peers:
            fail(f"no layout flop shares the clock of {synth_register}")
        labels = [self.chain_table[self.chain_of[name]][3] for name in peers]
        label = max(sorted(set(labels)), key=labels.count)
        peers = [name for name in peers if self.chain_table[self.chain_of[name]][3] == label]
        return re.sub(r"_clk$", "", label), peers

    def anchors(self):
        result = {}
        for item in self.arguments.anchor:
            domain, patterns = item.split("=", 1)
            points = [place for name, place in self.design.places.items() if matches(name, patterns.split(","))]
            if not points:
                fail(f"anchor {item} matches no placed cell")
            result[domain] = centroid(points)
        return result

    def add_flops(self):
        design = self.design
        self.anchor = self.anchors()
        new_keys = sorted(key for key in design.new.registers if key not in design.old.registers)
        if not new_keys:
            fail("the changed synthesis has no new register")
        self.leaf_loads = {}
        for key in new_keys:
            synth_name = design.new.registers[key]
            domain, peers = self.domain(synth_name)
            if domain not in self.anchor:
                fail(f"no anchor for the {domain} domain of {synth_name}")
            anchor = self.anchor[domain]
            near = sorted(peers, key=lambda name: distance(design.places[name], anchor))[:self.arguments.neighbours]
            masters = [design.patch.instances[name][0] for name in near]
            master = max(sorted(set(masters)), key=masters.count)
            if not master.startswith("SDFHx1_"):
                fail(f"the flops near the {domain} anchor are {master}, not SDFHx1")
            leaves = {}
            for name in near:
                leaf = design.patch.instances[name][1]["CLK"]
                if matches(leaf, self.arguments.clock_leaves):
                    leaves.setdefault(leaf, distance(design.places[name], anchor))
            if not leaves:
                fail(f"no clock leaf of the {domain} tree near the anchor")
            leaf = min(leaves, key=lambda net: (self.leaf_loads.get(net, 0) // self.arguments.leaf_share, leaves[net]))
            self.leaf_loads[leaf] = self.leaf_loads.get(leaf, 0) + 1
            enable = next(design.patch.instances[name][1]["SE"] for name in near
                          if design.patch.instances[name][1]["CLK"] == leaf)
            output = design.patch.new_net()
            design.patch.add(synth_name, master, {"CLK": leaf, "SE": enable, "QN": output}, domain)
            design.where[synth_name] = anchor
            self.flops[synth_name] = {"key": key, "domain": domain, "leaf": leaf, "enable": enable}
            self.literals.add(output)
            design.report(f"  {synth_name:44s} {master}  {domain:5s} clock {leaf}  scan enable {enable}")

    def layout_net(self, synth_net, prover, index, anchor):
        """The layout net that carries a synthesis net; the synthesis gates
        that the layout lacks are copied."""
        design = self.design
        stack = [synth_net]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            if net in design.synth.ports:
                if net not in design.patch.ports:
                    fail(f"port {net} is not in the layout")
                self.mapped[net] = (net, None)
                self.literals.add(net)
                stack.pop()
                continue
            name, pin = design.new.drivers[net]
            cell, pins = design.synth.instances[name]
            if design.cells[cell]["sequential"]:
                key = eco_netlist.register_key(name)
                layout_name = name if name in self.flops else design.old.registers.get(key)
                if not layout_name or pin not in design.patch.instances[layout_name][1]:
                    fail(f"register {key} has no {pin} in the layout")
                self.mapped[net] = (design.patch.instances[layout_name][1][pin], design.position(layout_name))
                stack.pop()
                continue
            inputs = [pins[input_pin] for input_pin in sorted(pins) if input_pin != pin]
            waiting = [input_net for input_net in inputs if input_net not in self.mapped]
            if waiting:
                stack.extend(waiting)
                continue
            place = centroid([self.mapped[input_net][1] for input_net in inputs]) or anchor
            existing = self.existing(net, place, prover, index)
            if existing:
                self.mapped[net] = (existing, place)
                self.reused.append((net, existing))
            else:
                output = design.patch.new_net()
                gate = design.patch.new_name()
                connections = {input_pin: self.mapped[pins[input_pin]][0] for input_pin in pins if input_pin != pin}
                connections[pin] = output
                design.patch.add(gate, cell, connections)
                design.where[gate] = place
                self.mapped[net] = (output, place)
                self.copied.append(gate)
                self.literals.add(output)
            stack.pop()
        return self.mapped[synth_net][0]

    def existing(self, synth_net, place, prover, index):
        """A layout net within reach of the gate with the same function."""
        design = self.design
        candidates = []
        for net in index.get(design.new.value(synth_net), []):
            if net in design.clock_nets:
                continue
            if design.patch.ports.get(net) == "input":
                candidates.append((0.0, net))
                continue
            driver = design.old.drivers.get(net)
            if not driver or driver[0] in design.spare_names or driver[0] in design.patch.added:
                continue
            where = design.places.get(driver[0])
            if 1 + len(design.old.loads.get(net, [])) > self.arguments.max_pins or where is None or place is None:
                continue
            if distance(where, place) <= self.arguments.reach:
                candidates.append((distance(where, place), net))
        for _, net in sorted(candidates)[:self.arguments.carriers]:
            if prover.equal(prover.old_term(net), prover.new_term(synth_net)):
                return net
        return None

    def add_cones(self):
        design = self.design
        design.refresh()
        prover = design.prover()
        index = {}
        for net, value in design.old.signature.items():
            index.setdefault(value, []).append(net)
        for name in sorted(self.flops):
            synth_pins = design.synth.instances[name][1]
            anchor = self.anchor[self.flops[name]["domain"]]
            design.patch.connect(name, "D", self.layout_net(synth_pins["D"], prover, index, anchor))
        design.report(f"cones: {len(self.copied)} gates copied, {len(self.reused)} nets found in the layout")
        for synth_net, net in self.reused:
            design.report(f"  synthesis net {synth_net} is layout net {net}")


# ----------------------------------------------------------------------------
# Repairs of changed sinks
# ----------------------------------------------------------------------------

class Repair:
    def __init__(self, requirement, differing, cells, net=None, gate=None, wire=0.0):
        self.points = requirement.points
        self.depth = requirement.depth
        self.full = requirement.full
        self.fixes = [key for key in requirement.full if key in differing]
        self.cells = cells
        self.net = net
        self.gate = gate
        self.wire = wire

    def cost(self):
        return (-len(self.fixes), self.cells, len(self.points), self.depth, self.wire)

    def describe(self):
        where = " ".join(f"{name}/{pin}" for name, pin in self.points)
        if self.gate:
            return f"{where} onto {self.gate[0]}({self.gate[1]}, {self.gate[2]})"
        return f"{where} onto {self.net}"


class Mender:
    def __init__(self, design, builder):
        self.design = design
        self.builder = builder
        self.arguments = design.arguments
        self.repairs = []

    def wire(self, net, where):
        """Distance from a usable net's driver to the point, or None."""
        design = self.design
        if net in design.clock_nets:
            return None
        if net in design.patch.ports:
            return 0.0 if net in self.builder.literals else None
        driver = design.old.drivers.get(net)
        if not driver or (driver[0] in design.spare_names and net not in self.builder.literals):
            return None
        place = design.position(driver[0])
        if place is None or where is None:
            return None
        if net in self.builder.literals:
            return distance(place, where)
        if 1 + len(design.old.loads.get(net, [])) > self.arguments.max_pins:
            return None
        return distance(place, where) if distance(place, where) <= self.arguments.reach else None

    def candidates(self, requirement, differing):
        """Nets, or else one new two-input gate of the point's net (or its
        complement) and a net of the new logic, that meet the requirement."""
        model = self.design.old
        where = self.design.position(requirement.points[0][0])
        current = model.netlist.instances[requirement.points[0][0]][1][requirement.points[0][1]]
        found = []
        for net, value in model.signature.items():
            if net != current and net not in requirement.loop and requirement.met(value):
                wire = self.wire(net, where)
                if wire is not None:
                    found.append(Repair(requirement, differing, 0, net=net, wire=wire))
        if found:
            return found
        complement = ~model.value(current) & MASK
        firsts = [current] + [net for net, value in model.signature.items() if value == complement
                              and net not in requirement.loop and self.wire(net, where) is not None]
        for first, second in itertools.product(firsts[:1 + self.arguments.carriers], sorted(self.builder.literals)):
            if second in requirement.loop:
                continue
            for master, function in GATES.items():
                if requirement.met(function(model.value(first), model.value(second))):
                    wire = (self.wire(first, where) or 0.0) + (self.wire(second, where) or 0.0)
                    found.append(Repair(requirement, differing, 1, gate=(master, first, second), wire=wire))
        return found

    def search(self, differing):
        design = self.design
        model = design.old
        seen, repairs = set(), []
        for key in differing:
            _, name, pin = design.old_sinks[key]
            if not name:
                continue
            groups = [([(name, pin)], 0)]
            nets, frontier = [], [design.patch.instances[name][1][pin]]
            for depth in range(1, self.arguments.depth + 1):
                following = []
                for net in frontier:
                    driver = model.drivers.get(net)
                    if not driver or driver[0] not in model.functions:
                        continue
                    _, pins = model.netlist.instances[driver[0]]
                    for input_pin in sorted(pins):
                        if input_pin in dict(model.functions[driver[0]]):
                            continue
                        groups.append(([(driver[0], input_pin)], depth))
                        if pins[input_pin] not in [net for net, _ in nets]:
                            nets.append((pins[input_pin], depth))
                            following.append(pins[input_pin])
                frontier = following
            for net, depth in nets:
                loads = sorted(model.loads.get(net, []))
                if 1 < len(loads) <= self.arguments.max_pins:
                    groups.append((loads, depth))
            for group, depth in groups:
                if tuple(group) in seen:
                    continue
                seen.add(tuple(group))
                requirement = Requirement(design, group, depth, self.arguments.cone_limit)
                if requirement.feasible:
                    repairs += self.candidates(requirement, differing)
        return sorted(repairs, key=Repair.cost)

    def prove(self, keys):
        design = self.design
        failed, witnesses = [], []
        for key in keys:
            witness = design.check(key)
            if witness is not None:
                failed.append(key)
                witnesses.append(witness)
        return failed, witnesses

    def run(self, suspects):
        design = self.design
        for round_number in range(1, self.arguments.rounds + 1):
            differing = design.differing()
            rare = [key for key in differing
                    if popcount(design.old_sinks[key][0] ^ design.new_sinks[key][0]) < self.arguments.copies]
            unproved, witnesses = self.prove(sorted(set(suspects) - set(differing)) + rare)
            if witnesses:
                design.report(f"round {round_number}: {len(unproved) - len(rare)} sinks equal on the words but not "
                              f"proved and {len(rare)} that differ on few words; their differences join the words")
                design.inject(witnesses)
                differing = design.differing()
            if not differing:
                design.report(f"round {round_number}: no sink differs, {len(suspects)} sinks proved")
                return
            design.report(f"round {round_number}: {len(differing)} sinks differ: {' '.join(differing[:10])}")
            suspects.update(differing)
            if not self.move(differing, suspects):
                self.set_or_clear(differing, suspects)
        fail(f"sinks still differ after {self.arguments.rounds} rounds")

    def move(self, differing, suspects):
        design = self.design
        for repair in self.search(differing)[:self.arguments.tries]:
            mark = design.patch.mark()
            patch = design.patch
            net = repair.net
            # The proof reads the patch itself, so the model only needs the
            # new gate's driver and function until the repair is taken.
            if repair.gate:
                master, first, second = repair.gate
                net = patch.new_net()
                gate = patch.new_name()
                patch.add(gate, master, {"A": first, "B": second, "Y": net})
                design.where[gate] = design.position(repair.points[0][0])
                design.old.drivers[net] = (gate, "Y")
                design.old.functions[gate] = [("Y", parse_function(design.cells[master]["pins"]["Y"][1]))]
            for name, pin in repair.points:
                patch.connect(name, pin, net)
            failed, _ = self.prove(repair.full)
            if failed:
                design.report(f"  not proved: {repair.describe()} ({len(failed)} of {len(repair.full)} sinks)")
                design.patch.undo(mark)
                if repair.gate:
                    del design.old.drivers[net]
                    del design.old.functions[gate]
                continue
            design.refresh()
            design.report(f"  moved {repair.describe()}: {len(repair.fixes)} sinks mended and "
                          f"{len(repair.full)} proved, {repair.cells} new cells, {repair.wire:.1f} um")
            suspects.update(repair.full)
            self.repairs.append(repair.describe())
            return True
        return False

    def set_or_clear(self, differing, suspects):
        """A register that no move or single gate mends takes an AO21 or OA21
        of up to three signals near it, as in the metal-only patch."""
        design = self.design
        arguments = self.arguments
        key = next((key for key in differing if key.startswith("register:")), None)
        if key is None:
            fail(f"sinks {differing[:4]} cannot be mended")
        prover = design.prover()
        search = Search(design.old, design.new, prover, design.places, design.layers, arguments.reach,
                        arguments.max_pins, arguments.groups)
        _, old_name, old_pin = design.old_sinks[key]
        target = design.new_sinks[key][0]
        options = []
        for instance, pin, inverted in insertion_points(design.old, old_name, old_pin):
            old_net = design.patch.instances[instance][1][pin]
            source = design.old.value(old_net)
            wanted = ~target & MASK if inverted else target
            # A set term may only add ones to the old net, a clear term zeros.
            forms = [(kind, ones, had) for kind, ones, had in
                     (("set", wanted, source), ("clear", ~wanted & MASK, ~source & MASK)) if had & ~ones & MASK == 0]
            if not forms:
                continue
            kind, need_target, need_source = forms[0]
            sink = Sink(key, instance, pin, design.sink_net(key, True), old_net, kind, need_target, need_source,
                        inverted)
            anchor = design.places[def_name(instance)]
            groups = search.groups(sink, anchor)
            for count in range(1, arguments.literals + 1):
                for term in search.conjunctions(sink, groups, count):
                    carriers = [[(net, True) for net in groups[value]["true"][:1]] +
                                [(net, False) for net in groups[value]["complement"][:1]] for value in term]
                    for chosen in itertools.product(*carriers):
                        for gates in realizations(sink, list(chosen)):
                            if proved(prover, sink, gates):
                                wire = sum(distance(anchor, design.net_position(net)) for net, _ in chosen)
                                options.append((len(gates), wire, sink, gates))
                if options:
                    break
        if not options:
            fail(f"{key}: no move, gate or set or clear term mends it")
        size, wire, sink, gates = min(options, key=lambda option: option[:2])
        outputs = []
        for kind, pins in gates:
            outputs.append(design.patch.new_net())
            gate = design.patch.new_name()
            connections = {"Y": outputs[-1]}
            for pin, origin in pins.items():
                connections[pin] = (origin[1] if origin[0] == "net" else
                                    outputs[origin[1]] if origin[0] == "gate" else sink.old_net)
            design.patch.add(gate, MASTERS[kind], connections)
            design.where[gate] = design.places[def_name(sink.instance)]
        design.patch.connect(sink.instance, sink.pin, outputs[-1])
        design.refresh()
        suspects.update(design.behind(design.old, design.sink_nets, [sink.old_net, outputs[-1]]))
        self.repairs.append(f"{sink.instance}/{sink.pin} {sink.kind} by {' '.join(kind for kind, _ in gates)}")
        design.report(f"  {key}: {sink.kind}s {sink.old_net} at {sink.instance}/{sink.pin} with "
                      f"{' '.join(kind for kind, _ in gates)}, {wire:.1f} um to the literals")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

class Spares:
    def __init__(self, design):
        self.design = design
        self.reach = design.arguments.reach
        self.table = {spare["name"]: spare for spare in design.spares}
        self.used = {}
        self.freed = []

    def tie_of(self, name):
        """The tie net that the other spares of the cluster sit on."""
        design = self.design
        cluster = self.table[name]["cluster"]
        for other, spare in self.table.items():
            if spare["cluster"] != cluster or other == name:
                continue
            for pin, net in design.patch.instances[other][1].items():
                driver = design.old.drivers.get(net)
                if driver and design.patch.instances[driver[0]][0].startswith("TIE"):
                    return net
        fail(f"cluster {cluster} has no spare on a tie")

    def reclaim(self):
        """Spares whose output lost its last load go back to their tie, and
        then those that drove only them."""
        design = self.design
        while True:
            idle = [name for name in sorted(self.table) if not design.patch.instances[name][0].startswith("SDF")
                    and design.patch.instances[name][1].get("Y")
                    and not design.old.loads.get(design.patch.instances[name][1]["Y"])]
            if not idle:
                return
            for name in idle:
                tie = self.tie_of(name)
                pins = design.patch.instances[name][1]
                for pin in sorted(pins):
                    if pin != "Y":
                        design.patch.connect(name, pin, tie)
                design.patch.connect(name, "Y", None)
                self.freed.append(name)
                design.report(f"  {name} drives nothing now and goes back to {tie}")
            design.refresh()

    def place_of(self, name):
        """Where an added cell would sit: the middle of what it joins."""
        design = self.design
        points = []
        for pin, net in design.patch.instances[name][1].items():
            if pin in ("CLK", "SE", "SI") or net in design.patch.ports:
                continue
            driver = design.old.drivers.get(net)
            if driver and driver[0] != name:
                points.append(design.position(driver[0]))
            points += [design.position(load) for load, _ in design.old.loads.get(net, []) if load != name]
        return [point for point in points if point]

    def assign(self):
        """Added gates that a free spare of the same master, within reach of
        all that it joins, can take."""
        design = self.design
        options = []
        for name, (master, _) in design.patch.added.items():
            if master.startswith("SDF"):
                continue
            points = self.place_of(name) + [design.where.get(name)]
            for spare, entry in self.table.items():
                if entry["master"] != master or design.patch.instances[spare][1].get("Y"):
                    continue
                place = (entry["x"], entry["y"])
                farthest = max(distance(place, point) for point in points if point)
                if farthest <= self.reach:
                    options.append((farthest, name, spare))
        taken = set()
        for farthest, name, spare in sorted(options):
            if name in taken or spare in taken:
                continue
            taken.update((name, spare))
            self.take(name, spare)
            design.report(f"  {spare} takes {name} ({design.patch.instances[spare][0]}), "
                          f"at most {farthest:.1f} um from what it joins")
        design.refresh()

    def take(self, name, spare):
        for pin, net in self.design.patch.instances[name][1].items():
            self.design.patch.connect(spare, pin, net)
        self.design.patch.remove(name)
        self.used[spare] = name


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def stitch(design, builder):
    """New flops go into a chain of their domain, as a run between the two
    chained flops nearest the domain's anchor."""
    lengths = {chain: len(members) for chain, members in builder.chains.items()}
    inserted = []
    for domain in sorted(builder.anchor):
        flops = sorted(name for name, flop in builder.flops.items() if flop["domain"] == domain)
        if not flops:
            continue
        anchor = builder.anchor[domain]
        hops = []
        for chain, members in builder.chains.items():
            if re.sub(r"_clk$", "", builder.chain_table[chain][3]) != domain:
                continue
            for first, second in zip(members, members[1:]):
                hops.append((distance(design.places[first], anchor) + distance(design.places[second], anchor),
                             chain, first, second))
        if not hops:
            fail(f"no chain of the {domain} domain")
        _, chain, first, second = min(hops)
        net = design.patch.instances[second][1]["SI"]
        for name in flops:
            design.patch.connect(name, "SI", net)
            net = design.patch.instances[name][1]["QN"]
        design.patch.connect(second, "SI", net)
        lengths[chain] += len(flops)
        inserted.append((chain, first, second, flops))
    return lengths, inserted


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def verilog_name(name, ports):
    if SIMPLE_NAME.match(name) or (name in ports and "[" in name):
        return name
    return f"\\{name} "


def statement(name, cell, pins, ports):
    connections = ",\n    ".join(f".{pin}({verilog_name(net, ports)})" for pin, net in pins.items())
    return f" {cell} {verilog_name(name, ports)} ({connections});"


def write_netlist(path, source, patch):
    with open(source) as handle:
        text = handle.read()
    edits = []
    for name in patch.changed():
        cell, pins = patch.instances[name]
        if any("[" in pin for pin in pins):
            fail(f"{name} has bus pins, which the writer does not change")
        head = re.escape(f"\\{name} ") if not SIMPLE_NAME.match(name) else re.escape(name) + r"\s"
        match = re.search(r"\n *" + re.escape(cell) + r"\s+" + head + r"\s*\(", text)
        if not match:
            fail(f"no statement of {name} in {source}")
        end = text.index(");", match.end()) + 2
        edits.append((match.start() + 1, end, statement(name, cell, pins, patch.ports)))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    added = "".join(statement(name, master, patch.instances[name][1], patch.ports) + "\n"
                    for name, (master, _) in sorted(patch.added.items()))
    at = text.rindex("endmodule")
    text = text[:at] + added + text[at:]
    nets = sorted({net for _, _, _, net in patch.moves() if net.startswith(patch.tag)},
                  key=lambda net: int(net.rsplit("net", 1)[1]))
    header = text.index(");", text.index("module ")) + 2
    text = text[:header] + "\n" + "".join(f" wire {net};\n" for net in nets) + text[header:]
    with open(path, "w") as handle:
        handle.write(text)




def cell_areas(paths, masters):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for master in masters:
            for head in (f"cell ({master})", f'cell ("{master}")'):
                start = text.find(head)
                match = re.compile(r"\barea\s*:\s*([\d.]+)").search(text, start) if start >= 0 else None
                if match:
                    areas[master] = float(match.group(1))
    missing = sorted(set(masters) - set(areas))
    if missing:
        fail(f"no area for {missing[:4]} in the Liberty files")
    return areas


def miswire(arguments):
    """A copy of the patched netlist with one new flop's D on the D net of
    its neighbouring bit."""
    moves = [line.rstrip("\n").split("\t") for line in open(arguments.moves) if "\t" in line]
    inputs = {(row[0], row[1]): row[3] for row in moves[1:]}
    register = arguments.register
    match = re.match(r"^(.*)\[(\d+)\](.*)$", register)
    if not match:
        fail(f"{register} is not a bit of a bus")
    neighbour = f"{match.group(1)}[{int(match.group(2)) - 1 if int(match.group(2)) else 1}]{match.group(3)}"
    if (register, "D") not in inputs or (neighbour, "D") not in inputs:
        fail(f"{arguments.moves} gives no D net of {register} or {neighbour}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    head = re.search(r"\n *\w+\s+" + re.escape(f"\\{register} ") + r"\s*\(", text)
    if not head:
        fail(f"no statement of {register} in {arguments.netlist}")
    end = text.index(");", head.end())
    body, count = re.subn(r"\.D\(" + re.escape(inputs[(register, "D")]) + r"\)",
                          f".D({inputs[(neighbour, 'D')]})", text[head.end():end])
    if count != 1:
        fail(f"{register} has no D on {inputs[(register, 'D')]}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:head.end()] + body + text[end:])
    print(f"{register}/D moved from {inputs[(register, 'D')]} to {inputs[(neighbour, 'D')]}, "
          f"the D net of {neighbour}")


def patch(arguments):
    started = time.time()
    design = Design(arguments)
    builder = Builder(design)
    builder.read_chains()
    spare_flops = design.spare_names & set(design.old.registers.values())
    design.report(f"layout {len(design.old.registers)} registers ({len(spare_flops)} spare), "
                  f"changed synthesis {len(design.new.registers)}")

    # New flops and their cones
    design.report("new flops:")
    builder.add_flops()
    builder.add_cones()
    design.refresh()

    # Changed sinks
    suspects = {f"register:{flop['key']}" for flop in builder.flops.values()}
    suspects.update(design.behind(design.new, design.new_sink_nets,
                                  [design.synth.instances[name][1]["QN"] for name in builder.flops]))
    design.report(f"sinks that the new registers reach in the changed synthesis: {len(suspects)}")
    mender = Mender(design, builder)
    mender.run(suspects)

    # Spare cells
    design.report("spares:")
    spares = Spares(design)
    spares.reclaim()
    spares.assign()

    # Scan
    lengths, inserted = stitch(design, builder)
    design.refresh()

    # Proofs of every sink behind a changed cell
    suspects.update(design.behind(design.old, design.sink_nets, design.changed_outputs()))
    suspects = {key for key in suspects if design.compared(key)}
    differing = design.differing()
    start = time.time()
    failed, _ = mender.prove(sorted(suspects))
    design.report(f"final proofs: {len(suspects) - len(failed)} of {len(suspects)} sinks, "
                  f"{time.time() - start:.1f} s")
    if differing or failed:
        fail(f"sinks differ on the words ({differing[:4]}) or are not proved ({failed[:4]})")
    write_outputs(design, builder, spares, mender, lengths, inserted, sorted(suspects), started)


def write_outputs(design, builder, spares, mender, lengths, inserted, proved_keys, started):
    arguments = design.arguments
    patch = design.patch
    os.makedirs(arguments.out, exist_ok=True)
    moves = patch.moves()
    areas = cell_areas(arguments.liberty, sorted({master for master, _ in patch.added.values()}))
    with open(os.path.join(arguments.out, "cells.tsv"), "w") as out:
        out.write("instance\tmaster\tdomain\n")
        for name, (master, domain) in sorted(patch.added.items()):
            out.write(f"{name}\t{master}\t{domain}\n")
    with open(os.path.join(arguments.out, "spares.tsv"), "w") as out:
        out.write("name\tmaster\tx\ty\tcluster\tused\tdrives\n")
        for spare in design.spares:
            net = "" if spare["master"].startswith("SDF") else patch.instances[spare["name"]][1].get("Y", "")
            out.write(f"{spare['name']}\t{spare['master']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t{spare['cluster']}\t"
                      f"{'yes' if net else 'no'}\t{net}\n")
    with open(arguments.chains) as handle:
        table = [line.rstrip("\n") for line in handle]
    with open(os.path.join(arguments.out, "scan_chains.rpt"), "w") as out:
        out.write(table[0] + "\n")
        for line in table[1:]:
            if not line.strip():
                continue
            fields = line.split()
            chain = int(fields[0])
            out.write(f"{chain:<6d} {lengths[chain]:7d} {int(fields[2]):8d}  {' '.join(fields[3:])}\n")
    write_netlist(arguments.netlist, arguments.layout, patch)

    # Report
    kinds = {}
    for master, _ in patch.added.values():
        kinds[master] = kinds.get(master, 0) + 1
    total = sum(areas[master] * count for master, count in kinds.items())
    nets = sorted({net for row in moves for net in row[2:] if net != "-"})
    used = {net for _, pins in patch.instances.values() for net in pins.values()}
    emptied = [net for net in nets if net not in used]
    lines = [f"eco_logic: {len(patch.added)} cells added, {total:.5f} um2 of cell area "
             f"(Liberty areas), {len(moves)} pin moves, {len(nets)} nets changed"]
    lines.append("")
    lines.append("Cells added by master:")
    for master, count in sorted(kinds.items()):
        lines.append(f"  {master:28s} {count:3d}  {areas[master] * count:8.5f} um2")
    lines.append("")
    lines.append("Spares freed, their output having no load left:")
    lines += [f"  {spare}" for spare in spares.freed] or ["  none"]
    lines.append("")
    lines.append("Spares used:")
    for spare, name in sorted(spares.used.items()):
        lines.append(f"  {spare:18s} {patch.instances[spare][0]:24s} in place of {name}")
    lines.append("")
    lines.append("Scan chains:")
    for chain, first, second, flops in inserted:
        lines.append(f"  chain {chain}: {len(flops)} flops between {first} and {second}, "
                     f"{lengths[chain] - len(flops)} -> {lengths[chain]}")
        for name in flops:
            lines.append(f"    {name}")
    lines.append("")
    lines.append("Clock leaves of the new flops:")
    for leaf in sorted({flop["leaf"] for flop in builder.flops.values()}):
        count = sum(1 for flop in builder.flops.values() if flop["leaf"] == leaf)
        before = sum(1 for _, pins in design.layout.instances.values() if pins.get("CLK") == leaf)
        lines.append(f"  {leaf}: {before} -> {before + count} clock pins")
    lines.append("")
    lines.append("Repairs of changed sinks:")
    lines += [f"  {line}" for line in mender.repairs]
    lines.append("")
    lines.append(f"Proofs: {len(proved_keys)} sinks proved equal to the changed synthesis at the end; "
                 f"{design.queries} queries, {design.proved} proved, {design.proof_seconds:.1f} s in the solver; "
                 f"{design.injected} differences found by proof joined the random words")
    lines.append(f"Run time {time.time() - started:.0f} s")
    lines.append("")
    lines.append("Log:")
    lines += [f"  {line}" for line in design.lines]
    lines.append("")
    lines.append("Nets changed:")
    lines += [f"  {net}" + ("  (no pin left)" if net in emptied else "") for net in nets]
    with open(os.path.join(arguments.out, "patch.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # The pin moves go last, since make takes them as the mark of a whole patch.
    with open(os.path.join(arguments.out, "moves.tsv"), "w") as out:
        out.write("# Generated by flow/eco_logic.py: do not edit\n")
        out.write("instance\tpin\tfrom\tto\n")
        for row in moves:
            out.write("\t".join(row) + "\n")
    print("\n".join(lines[:3 + len(kinds)]))


def check(arguments):
    """The written netlist against the changed synthesis on fresh random
    words, and a proof of every sink behind a cell that the patch touched."""
    started = time.time()
    eco_netlist.GENERATOR.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    words = {}
    netlist = Netlist(arguments.netlist)
    old = Model(netlist, cells, words, held)
    new = Model(Netlist(arguments.changed), cells, words, held)
    spares = {name for name in netlist.instances if name.startswith(arguments.spare_prefix)}
    ignored = [pattern for pattern in arguments.ignore]
    old_sinks = {key: value for key, value in old.sinks().items() if value[1] not in spares}
    new_sinks = {key: value for key, value in new.sinks().items()
                 if not (key.startswith("port:") and matches(key[5:], ignored))}
    old_sinks = {key: value for key, value in old_sinks.items()
                 if not (key.startswith("port:") and matches(key[5:], ignored))}
    if set(old_sinks) != set(new_sinks):
        fail(f"sinks differ: {sorted(set(new_sinks) - set(old_sinks))[:3]} only in the synthesis, "
             f"{sorted(set(old_sinks) - set(new_sinks))[:3]} only in the netlist")
    differing = sorted(key for key in new_sinks if old_sinks[key][0] != new_sinks[key][0])
    print(f"random simulation: {len(new_sinks)} sinks on {eco_netlist.WIDTH} words, {len(differing)} differ")
    if differing:
        fail(f"sinks differ from the changed synthesis: {' '.join(differing[:6])}")

    # Proofs behind every touched cell
    with open(arguments.moves) as handle:
        touched = sorted({line.split("\t")[0] for line in handle if "\t" in line} - {"instance"})
    sink_nets = {}
    for key, (_, name, pin) in old_sinks.items():
        sink_nets.setdefault(netlist.instances[name][1][pin] if name else pin, []).append(key)
    nets = set()
    for name in touched:
        cell, pins = netlist.instances[name]
        if cells[cell]["sequential"]:
            nets.add(pins["D"])
        else:
            nets.update(net for pin, net in pins.items() if cells[cell]["pins"].get(pin, ("input",))[0] == "output")
    starts = sorted({load for net in nets for load, _ in old.loads.get(net, []) if load in old.functions})
    for name in fan_out(old, starts, 10 ** 7):
        nets.update(netlist.instances[name][1][pin] for pin, _ in old.functions[name])
    keys = sorted({key for net in nets for key in sink_nets.get(net, [])})
    prover = Prover(old, new, arguments.solver, arguments.solver_limit_s)
    start = time.time()
    failed = []
    for key in keys:
        _, old_name, old_pin = old_sinks[key]
        _, new_name, new_pin = new_sinks[key]
        left = prover.old_term(netlist.instances[old_name][1][old_pin] if old_name else old_pin)
        right = prover.new_term(new.netlist.instances[new_name][1][new_pin] if new_name else new_pin)
        if not prover.equal(left, right):
            failed.append(key)
    print(f"proofs: {len(keys) - len(failed)} of {len(keys)} sinks behind {len(touched)} touched cells proved "
          f"in {time.time() - start:.1f} s; run time {time.time() - started:.0f} s")
    if failed or not keys:
        fail(f"sinks not proved: {' '.join(failed[:6]) or 'none found behind the touched cells'}")
    print("ECO PATCH CHECK PASS")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    build = modes.add_parser("patch", help="patch the layout netlist to the changed synthesis")
    add_patch_options(build)
    build.add_argument("--chains", required=True, help="chain report of the layout")
    build.add_argument("--anchor", nargs="+", required=True, help="DOMAIN=CELL_PATTERN,... that new logic serves")
    build.add_argument("--clock-leaves", nargs="+", default=["clknet_leaf_*"])
    build.add_argument("--neighbours", type=int, default=12, help="flops near the anchor that give clock and enable")
    build.add_argument("--leaf-share", type=int, default=3, help="new flops on one leaf before the next")
    build.add_argument("--depth", type=int, default=4, help="gates behind a changed sink searched for a cut")
    build.add_argument("--cone-limit", type=int, default=3000)
    build.add_argument("--tries", type=int, default=40)
    build.add_argument("--copies", type=int, default=24, help="words made from each difference that a proof finds")
    build.add_argument("--rounds", type=int, default=12)
    build.add_argument("--out", required=True, help="folder of the patch files")
    build.add_argument("--netlist", required=True, help="changed layout netlist to write")
    verify = modes.add_parser("check", help="check a written netlist against the changed synthesis")
    verify.add_argument("--netlist", required=True)
    verify.add_argument("--changed", required=True)
    verify.add_argument("--moves", required=True)
    verify.add_argument("--liberty", nargs="+", required=True)
    verify.add_argument("--hold", nargs="*", default=[])
    verify.add_argument("--ignore", nargs="*", default=[])
    verify.add_argument("--spare-prefix", default="spare_")
    verify.add_argument("--seed", type=int, default=2)
    verify.add_argument("--solver", default="z3")
    verify.add_argument("--solver-limit-s", type=int, default=120)
    wrong = modes.add_parser("miswire", help="copy of a patched netlist with one new flop on the wrong D")
    wrong.add_argument("--netlist", required=True)
    wrong.add_argument("--moves", required=True)
    wrong.add_argument("--register", required=True)
    wrong.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"patch": patch, "check": check, "miswire": miswire}[arguments.mode](arguments)


if __name__ == "__main__":
    main()

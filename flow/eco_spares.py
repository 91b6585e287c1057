# ----------------------------------------------------------------------------
# eco_spares.py : metal-only patch from spare cells
# ----------------------------------------------------------------------------
#
# The layout's netlist and the netlist of the changed RTL are simulated on
# shared random words, and every register whose next state differs is a
# changed sink. A sink whose new function sets (or clears) the old one under
# a condition is mended by spare gates alone: the old D net joins the last
# gate, and the condition is an AND of up to three signals that the layout
# already has, each taken from a net within reach or from its complement.
# Random words only propose a repair; each one is proved equal to the new
# function by the SMT solver over both cones, and an unproved one is not
# taken. Clusters are given out so that the gates lie nearest their pins.

import argparse
import fnmatch
import itertools
import re
import sys

from eco_netlist import (MASK, Model, Netlist, Prover, add_patch_options, fail, random_word_bitwise, read_liberty,
                         register_key)

KINDS = {
    "AO21x1_ASAP7_75t_R":  "ao21",
    "OA21x2_ASAP7_75t_R":  "oa21",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R":  "nor2",
    "INVx1_ASAP7_75t_R":   "inv",
}
PINS = {
    "ao21":  ("A1", "A2", "B"),
    "oa21":  ("A1", "A2", "B"),
    "nand2": ("A", "B"),
    "nor2":  ("A", "B"),
    "inv":   ("A",),
}
SMT = {
    "ao21":  lambda a1, a2, b: f"(or (and {a1} {a2}) {b})",
    "oa21":  lambda a1, a2, b: f"(and (or {a1} {a2}) {b})",
    "nand2": lambda a, b: f"(not (and {a} {b}))",
    "nor2":  lambda a, b: f"(not (or {a} {b}))",
    "inv":   lambda a: f"(not {a})",
}
HELD_LAYER = re.compile(r"^(M([5-9])|VIA([4-9])\d)$")
GATE_COST_UM = 2.0


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def def_name(name):
    return name.replace("\\", "")


def read_layout(path):
    """Cell origins, and the routed layers of every net."""
    places, layers = {}, {}
    place = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = place.match(line)
                if match:
                    places[def_name(match.group(1))] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
            elif section == "NETS":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = def_name(start.group(1))
                    layers[net] = set()
                layers[net].update(re.findall(r"\b(M\d|VIA\d\d)\b", line))
    if not places or not layers:
        fail(f"{path} has no placed components or no nets")
    return places, layers


def read_spares(path):
    spares = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["name", "master", "x", "y", "cluster"]:
            fail(f"{path} is not a spare table")
        for line in handle:
            name, master, x, y, cluster = line.rstrip("\n").split("\t")[:5]
            spares.append({"name": name, "master": master, "x": float(x), "y": float(y), "cluster": int(cluster)})
    if not spares:
        fail(f"{path} lists no spare")
    return spares


def distance(left, right):
    return abs(left[0] - right[0]) + abs(left[1] - right[1])


# ----------------------------------------------------------------------------
# Repair search
# ----------------------------------------------------------------------------

class Sink:
    """A point where the repair goes in: the changed register's D pin, or the
    input of an inverter or buffer that drives it alone."""

    def __init__(self, key, old_instance, old_pin, new_net, old_net, kind, target, source, inverted):
        self.key = key
        self.inverted = inverted
        self.instance = old_instance
        self.pin = old_pin
        self.new_net = new_net
        self.old_net = old_net
        self.kind = kind
        self.target = target
        self.source = source
        self.repairs = []


class Search:
    def __init__(self, old, new, prover, places, layers, reach, max_pins, most_groups):
        self.old = old
        self.new = new
        self.prover = prover
        self.places = places
        self.layers = layers
        self.reach = reach
        self.most_groups = most_groups
        self.max_pins = max_pins
        self.refused = {}

    def eligible(self, net):
        """Nets that the patch may reroute: no clock, tie or scan net, no
        wire on V4 or above, and a modest pin count."""
        if net.startswith("clknet") or net in self.old.netlist.ports or net in self.old.held:
            return "port, clock or held"
        driver = self.old.drivers.get(net)
        if driver is None:
            return "no driver"
        cell = self.old.netlist.instances[driver[0]][0]
        if cell.startswith(("ICG", "TIE")) or driver[0].startswith("spare_"):
            return "clock gate, tie or spare"
        held = sorted(layer for layer in self.layers.get(net, ()) if HELD_LAYER.match(layer))
        if held:
            return "wires on " + " ".join(held)
        count = 1 + len(self.old.loads.get(net, []))
        if count > self.max_pins:
            return f"{count} pins"
        return None

    def place_of(self, net):
        driver = self.old.drivers.get(net)
        return self.places.get(def_name(driver[0])) if driver else None

    def groups(self, sink, anchor):
        """Literals within reach that hold wherever the repair must act,
        grouped by function, each with the nets that carry it and those that
        carry its complement."""
        need = sink.target & ~sink.source & MASK
        groups = {}
        for net, signature in self.old.signature.items():
            place = self.place_of(net)
            if place is None or distance(place, anchor) > self.reach:
                continue
            if signature & need == need:
                value, polarity = signature, "true"
            elif signature & need == 0:
                value, polarity = ~signature & MASK, "complement"
            else:
                continue
            reason = self.eligible(net)
            if reason:
                self.refused[net] = reason
                continue
            group = groups.setdefault(value, {"true": [], "complement": []})
            group[polarity].append(net)
        for group in groups.values():
            for polarity in group:
                group[polarity].sort(key=lambda net: distance(self.place_of(net), anchor))
        return groups

    def conjunctions(self, sink, groups, count):
        """AND terms of count literals that stay inside the new function. The
        groups that leave the fewest stray words come first, and only the first
        most_groups of them are combined."""
        outside = ~sink.target & MASK
        values = sorted(groups, key=lambda value: bin(value & outside).count("1"))[:self.most_groups]
        found = []
        for combination in itertools.combinations(values, count):
            term = MASK
            for value in combination:
                term &= value
            if term & outside == 0:
                found.append(list(combination))
        return found


def carriers(group, most):
    """Nets that carry a literal (True) or its complement (False), nearest
    first. Nets that agree on the random words may still differ, so several
    are tried."""
    both = [(net, True) for net in group["true"][:most]] + [(net, False) for net in group["complement"][:most]]
    return both[:most] if len(both) > most else both


def realizations(sink, term):
    """Gate lists for S | (l1 & l2 [& l3]) or, for a clearing sink,
    S & !(l1 & l2 [& l3]); term holds a carrier (net, polarity) for each
    literal. A source is ('net', name), ('gate', index) or ('old',), and the
    last gate drives the sink."""
    setting = sink.kind == "set"
    lead = "ao21" if setting else "oa21"
    results = []
    for order in itertools.permutations(range(len(term))):
        inners = [None] if len(term) < 3 else (("nor2", "oa21") if setting else ("nand2", "ao21"))
        for inner in inners:
            gates = []

            def source(carrier, polarity):
                net, carried = carrier
                if carried == polarity:
                    return ("net", net)
                gates.append(("inv", {"A": ("net", net)}))
                return ("gate", len(gates) - 1)

            a = source(term[order[0]], setting)
            if len(term) == 1:
                gates.append((lead, {"A1": a, "A2": a, "B": ("old",)}))
            elif len(term) == 2:
                b = source(term[order[1]], setting)
                gates.append((lead, {"A1": a, "A2": b, "B": ("old",)}))
            else:
                inverted = inner in ("nor2", "ao21")
                b = source(term[order[1]], not inverted)
                c = source(term[order[2]], not inverted)
                if inner in ("nor2", "nand2"):
                    gates.append((inner, {"A": b, "B": c}))
                else:
                    gates.append((inner, {"A1": b, "A2": b, "B": c}))
                gates.append((lead, {"A1": a, "A2": ("gate", len(gates) - 1), "B": ("old",)}))
            results.append(gates)
    unique = {}
    for gates in results:
        unique.setdefault(repr(gates), gates)
    return sorted(unique.values(), key=len)


def proved(prover, sink, gates):
    terms = []
    for kind, pins in gates:
        arguments = []
        for pin in PINS[kind]:
            origin = pins[pin]
            if origin[0] == "net":
                arguments.append(prover.old_term(origin[1]))
            elif origin[0] == "gate":
                arguments.append(terms[origin[1]])
            else:
                arguments.append(prover.old_term(sink.old_net))
        terms.append(SMT[kind](*arguments))
    wanted = prover.new_term(sink.new_net)
    return prover.equal(f"(not {wanted})" if sink.inverted else wanted, terms[-1])


# ----------------------------------------------------------------------------
# Cluster assignment
# ----------------------------------------------------------------------------

def wire_cost(search, sink, gates, centre, sink_place):
    """Manhattan length from the cluster to every pin that the gates join."""
    cost = distance(centre, sink_place) + GATE_COST_UM * len(gates)
    for kind, pins in gates:
        for origin in pins.values():
            if origin[0] == "net":
                cost += distance(centre, search.place_of(origin[1]))
            elif origin[0] == "old":
                cost += distance(centre, search.place_of(sink.old_net))
    return cost


def assign(search, sinks, spares, choices):
    """The cheapest choice of repair and cluster for every sink, with no
    spare used twice."""
    clusters = {}
    for spare in spares:
        kind = KINDS.get(spare["master"])
        if kind:
            clusters.setdefault(spare["cluster"], {}).setdefault(kind, []).append(spare)
    centres = {}
    for spare in spares:
        centres.setdefault(spare["cluster"], []).append((spare["x"], spare["y"]))
    centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cluster, points in centres.items()}
    options = []
    keys = sorted({sink.key for sink in sinks})
    for key in keys:
        entries = []
        for sink in sinks:
            if sink.key != key:
                continue
            sink_place = search.places[def_name(sink.instance)]
            for gates in sink.repairs:
                for cluster, centre in centres.items():
                    entries.append((wire_cost(search, sink, gates, centre, sink_place), cluster, gates, sink))
        entries.sort(key=lambda entry: entry[0])
        options.append(entries[:choices])
    best = None
    for combination in itertools.product(*options):
        used = {}
        fits = True
        for _, cluster, gates, _ in combination:
            for kind, _ in gates:
                used[(cluster, kind)] = used.get((cluster, kind), 0) + 1
                if used[(cluster, kind)] > len(clusters.get(cluster, {}).get(kind, [])):
                    fits = False
        if fits:
            total = sum(entry[0] for entry in combination)
            if best is None or total < best[0]:
                best = (total, combination)
    if best is None:
        fail("no assignment of spare clusters serves every sink")
    taken = set()
    plan = []
    for cost, cluster, gates, sink in best[1]:
        cells = []
        for kind, _ in gates:
            free = [spare for spare in clusters[cluster][kind] if spare["name"] not in taken]
            sink_place = search.places[def_name(sink.instance)]
            free.sort(key=lambda spare: distance((spare["x"], spare["y"]), sink_place))
            taken.add(free[0]["name"])
            cells.append(free[0])
        plan.append((sink, cost, cluster, gates, cells))
    return plan


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def connections(old, plan, tag):
    """Pin moves: instance, pin, old net (- if open), new net."""
    moves = []
    drives = {}
    count = 0
    for sink, _, _, gates, cells in plan:
        outputs = []
        for (kind, pins), cell in zip(gates, cells):
            count += 1
            output = f"{tag}_net{count}"
            outputs.append(output)
            drives[cell["name"]] = output
            _, cell_pins = old.netlist.instances[cell["name"]]
            if cell_pins.get("Y"):
                fail(f"spare {cell['name']} already drives {cell_pins['Y']}")
            moves.append((cell["name"], "Y", "-", output))
            for pin in PINS[kind]:
                origin = pins[pin]
                net = {"net": lambda: origin[1], "gate": lambda: outputs[origin[1]],
                       "old": lambda: sink.old_net}[origin[0]]()
                tie = cell_pins.get(pin)
                if tie is None:
                    fail(f"spare {cell['name']} pin {pin} is not tied")
                tie_driver = old.drivers.get(tie)
                if not tie_driver or not old.netlist.instances[tie_driver[0]][0].startswith("TIE"):
                    fail(f"spare {cell['name']} pin {pin} is on {tie}, not on a tie cell")
                moves.append((cell["name"], pin, tie, net))
        moves.append((sink.instance, sink.pin, sink.old_net, outputs[-1]))
    return moves, drives


def insertion_points(old, instance, pin):
    """The D pin, then back over inverters and buffers that drive the point
    alone, with the polarity of each point against the D pin."""
    points = [(instance, pin, False)]
    inverted = False
    while True:
        net = old.netlist.instances[instance][1][pin]
        driver = old.drivers.get(net)
        if not driver or len(old.loads.get(net, [])) != 1:
            return points
        cell = old.netlist.instances[driver[0]][0]
        if cell.startswith("INV"):
            inverted = not inverted
        elif not cell.startswith(("BUF", "HB")):
            return points
        instance, pin = driver[0], "A"
        points.append((instance, pin, inverted))


def main():
    parser = argparse.ArgumentParser()
    add_patch_options(parser)
    parser.add_argument("--choices", type=int, default=40)
    parser.add_argument("--moves", required=True, help="pin moves, tab separated")
    parser.add_argument("--table", required=True, help="spare table with the used spares marked")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}

    # The words are drawn bit by bit, as for the released ECO 2 patch, since
    # another sequence of words can lead the search to other repairs.
    words = {}
    old = Model(Netlist(arguments.layout), cells, words, held, draw=random_word_bitwise)
    new = Model(Netlist(arguments.changed), cells, words, held, draw=random_word_bitwise)
    places, layers = read_layout(arguments.layout_def)
    spares = read_spares(arguments.spares)
    spare_names = {spare["name"] for spare in spares}

    # Changed sinks
    old_sinks = {key: value for key, value in old.sinks().items()
                 if not (value[1] and value[1] in spare_names)}
    new_sinks = new.sinks()
    ignored = {key for key in new_sinks
               if any(fnmatch.fnmatchcase(key, f"port:{pattern}") for pattern in arguments.ignore)}
    missing = sorted(set(new_sinks) - set(old_sinks))
    extra = sorted(set(old_sinks) - set(new_sinks))
    if missing or extra:
        fail(f"sinks differ: {missing[:3]} only in the changed netlist, {extra[:3]} only in the layout")
    changed = sorted(key for key in new_sinks if key not in ignored and new_sinks[key][0] != old_sinks[key][0])
    lines = [f"registers: layout {len(old.registers)} ({len(spare_names & set(old.registers.values()))} spare), "
             f"changed netlist {len(new.registers)}",
             f"sinks compared: {len(new_sinks) - len(ignored)}, ports left out: {len(ignored)}",
             f"changed sinks: {len(changed)}"]
    if not changed:
        fail("no sink changed")

    prover = Prover(old, new, arguments.solver, arguments.solver_limit_s)
    search = Search(old, new, prover, places, layers, arguments.reach, arguments.max_pins, arguments.groups)
    sinks = []
    for key in changed:
        target, new_instance, new_pin = new_sinks[key]
        _, old_instance, old_pin = old_sinks[key]
        if old_instance is None or new_instance is None or not key.startswith("register:"):
            fail(f"changed sink {key} is not a register input")
        new_net = new.netlist.instances[new_instance][1][new_pin]
        repaired = 0
        for instance, pin, inverted in insertion_points(old, old_instance, old_pin):
            old_net = old.netlist.instances[instance][1][pin]
            source = old.value(old_net)
            wanted = ~target & MASK if inverted else target
            if source & ~wanted & MASK == 0:
                kind, need_target, need_source = "set", wanted, source
            elif wanted & ~source & MASK == 0:
                kind, need_target, need_source = "clear", ~wanted & MASK, ~source & MASK
            else:
                lines.append(f"{key} at {instance}/{pin}: the new function neither sets nor clears the old one")
                continue
            sink = Sink(key, instance, pin, new_net, old_net, kind, need_target, need_source, inverted)
            groups = search.groups(sink, places[def_name(instance)])
            tried = 0
            for count in range(1, arguments.literals + 1):
                terms = search.conjunctions(sink, groups, count)
                for term in terms:
                    options = [carriers(groups[value], arguments.carriers) for value in term]
                    for chosen in itertools.product(*options):
                        for gates in realizations(sink, list(chosen)):
                            tried += 1
                            if proved(prover, sink, gates):
                                sink.repairs.append(gates)
                if sink.repairs:
                    break
            lines.append(f"{key} at {instance}/{pin}: {kind}s {old_net}; {len(groups)} literal groups within "
                         f"{arguments.reach:g} um, {tried} repairs tried, {len(sink.repairs)} proved, "
                         f"of {count} literals")
            repaired += len(sink.repairs)
            sinks.append(sink)
        if not repaired:
            near = sorted(search.refused.items())[:10]
            fail(f"{key}: no repair from spare gates; nets left out near it include {near}")

    plan = assign(search, sinks, spares, arguments.choices)
    moves, drives = connections(old, plan, arguments.tag)
    for sink, cost, cluster, gates, chosen in plan:
        lines.append(f"{sink.key}: at {sink.instance}/{sink.pin}, cluster {cluster}, {len(gates)} gates, "
                     f"estimated wire {cost:.1f} um")
        for (kind, gate_pins), cell in zip(gates, chosen):
            lines.append(f"  {cell['name']} {cell['master']} at {cell['x']:.2f} {cell['y']:.2f}")
    lines.append(f"queries {prover.queries}, proved {prover.proved}")
    lines.append(f"pin moves: {len(moves)}")
    changed_nets = sorted({net for move in moves for net in move[2:] if net != "-"})
    lines.append(f"nets changed: {len(changed_nets)}")
    for net in changed_nets:
        lines.append(f"  {net} {' '.join(sorted(layers.get(net, ['new'])))}")

    with open(arguments.moves, "w") as out:
        out.write("# Generated by flow/eco_spares.py: do not edit\n")
        out.write("instance\tpin\tfrom\tto\n")
        for move in moves:
            out.write("\t".join(move) + "\n")
    with open(arguments.table, "w") as out:
        out.write("name\tmaster\tx\ty\tcluster\tused\tdrives\n")
        for spare in spares:
            net = drives.get(spare["name"], "")
            out.write(f"{spare['name']}\t{spare['master']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t{spare['cluster']}\t"
                      f"{'yes' if net else 'no'}\t{net}\n")
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

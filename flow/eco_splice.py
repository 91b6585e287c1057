# ----------------------------------------------------------------------------
# eco_splice.py : changed nets spliced into the start DEF
# ----------------------------------------------------------------------------
#
# The routing session wrote every held net as a special net, so only the
# changed nets are taken from it. Everything else in the ECO DEF is the
# start DEF, line for line. With a placement table, the components that it
# adds are taken from the routed DEF and those that it removes are left out.

import argparse
import csv
import re
import sys


def fail(message):
    print(f"ECO SPLICE FAIL: {message}")
    sys.exit(1)


def sections(path):
    """Head, the sections by name, and the order of the text."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    parts, current, name = [], [], None
    for line in lines:
        match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|GROUPS|REGIONS|BLOCKAGES)\s+(\d+)\s*;", line)
        if match and name is None:
            parts.append((None, current))
            current, name = [line], match.group(1)
            continue
        current.append(line)
        if name and line.startswith(f"END {name}"):
            parts.append((name, current))
            current, name = [], None
    parts.append((None, current))
    return parts


def entries(lines):
    """Statements of a section, by name, with their lines."""
    result, order, current = {}, [], None
    for line in lines[1:-1]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            order.append(current)
            result[current] = []
        if current is None:
            fail(f"cannot read '{line[:60]}'")
        result[current].append(line)
    return result, order


def connections(lines):
    """Pins of a net statement, from the lines ahead of its wiring."""
    pins = []
    for line in lines:
        if re.match(r"\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW )", line):
            break
        pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
    return sorted(pins)


def wiring_layers(lines):
    """Routing layers that a net statement's wiring uses."""
    found = set()
    for line in lines:
        found.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line))
    return found


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def placement_changes(path):
    """Components that a placement table adds and removes, in its order."""
    added, removed = [], []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["kind"] == "new":
                added.append(escaped(row["instance"]))
            elif row["kind"] == "refill":
                added.append(row["instance"])
            elif row["kind"] == "removed":
                removed.append(row["instance"])
            else:
                fail(f"placement table row of kind '{row['kind']}'")
    return added, removed


def spliced_components(start_lines, routed_lines, added, removed):
    """The start's components without the removed ones, then the added ones.
    Every other component must be the same in the routed DEF."""
    start, start_order = entries(start_lines)
    routed, routed_order = entries(routed_lines)
    for name in start_order:
        if name in removed:
            if name in routed:
                fail(f"component {name} is still in the routed DEF")
        elif routed.get(name) != start[name]:
            fail(f"component {name} differs between the start and the routing session")
    extra = [name for name in routed_order if name not in start]
    if sorted(extra) != sorted(added):
        fail(f"the routed DEF adds {len(extra)} components, the placement {len(added)}")
    kept = [name for name in start_order if name not in removed]
    lines = [f"COMPONENTS {len(kept) + len(added)} ;"]
    for name in kept:
        lines.extend(start[name])
    for name in added:
        lines.extend(routed[name])
    lines.append(start_lines[-1])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("routed")
    parser.add_argument("names")
    parser.add_argument("target")
    parser.add_argument("--placement", help="table of the components added and removed")
    args = parser.parse_args()
    changed = [line.strip() for line in open(args.names) if line.strip()]
    start_parts = sections(args.start)
    routed_parts = dict((name, lines) for name, lines in sections(args.routed) if name)
    start_named = dict((name, lines) for name, lines in start_parts if name)

    components = start_named["COMPONENTS"]
    added, removed = [], []
    if args.placement:
        added, removed = placement_changes(args.placement)
        components = spliced_components(start_named["COMPONENTS"], routed_parts["COMPONENTS"], added, set(removed))
    elif start_named["COMPONENTS"] != routed_parts["COMPONENTS"]:
        fail("the routing session changed the COMPONENTS section")
    if start_named["PINS"] != routed_parts["PINS"]:
        fail("the routing session changed the PINS section")
    start_vias, _ = entries(start_named["VIAS"]) if "VIAS" in start_named else ({}, [])
    routed_vias, routed_via_order = entries(routed_parts["VIAS"]) if "VIAS" in routed_parts else ({}, [])
    added_vias = [name for name in routed_via_order if name not in start_vias]
    for name in routed_via_order:
        if name in start_vias and start_vias[name] != routed_vias[name]:
            fail(f"via {name} differs between the start and the routing session")

    routed_nets, routed_order = entries(routed_parts["NETS"])
    start_nets, start_order = entries(start_named["NETS"])
    keys = set(escaped(name) if escaped(name) in routed_nets else name for name in changed)
    # The routing session lists the held nets' pins without their wiring.
    for name in routed_order:
        if name not in keys and (name not in start_nets or connections(routed_nets[name]) != connections(start_nets[name])):
            fail(f"net {name} is not a changed net and its pins differ from the start")
    for name in start_order:
        if name not in routed_nets:
            fail(f"net {name} is not in the routed DEF")
    replaced, added_nets, dropped = 0, [], {}
    for name in changed:
        key = escaped(name) if escaped(name) in routed_nets else name
        if key not in routed_nets:
            fail(f"net {name} is not in the routed DEF")
        if key in start_nets:
            replaced += 1
            lost = wiring_layers(start_nets[key]) - wiring_layers(routed_nets[key])
            if lost:
                dropped[key] = sorted(lost)
        else:
            added_nets.append(key)
        start_nets[key] = routed_nets[key]
    order = start_order + added_nets

    with open(args.target, "w") as out:
        for name, lines in start_parts:
            if name == "NETS":
                out.write(f"NETS {len(order)} ;\n")
                for net in order:
                    out.write("\n".join(start_nets[net]) + "\n")
                out.write(lines[-1] + "\n")
            elif name == "COMPONENTS":
                out.write("\n".join(components) + "\n")
            elif name == "VIAS" and added_vias:
                out.write(f"VIAS {len(start_vias) + len(added_vias)} ;\n")
                out.write("\n".join(lines[1:-1]) + "\n")
                for via in added_vias:
                    out.write("\n".join(routed_vias[via]) + "\n")
                out.write(lines[-1] + "\n")
            elif name is None:
                out.write("\n".join(lines) + ("\n" if lines and lines[-1] != "" else ""))
            else:
                out.write("\n".join(lines) + "\n")
    print(f"eco splice: {replaced} nets replaced, {len(added_nets)} added, {len(added_vias)} vias added")
    # A replaced net that no longer uses a layer changes that layer's mask too.
    for net, layers in dropped.items():
        print(f"eco splice: {net} has no wires left on {' '.join(layers)}")
    if args.placement:
        print(f"eco splice: {len(added)} components added, {len(removed)} removed")


if __name__ == "__main__":
    main()

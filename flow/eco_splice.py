# ----------------------------------------------------------------------------
# eco_splice.py : changed nets spliced into the start DEF
# ----------------------------------------------------------------------------
#
# The routing session wrote every held net as a special net, so only the
# changed nets are taken from it. Everything else in the ECO DEF is the
# start DEF, line for line.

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


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    start, routed, names, target = sys.argv[1:5]
    changed = [line.strip() for line in open(names) if line.strip()]
    start_parts = sections(start)
    routed_parts = dict((name, lines) for name, lines in sections(routed) if name)
    start_named = dict((name, lines) for name, lines in start_parts if name)

    for section in ("COMPONENTS", "PINS"):
        if start_named[section] != routed_parts[section]:
            fail(f"the routing session changed the {section} section")
    start_vias, _ = entries(start_named["VIAS"]) if "VIAS" in start_named else ({}, [])
    routed_vias, routed_via_order = entries(routed_parts["VIAS"]) if "VIAS" in routed_parts else ({}, [])
    added_vias = [name for name in routed_via_order if name not in start_vias]
    for name in routed_via_order:
        if name in start_vias and start_vias[name] != routed_vias[name]:
            fail(f"via {name} differs between the start and the routing session")

    routed_nets, _ = entries(routed_parts["NETS"])
    start_nets, start_order = entries(start_named["NETS"])
    replaced, added = 0, []
    for name in changed:
        key = escaped(name) if escaped(name) in routed_nets else name
        if key not in routed_nets:
            fail(f"net {name} is not in the routed DEF")
        if key in start_nets:
            replaced += 1
        else:
            added.append(key)
        start_nets[key] = routed_nets[key]
    order = start_order + added

    with open(target, "w") as out:
        for name, lines in start_parts:
            if name == "NETS":
                out.write(f"NETS {len(order)} ;\n")
                for net in order:
                    out.write("\n".join(start_nets[net]) + "\n")
                out.write(lines[-1] + "\n")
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
    print(f"eco splice: {replaced} nets replaced, {len(added)} added, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_sdc.py : hand-off SDC with every port budget resolved
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re

from views_common import fail, read_lines

# The committed SDCs take the budgets of the ring and scan ports from a
# helper that counts them from the mean clock arrival at the port registers.
HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
HELPER_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff")
EXPANDED = re.compile(r"\{\*\}\$(\w+)")

RULE = "# " + "-" * 76


def helper_clocks(paths):
    """The clocks whose budgets the helper places, in the order they appear."""
    clocks = []
    for path in paths:
        for line in read_lines(path):
            match = HELPER_CALL.match(line)
            if match and match.group(2) not in clocks:
                clocks.append(match.group(2))
    return clocks


def rewrite(path, references, notes):
    """One committed file with the helper's lines replaced by plain options."""
    names = {}
    lines = []
    for number, line in enumerate(read_lines(path), start=1):
        if HELPER_SOURCE.match(line):
            continue
        match = HELPER_CALL.match(line)
        if match:
            name, clock = match.groups()
            names[name] = clock
            lines.extend(notes.get(clock, []))
            continue

        def options(expanded):
            clock = names.get(expanded.group(1))
            if clock is None:
                fail(f"{path} line {number}: ${expanded.group(1)} is not a budget of the helper")
            if clock not in references:
                return f"-clock {clock}"
            return f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"

        line = EXPANDED.sub(options, line)
        if HELPER_WORDS.search(line):
            fail(f"{path} line {number}: the helper is used in a way this script does not resolve: {line.strip()}")
        lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
def read_arrivals(path):
    """Active edge, late and early arrival of every register, by clock."""
    arrivals = collections.defaultdict(dict)
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in ("rise", "fall"):
            fail(f"{path} line {number} not understood: {line}")
        clock, pin, edge, late, early = fields
        try:
            arrivals[clock][pin] = (edge, float(late), float(early))
        except ValueError:
            fail(f"{path} line {number} holds no arrival: {line}")
    return arrivals


# A register counts by the middle of its late and early arrival. The pin must
# be a rising-edge register, since the budgets count from the rising edge.
def reference_pin(clock, arrivals):
    """The rising-edge register clock pin nearest the mean arrival of the clock."""
    registers = arrivals.get(clock)
    if not registers:
        fail(f"no register of {clock} in the arrivals")
    middle = {pin: (late + early) / 2 for pin, (_, late, early) in registers.items()}
    mean = sum(middle.values()) / len(middle)
    rising = sorted(pin for pin, (edge, _, _) in registers.items() if edge == "rise")
    if not rising:
        fail(f"no rising-edge register of {clock}")
    pin = min(rising, key=lambda name: abs(middle[name] - mean))
    return pin, mean, middle[pin] - mean, len(registers)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", help="the corner of the arrivals")
    parser.add_argument("--output", required=True)
    parser.add_argument("--arrivals", help="register arrivals; without them the budgets count from the clock edge")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    references = {}
    notes = {}
    if arguments.arrivals:
        if not arguments.corner:
            fail("arrivals need their corner")
        arrivals = read_arrivals(arguments.arrivals)
        for clock in helper_clocks(arguments.files):
            pin, mean, offset, count = reference_pin(clock, arrivals)
            references[clock] = pin
            offset = offset if abs(offset) >= 0.005 else 0.0
            notes[clock] = [
                f"# Here the {clock} budgets count from {pin},",
                f"# the register nearest the mean arrival of the {count} registers of {clock}",
                f"# at {arguments.corner} ({mean:.1f} ps, this pin {offset:+.2f} ps).",
            ]
            print(f"{arguments.mode} {arguments.corner}: {clock} budgets from {pin}, "
                  f"{offset:+.2f} ps from the mean of {count} registers")

    name = os.path.basename(arguments.output)
    if arguments.arrivals:
        title = f"{arguments.mode} mode at {arguments.corner}, every budget resolved"
    else:
        title = f"{arguments.mode} mode, budgets from the clock edge"
    sections = [RULE, f"# {name} : {title}", RULE, "",
                "# Written by flow/views_sdc.py from the following files, in this order:"]
    sections.extend(f"#   {path}" for path in arguments.files)
    sections.append("")
    for path in arguments.files:
        sections.extend(rewrite(path, references, notes))
        sections.append("")
    sections.extend([RULE, "# Built trees", RULE, "",
                     "set_propagated_clock [all_clocks]", ""])

    with open(arguments.output, "w") as output:
        output.write("\n".join(sections))


if __name__ == "__main__":
    main()

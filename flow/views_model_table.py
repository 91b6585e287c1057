#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_model_table.py : timing model against the netlist, by clock
# ----------------------------------------------------------------------------

import argparse
import collections
import re

from views_common import fail, finish, read_lines, records, table

PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
INPUT_CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
OUTPUT_ARCS = ("rising_edge", "falling_edge")
FIGURES = ("input setup", "input hold", "output late", "output early")
CORNERS = ("SS", "TT", "FF")


def read_arcs(path):
    """(pin, related pin, timing type) of every timing group of the model."""
    arcs = []
    pin = related = None
    for line in read_lines(path):
        match = PIN.match(line)
        if match:
            pin, related = match.group(1), None
            continue
        match = RELATED.match(line)
        if match:
            related = match.group(1)
            continue
        match = TYPE.match(line)
        if match:
            if pin is None or related is None:
                fail(f"{path}: a timing type outside a pin or without a related pin")
            arcs.append((pin, related, match.group(1)))
    if not arcs:
        fail(f"{path} holds no timing group")
    return arcs


# ----------------------------------------------------------------------------
# Ports of each clock
# ----------------------------------------------------------------------------
def write_map(arguments):
    ports = set()
    for pin, related, kind in read_arcs(arguments.model):
        if kind in INPUT_CHECKS:
            ports.add((related, "input", pin))
        elif kind in OUTPUT_ARCS:
            ports.add((related, "output", pin))
    with open(arguments.output, "w") as output:
        for clock, direction, pin in sorted(ports):
            output.write(f"{clock}\t{direction}\t{pin}\n")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_figures(paths):
    figures = {}
    for corner, side, clock, figure, value in records(paths, 5):
        if figure == "no arc":
            figures.setdefault("no arc", []).append(f"{corner} {value}")
        else:
            figures[(corner, side, clock, figure)] = float(value)
    return figures


def arc_counts(models):
    lines = []
    for corner, path in models:
        counts = collections.Counter((related, kind) for _, related, kind in read_arcs(path))
        for clock in sorted({related for related, _ in counts}):
            kinds = ", ".join(f"{kind} {count}" for (related, kind), count in sorted(counts.items())
                              if related == clock)
            lines.append(f"{corner} {clock}: {kinds}")
    return lines


def write_table(arguments):
    figures = read_figures(arguments.results)
    without_arc = figures.pop("no arc", [])
    clocks = sorted({key[2] for key in figures})
    rows = []
    misses = len(without_arc)
    largest = 0.0
    for clock in clocks:
        for figure in FIGURES:
            row = [clock, figure]
            for corner in CORNERS:
                pair = [figures.get((corner, side, clock, figure)) for side in ("netlist", "model")]
                row.extend("missing" if value is None else f"{value:.1f}" for value in pair)
                if None in pair:
                    misses += pair != [None, None]
                else:
                    largest = max(largest, abs(pair[1] - pair[0]))
            if any(field != "missing" for field in row[2:]):
                rows.append(tuple(row))

    header = ("Clock", "Figure") + tuple(f"{corner} {side}" for corner in CORNERS for side in ("netlist", "model"))
    lines = table(header, rows, numeric_from=2, ruled=True)
    if without_arc:
        lines.extend(["", "Ports with a budget and no arc in the model:", ""] + without_arc)
    lines.extend(["", "Timing groups of each view, by related pin and type:", ""])
    lines.extend(arc_counts([entry.split("=", 1) for entry in arguments.models]))
    verdict = (f"{'FAIL' if misses else 'PASS'} model check: {len(rows)} rows, {misses} missing, "
               f"largest difference {largest:.1f} ps")
    finish(arguments.output, lines, verdict, misses)

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("map")
    mapping.add_argument("--output", required=True)
    mapping.add_argument("model")
    table = commands.add_parser("table")
    table.add_argument("--output", required=True)
    table.add_argument("--models", nargs="+", required=True, help="CORNER=MODEL for each corner")
    table.add_argument("results", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "map":
        write_map(arguments)
    else:
        write_table(arguments)


if __name__ == "__main__":
    main()

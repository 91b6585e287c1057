#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_diagnosis.py : origin of added cells, hold timer correlation
# ----------------------------------------------------------------------------

import math
import os
import random
import re
import sys
from pathlib import Path

# Stage list, hold repair stages with their mode, and timers, from make
STAGES = os.environ["DIAGNOSIS_STAGES"].split()
HOLD_STAGES = dict(entry.split(":") for entry in os.environ["DIAGNOSIS_HOLD_STAGES"].split())
MODES = ["func", "shift"]
HOLD_MASTERS = ["BUFx2", "BUFx4", "HB1xp67", "HB4xp67"]
SAMPLE_LIMIT = 25.0
SAMPLE_OTHERS = 200
SAMPLE_SEED = 18

# Each timer is folder:kind:database:corners
TIMER_NAMES = {"placement": "placement", "global_route": "global route",
               "eco": "ECO, no wires", "spef": "ECO, SPEF read"}
TIMERS = []
for entry in os.environ["DIAGNOSIS_TIMERS"].split():
    folder, timer, database, corners = entry.split(":")
    TIMERS.append((f"{TIMER_NAMES[timer]}, {corners.replace(',', '+')}", database, folder))

CLOCK_PREFIXES = ("clkbuf", "clkload", "macro_clock_buffer", "scan_clock_", "forward_delay")


def kind(name, master):
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("input"):
        return "input port buffers"
    if re.match(r"buf\d", name):
        return "scan port buffers"
    if name.startswith("load_slew"):
        return "design repair buffers"
    if name.startswith("rebuffer"):
        return "setup rebuffers"
    if name.startswith("remap"):
        return "rebuilt logic"
    if name.startswith("shift_delay"):
        return "scan clock delay cells"
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree cells"
    if master.startswith("TIE"):
        return "tie cells"
    if "lockup" in name:
        return "lockup latches"
    return "others"


def read_cells(path):
    cells = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        cells[fields[0]] = fields[1:]
    return cells


def synthesized_names(netlist):
    pattern = re.compile(r"\s+(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(")
    return {match.group(2) for match in map(pattern.match, open(netlist)) if match}


def unit(end):
    if end.startswith("port/"):
        return "output ports"
    levels = re.sub(r"\[\d+\]", "[*]", end.rsplit("/", 1)[0]).split(".")[:-1]
    return ".".join(levels[:2]) or "top level"


def end_class(end):
    pin = end.rsplit("/", 1)[-1]
    return pin if pin in ("SI", "D") else "other"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(f"\n{title}\n")
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  ".join(cells))


# ----------------------------------------------------------------------------
# Endpoint sample
# ----------------------------------------------------------------------------
def signoff_slacks(timing_dir, mode):
    slacks = {}
    for line in open(Path(timing_dir) / mode / "FF" / "sta.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            slacks[fields[5]] = 1000.0 * float(fields[4])
    return slacks


def sample(timing_dir, out_dir):
    for mode in MODES:
        slacks = signoff_slacks(timing_dir, mode)
        if not slacks:
            sys.exit(f"no hold rows in the {mode} FF sign-off table")
        near = sorted(pin for pin, slack in slacks.items() if slack < SAMPLE_LIMIT)
        others = sorted(pin for pin, slack in slacks.items() if slack >= SAMPLE_LIMIT)
        chosen = near + random.Random(SAMPLE_SEED).sample(others, SAMPLE_OTHERS)
        (Path(out_dir) / f"endpoints_{mode}.txt").write_text("\n".join(chosen) + "\n")
        print(f"{mode}: {len(slacks)} hold endpoints, {len(near)} under {SAMPLE_LIMIT:.0f} ps, "
              f"{SAMPLE_OTHERS} of {len(others)} others")


# ----------------------------------------------------------------------------
# Cells by kind and stage
# ----------------------------------------------------------------------------
def cell_report(netlist, dump_dir):
    dump_dir = Path(dump_dir)
    stages = {stage: read_cells(dump_dir / f"{stage}.cells") for stage in STAGES}
    synthesized = synthesized_names(netlist)
    final = stages[STAGES[-1]]

    born = {}
    churn = []
    previous = synthesized
    for stage in STAGES:
        names = set(stages[stage])
        added = names - previous
        for name in added:
            born.setdefault(name, stage)
        churn.append([stage, len(names), len(added), len(previous - names)])
        previous = names
    table("Cells of each stage database, and the names added and removed against the one before",
          ["stage", "cells", "added", "removed"], [["synthesized", len(synthesized), "", ""]] + churn)

    kinds = {}
    for name, (master, *_) in final.items():
        if name not in synthesized:
            kinds.setdefault(kind(name, master), {}).setdefault(born[name], 0)
            kinds[kind(name, master)][born[name]] += 1
    created = [stage for stage in STAGES if any(stage in row for row in kinds.values())]
    rows = [[label] + [row.get(stage, 0) for stage in created] + [sum(row.values())]
            for label, row in sorted(kinds.items(), key=lambda item: -sum(item[1].values()))]
    removed = {}
    previous = synthesized
    for stage in STAGES:
        names = set(stages[stage])
        removed[stage] = len((previous - names) & synthesized)
        previous = names
    rows.append(["synthesized cells removed"] + [-removed[stage] for stage in created]
                + [-sum(removed.values())])
    rows.append(["net"] + [sum(row[i] for row in rows) for i in range(1, len(created) + 2)])
    table(f"Cells of the final layout ({len(final)}) not in the synthesized netlist "
          f"({len(synthesized)}), by kind and creating stage",
          ["kind"] + created + ["total"], rows)

    holds = [(born[name], master, end[0] if end else "-")
             for name, (master, *end) in final.items() if name.startswith("hold")]
    hold_stages = dict(HOLD_STAGES)
    for stage in STAGES:
        if stage not in hold_stages and any(hold[0] == stage for hold in holds):
            hold_stages[stage] = "-"
    rows = []
    for stage, mode in hold_stages.items():
        group = [hold for hold in holds if hold[0] == stage]
        masters = [hold[1].split("_")[0] for hold in group]
        classes = [end_class(hold[2]) for hold in group]
        counts = [masters.count(master) for master in HOLD_MASTERS]
        rows.append([stage, mode, len(group)] + counts + [len(group) - sum(counts),
                     classes.count("SI"), classes.count("D"), classes.count("other")])
    rows.append(["total", ""] + [sum(row[i] for row in rows) for i in range(2, len(rows[0]))])
    table("Hold cells by creating stage, mode, master and the pin that the chain ends on",
          ["stage", "mode", "cells"] + HOLD_MASTERS + ["other master", "SI", "D", "other pin"], rows)

    units = {}
    for stage, master, end in holds:
        units.setdefault(unit(end), []).append((stage, end_class(end)))
    rows = []
    for name, group in sorted(units.items(), key=lambda item: -len(item[1])):
        stage_counts = [sum(1 for stage, _ in group if stage == hold_stage) for hold_stage in hold_stages]
        rows.append([name] + stage_counts + [len(group), sum(1 for _, pin in group if pin == "SI")])
    table("Hold cells by the unit of the endpoint and creating stage",
          ["unit"] + list(hold_stages) + ["total", "on SI"], rows)


# ----------------------------------------------------------------------------
# Stage timers against sign-off
# ----------------------------------------------------------------------------
def statistics(differences):
    if not differences:
        return [0, "-", "-", "-", "-"]
    count = len(differences)
    return [count, f"{sum(differences) / count:+.1f}",
            f"{math.sqrt(sum(value * value for value in differences) / count):.1f}",
            f"{min(differences):+.1f}", f"{max(differences):+.1f}"]


def timer_report(timing_dir, dump_dir):
    rows = []
    for label, database, folder in TIMERS:
        for mode in MODES:
            path = Path(dump_dir) / folder / mode / "slack.txt"
            if not path.exists():
                sys.exit(f"no slack file {path}")
            signoff = signoff_slacks(timing_dir, mode)
            stage = {}
            missing = 0
            for line in path.read_text().splitlines():
                pin, value = line.rsplit(" ", 1)
                if value == "missing":
                    missing += 1
                else:
                    stage[pin] = float(value)
            groups = {"all": lambda pin: True,
                      f"<{SAMPLE_LIMIT:.0f} ps": lambda pin: signoff[pin] < SAMPLE_LIMIT,
                      "SI": lambda pin: pin.endswith("/SI"),
                      "D": lambda pin: pin.endswith("/D")}
            for group, member in groups.items():
                differences = [stage[pin] - signoff[pin] for pin in stage if member(pin)]
                rows.append([label, database, mode, group] + statistics(differences)
                            + [missing if group == "all" else ""])
    table("Hold slack of each stage timer minus the sign-off FF slack, in ps",
          ["timer", "database", "mode", "endpoints", "count", "mean", "rms", "min", "max", "missing"],
          rows)


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "sample":
        sample(*sys.argv[2:4])
    elif command == "cells":
        cell_report(*sys.argv[2:4])
    elif command == "timers":
        timer_report(*sys.argv[2:4])
    else:
        sys.exit(f"unknown command {command}")

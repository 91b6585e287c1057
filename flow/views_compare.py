#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_compare.py : hand-off timing against the sign-off reports
# ----------------------------------------------------------------------------

import argparse
import os
import re

from views_common import fail, finish, read_lines, records, table

LIMIT_PS = 1.0
REPORTS = {"setup": "setup.rpt", "hold": "hold.rpt"}
GROUP = re.compile(r"^Path Group: (.+?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def signoff_slacks(timing_dir, mode, corner, check):
    """Worst slack of each path group, in ps, from a sign-off path report."""
    path = os.path.join(timing_dir, mode, corner, REPORTS[check])
    slacks = {}
    group = None
    for line in read_lines(path):
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            if group is None:
                fail(f"{path}: a slack before any path group")
            slacks.setdefault(group, 1000.0 * float(match.group(1)))
            group = None
    if not slacks:
        fail(f"{path} holds no path")
    return slacks


def own_slacks(paths):
    return {(mode, corner, check, group): float(slack)
            for mode, corner, check, group, slack in records(paths, 5)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--log", required=True)
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    own = own_slacks(arguments.results)
    runs = sorted({key[:3] for key in own}, key=lambda key: (key[0], "SSTTFF".index(key[1]), key[2]))
    rows = []
    misses = 0
    for mode, corner, check in runs:
        reference = signoff_slacks(arguments.signoff, mode, corner, check)
        groups = sorted(set(reference) | {key[3] for key in own if key[:3] == (mode, corner, check)})
        for group in groups:
            ours = own.get((mode, corner, check, group))
            theirs = reference.get(group)
            if ours is None or theirs is None:
                verdict = "MISSING"
                difference = ""
            else:
                gap = ours - theirs
                verdict = "ok" if abs(gap) <= LIMIT_PS else "OVER"
                difference = f"{gap:+.2f}"
            if verdict != "ok":
                misses += 1
            show = lambda value: "" if value is None else f"{value:.1f}"
            rows.append((mode, corner, check, group, show(ours), show(theirs), difference, verdict))

    header = ("mode", "corner", "check", "group", "hand-off", "sign-off", "diff", "")
    lines = [f"Worst slack per path group (ps), hand-off netlist, SPEF and SDC against "
             f"{arguments.signoff}, limit {LIMIT_PS:.0f} ps", ""]
    lines.extend(table(header, rows, numeric_from=4))
    verdict = (f"{'FAIL' if misses else 'PASS'} standalone timing: {len(rows)} figures, "
               f"{misses} missing or over {LIMIT_PS:.0f} ps")
    finish(arguments.log, lines, verdict, misses)

if __name__ == "__main__":
    main()

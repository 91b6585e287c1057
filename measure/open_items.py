#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_items.py : misses of the measurements against the open items
# ----------------------------------------------------------------------------
# signoff/pending holds a row for each open item, its key first. A key
# without a colon is the project's own and names a measurement report
# (clock_trees_SS for build/measure/clock_trees_SS.rpt); the sign-off
# command reads the other rows. The reason of such a row begins with the
# item that misses, as the report's MISS line names it, and states the
# figure that the report gives.
#
#   open_items.py report PENDING REPORT   a report that misses
#   open_items.py rows PENDING DIR        the project's rows, after every run
#
# 'report' exits 0 only when the report is a complete measurement that
# missed, and its row lists every miss with its figure; it then prints an
# OPEN line for each miss. A report that could not measure, or that is cut
# short, is never open. 'rows' exits 0 only when each project row names a
# report in DIR that misses the row's item with the row's figure, since a
# row under which nothing misses must be removed.

import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^[-+]?[0-9]")
VERDICT = re.compile(r"^FAIL [^:]+: (.*), ([0-9]+) misses$")


def rows(pending):
    """The project's rows: report name to the list of reasons."""
    table = {}
    for number, line in enumerate(Path(pending).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            sys.exit(f"{pending}:{number}: a row needs a key and a reason: {line!r}")
        key, reason = parts
        if ":" not in key:
            table.setdefault(key, []).append(reason.strip())
    return table


def item_and_figure(miss):
    """'core_clk skew 224.6 ps, limit 80 ps' gives ('core_clk skew', '224.6')."""
    words = miss.split()
    for index, word in enumerate(words):
        if FIGURE.match(word):
            return " ".join(words[:index]), word.rstrip(",")
    return miss, None


def listed(miss, reasons):
    item, figure = item_and_figure(miss)
    for reason in reasons:
        if not reason.startswith(item + " "):
            continue
        if figure is None or figure in reason.replace(",", " ").split():
            return True
    return False


def misses_of(report):
    """The MISS lines of a complete report that missed, or a reason why not."""
    path = Path(report)
    if not path.is_file() or not path.read_text().strip():
        return None, f"{path.name}: no report"
    lines = path.read_text().strip().splitlines()
    verdict = VERDICT.match(lines[-1])
    if not verdict or "cannot measure" in lines[-1]:
        return None, f"{path.name}: not a complete measurement that missed: {lines[-1]}"
    misses = [line[len("MISS "):] for line in lines if line.startswith("MISS ")]
    if len(misses) != int(verdict.group(2)):
        return None, f"{path.name}: {len(misses)} MISS lines, the verdict counts {verdict.group(2)}"
    return misses, None


def judge_report(pending, report):
    name = Path(report).stem
    misses, problem = misses_of(report)
    if misses is None:
        print(f"FAIL {problem}")
        return 1
    reasons = rows(pending).get(name, [])
    unlisted = [miss for miss in misses if not listed(miss, reasons)]
    for miss in unlisted:
        print(f"MISS {name}: {miss} (no row of {pending} lists it)")
    if unlisted:
        return 1
    for miss in misses:
        print(f"OPEN {name}: {miss} (listed in {pending})")
    return 0


def judge_rows(pending, folder):
    failed = 0
    project = rows(pending)
    for name, reasons in project.items():
        misses, problem = misses_of(Path(folder) / f"{name}.rpt")
        for reason in reasons:
            if misses is None:
                print(f"FAIL row {name} of {pending}: {problem}")
                failed += 1
            elif not any(listed(miss, [reason]) for miss in misses):
                print(f"FAIL row {name} of {pending}: no miss of {name} is '{reason[:60]}...'; "
                      f"mend or remove the row")
                failed += 1
    if not failed:
        print(f"PASS rows of {pending}: every project row ({len(project)}) names a miss of its report")
    return 1 if failed else 0


def main(argv):
    if len(argv) != 4 or argv[1] not in ("report", "rows"):
        sys.exit("usage: open_items.py report PENDING REPORT | rows PENDING DIR")
    command, pending, target = argv[1:]
    if not Path(pending).is_file():
        print(f"FAIL no list of open items {pending}")
        return 1
    if command == "report":
        return judge_report(pending, target)
    return judge_rows(pending, target)


if __name__ == "__main__":
    sys.exit(main(sys.argv))

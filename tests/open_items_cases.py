#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_items_cases.py : bad inputs of measure/open_items.py
# ----------------------------------------------------------------------------
# Writes made-up measurement reports and lists of open items into FOLDER and
# runs the judge on each. The listed miss must pass as open; every other
# case must fail with its own message. Exits 1 if any case is judged wrong.
#
#   open_items_cases.py FOLDER

import shutil
import subprocess
import sys
from pathlib import Path

JUDGE = Path(__file__).resolve().parent.parent / "measure" / "open_items.py"

ROW = ("clock_trees_SS  core_clk skew over every sink of the tree 224.6 ps against "
       "the 80 ps of the requirements\n")
OTHER_ROW = "panay_xc:timing  a row of the sign-off command, which the judge leaves alone\n"
HEAD = "layout      build/pnr/panay_xc.final.def\ncorner      SS, extracted parasitics\n"
SKEW = "MISS core_clk skew 224.6 ps, limit 80 ps\n"


def verdict(count):
    return f"FAIL clock_trees SS: insertion/skew in ps: core_clk 329/225, tx_clk 323/15, {count} misses\n"


# name: (command, list, report text or None, exit code, text the output must hold)
CASES = {
    "listed": ("report", ROW + OTHER_ROW, HEAD + SKEW + verdict(1), 0,
               "OPEN clock_trees_SS: core_clk skew 224.6 ps"),
    "listed_rows": ("rows", ROW + OTHER_ROW, HEAD + SKEW + verdict(1), 0, ""),
    "second_miss": ("report", ROW, HEAD + SKEW + "MISS rx_clk0 skew 95.0 ps, limit 80 ps\n"
                    + verdict(2), 1, "MISS clock_trees_SS: rx_clk0 skew 95.0 ps"),
    "figure_changed": ("report", ROW, HEAD + SKEW.replace("224.6", "230.1") + verdict(1), 1,
                       "MISS clock_trees_SS: core_clk skew 230.1 ps"),
    "cannot_measure": ("report", ROW, HEAD + SKEW
                       + "FAIL clock_trees SS: cannot measure, no arrival_max_rise at x/CLK\n", 1,
                       "not a complete measurement"),
    "cut_short": ("report", ROW, HEAD + SKEW, 1, "not a complete measurement"),
    "count_disagrees": ("report", ROW, HEAD + SKEW + verdict(2), 1, "1 MISS lines, the verdict counts 2"),
    "no_report": ("report", ROW, None, 1, "no report"),
    "not_listed": ("report", OTHER_ROW, HEAD + SKEW + verdict(1), 1,
                   "MISS clock_trees_SS: core_clk skew 224.6 ps"),
    "row_passes": ("rows", ROW, HEAD + "PASS clock_trees SS: insertion/skew in ps: core_clk 329/62\n",
                   1, "FAIL row clock_trees_SS"),
    "row_without_report": ("rows", ROW, None, 1, "FAIL row clock_trees_SS"),
    "row_other_item": ("rows", ROW, HEAD + "MISS core_clk insertion 361.0 ps, limit 350 ps\n"
                       + verdict(1), 1, "mend or remove the row"),
}


def run_case(folder, name, command, rows, report, code, text):
    case_dir = folder / name
    case_dir.mkdir(parents=True)
    (case_dir / "pending").write_text(rows)
    if report is not None:
        (case_dir / "clock_trees_SS.rpt").write_text(report)
    target = case_dir if command == "rows" else case_dir / "clock_trees_SS.rpt"
    result = subprocess.run([sys.executable, str(JUDGE), command, str(case_dir / "pending"), str(target)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (case_dir / "judge.log").write_text(output)
    if result.returncode != code or text not in output:
        print(f"open_items {name}: exit {result.returncode}, expected {code} with '{text}'; output:")
        print(output.rstrip())
        return False
    outcome = "passed as it must" if code == 0 else "failed as it must"
    print(f"open_items {name}: {outcome}")
    return True


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: open_items_cases.py FOLDER")
    folder = Path(argv[1])
    shutil.rmtree(folder, ignore_errors=True)
    results = [run_case(folder, name, *case) for name, case in CASES.items()]
    print(f"open_items: {results.count(True)} of {len(results)} cases judged as they must be")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))

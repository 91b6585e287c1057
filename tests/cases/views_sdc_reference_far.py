#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_sdc_reference_far.py : shift SDC with budgets from the divider flop
# ----------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: views_sdc_reference_far.py SDC BAD_SDC")
with open(sys.argv[1]) as good:
    text = good.read()

# The divider flop is clocked about 200 ps ahead of the mean, so every port
# budget moves by that much.
text, changed = re.subn(r"-reference_pin \[get_pins \{[^}]*\}\]",
                        "-reference_pin [get_pins {u_clock_divider.divided_clk$_DFF_P_/CLK}]", text)
if changed != 4:
    sys.exit(f"views_sdc_reference_far.py: changed {changed} budgets, expected 4")
with open(sys.argv[2], "w") as bad:
    bad.write(text)
print("expected miss: shift +SS +setup +scan_clk .* OVER")

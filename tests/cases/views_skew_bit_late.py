#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_skew_bit_late.py : receive bits with one arriving 100 ps late
# ----------------------------------------------------------------------------
import os
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: views_skew_bit_late.py REPORT BAD_REPORT")
report, bad_report = sys.argv[1:]
bits = os.path.splitext(report)[0] + ".bits.rpt"
bad_bits = os.path.splitext(bad_report)[0] + ".bits.rpt"
shutil.copyfile(report, bad_report)

# rx1_data[100] reaches its flop 100 ps later on both sides.
changed = 0
with open(bits) as good, open(bad_bits, "w") as bad:
    for line in good:
        fields = line.split()
        if fields and fields[0] == "rx1_data[100]":
            late, early = float(fields[-2]) + 100.0, float(fields[-1]) + 100.0
            line = f"{fields[0]:<22} {fields[1]:<48} {late:9.1f} {early:9.1f}\n"
            changed += 1
        bad.write(line)
if changed != 1:
    sys.exit(f"views_skew_bit_late.py: changed {changed} bits, expected one")
print("expected miss: FAIL rx1")

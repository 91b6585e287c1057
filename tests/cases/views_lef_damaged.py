#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_lef_damaged.py : abstract with a pin off its layer, M3 unblocked
# ----------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: views_lef_damaged.py LEF BAD_LEF")
with open(sys.argv[1]) as good:
    text = good.read()

# tx1_data[9] moves from M7 to M6, and the M3 obstruction goes.
pin = re.compile(r"(PIN tx1_data\[9\]\n(?:.*\n)*?\s*LAYER )M7( ;)")
text, moved = pin.subn(r"\1M6\2", text, count=1)
obstruction = re.compile(r"(\n  OBS\n(?:.*\n)*?)    LAYER M3 ;\n\s*RECT [^\n]*\n")
text, dropped = obstruction.subn(r"\1", text, count=1)
if moved != 1 or dropped != 1:
    sys.exit(f"views_lef_damaged.py: moved {moved} pins and dropped {dropped} obstructions, expected one of each")
with open(sys.argv[2], "w") as bad:
    bad.write(text)
print("expected miss: pins off the north edge")
print("expected miss: M3 obstructions cover")

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_model_ring_dropped.py : port map of a model without its ring checks
# ----------------------------------------------------------------------------
import sys

if len(sys.argv) != 3:
    sys.exit("usage: views_model_ring_dropped.py MAP BAD_MAP")

# The ring inputs lose their setup and hold arcs, as if the model had been
# written without the ring budgets.
kept = dropped = 0
with open(sys.argv[1]) as good, open(sys.argv[2], "w") as bad:
    for line in good:
        clock, direction, port = line.rstrip("\n").split("\t")
        if clock == "ring_clk" and direction == "input" and port.startswith("ring_in_"):
            dropped += 1
            continue
        bad.write(line)
        kept += 1
if dropped != 34:
    sys.exit(f"views_model_ring_dropped.py: dropped {dropped} ring inputs, expected 34")
print("expected miss: ring_in_")

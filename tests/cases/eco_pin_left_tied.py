#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_pin_left_tied.py : ECO netlist copy with one spare input left on its tie
# ----------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_pin_left_tied.py NETLIST MOVES OUTPUT")
netlist, moves, output = sys.argv[1:4]

# The first spare input that the patch took off its tie
chosen = None
for line in open(moves):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 4 and fields[0].startswith("spare_") and fields[1] != "Y" and fields[2] != "-":
        chosen = fields
        break
if chosen is None:
    sys.exit(f"eco_pin_left_tied: {moves} moves no spare input")
name, pin, tie, net = chosen

text = open(netlist).read()
statement = re.compile(r"(\n\s*\w+\s+" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S)
match = statement.search(text)
if not match:
    sys.exit(f"eco_pin_left_tied: no instance {name} in {netlist}")
body, count = re.subn(r"\." + pin + r"\(" + re.escape(net) + r"\)", f".{pin}({tie})", match.group(2))
if count != 1:
    sys.exit(f"eco_pin_left_tied: {name} has no pin {pin} on {net}")
with open(output, "w") as out:
    out.write(text[:match.start(2)] + body + text[match.end(2):])
print(f"eco_pin_left_tied: {name}/{pin} put back from {net} on {tie}")

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : chain lengths for the scan shift testbench
# ----------------------------------------------------------------------------
import sys

from gate_netlist import Netlist, fail

if len(sys.argv) != 3:
    fail("usage: scan_chains.py CHAIN_REPORT NETLIST")
report_path, netlist_path = sys.argv[1:]

# Chain report
try:
    with open(report_path) as report:
        lines = [line.rstrip("\n") for line in report]
except OSError as error:
    fail("cannot read %s (%s)" % (report_path, error.strerror))
if not lines or lines[0].split() != ["chain", "flops", "lockups", "domains"]:
    fail("%s does not start with the chain table header" % report_path)

lengths = {}
for number, line in enumerate(lines[1:], start=2):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) < 4 or not all(field.isdigit() for field in fields[:3]):
        fail("%s line %d not understood: %s" % (report_path, number, line))
    chain, flops = int(fields[0]), int(fields[1])
    if chain in lengths:
        fail("%s line %d repeats chain %d" % (report_path, number, chain))
    if flops == 0:
        fail("%s line %d: chain %d is empty" % (report_path, number, chain))
    lengths[chain] = flops

# Against the netlist
netlist = Netlist(netlist_path)
chains = netlist.bus_width("scan_in")
if sorted(lengths) != list(range(chains)):
    fail("%s lists chains %s, the netlist has %d" % (report_path, sorted(lengths), chains))
flops = len(netlist.scan_flops())
total = sum(lengths.values())
if total != flops:
    fail("the chains hold %d flops, the netlist has %d scan flops" % (total, flops))

print("+chains=%d" % chains)
print("+flops=%d" % flops)
for chain in range(chains):
    print("+length%d=%d" % (chain, lengths[chain]))
print("scan chains: %d chains hold all %d scan flops of the netlist" % (chains, flops), file=sys.stderr)

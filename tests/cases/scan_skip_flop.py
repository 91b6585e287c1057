#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_skip_flop.py : netlist copy with one chain a flop short
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from gate_netlist import Netlist, SCAN_FLOP, fail

if len(sys.argv) != 4:
    fail("usage: scan_skip_flop.py NETLIST CHAIN OUTPUT")
netlist = Netlist(sys.argv[1])
chain = int(sys.argv[2])
output = sys.argv[3]
FROM_END = 100


# The flop behind a scan net, past buffers and inverters
def flop_behind(net):
    for step in range(32):
        if net not in netlist.driver:
            return None
        instance, pin = netlist.driver[net]
        if SCAN_FLOP.match(instance.cell):
            return instance
        if "A" not in instance.pins or len(instance.pins) != 2:
            fail("scan path through %s (%s)" % (instance.name, instance.cell))
        net = instance.pins["A"]
    fail("scan path longer than 32 buffers at %s" % net)


# Walk back from scan_out to the flop that is FROM_END from the end
flop = flop_behind("scan_out[%d]" % chain)
for step in range(FROM_END):
    if flop is None:
        fail("chain %d has fewer than %d flops" % (chain, FROM_END + 2))
    flop = flop_behind(flop.pins["SI"])
predecessor = flop_behind(flop.pins["SI"])
if predecessor is None:
    fail("chain %d has fewer than %d flops" % (chain, FROM_END + 2))

# The flop takes its predecessor's scan input and so skips it
netlist.connect(flop, "SI", predecessor.pins["SI"])
netlist.write(output)
print("chain %d: %s now skips %s" % (chain, flop.name, predecessor.name))

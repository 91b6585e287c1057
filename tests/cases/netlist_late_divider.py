#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_late_divider.py : netlist copy with the divider reset late
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from gate_netlist import Netlist, SCAN_FLOP, fail

if len(sys.argv) != 3:
    fail("usage: netlist_late_divider.py NETLIST OUTPUT")
netlist = Netlist(sys.argv[1])
output = sys.argv[2]

divider_reset = netlist.find("u_core_reset_sync.stage2")[0].pins["QN"]
core_reset = netlist.find("u_core_reset_delay.stage2")[0].pins["QN"]
divider_flops = netlist.find("u_clock_divider.")


# Gates between the divider's reset and its flops. A gate belongs when one
# of its inputs is that reset or the output of another such gate.
def late_gates(net, depth, found):
    if net == divider_reset:
        return True
    if depth == 0 or net not in netlist.driver:
        return False
    gate, pin = netlist.driver[net]
    if SCAN_FLOP.match(gate.cell) or pin != "Y":
        return False
    if gate.name in found:
        return True
    uses_reset = False
    for input_pin, input_net in gate.pins.items():
        if input_pin != "Y" and late_gates(input_net, depth - 1, found):
            uses_reset = True
    if uses_reset:
        found[gate.name] = gate
    return uses_reset


found = {}
for flop in divider_flops:
    late_gates(flop.pins["D"], 8, found)
if not found:
    fail("no gate joins the divider's reset to its flops")


# Each such gate is copied onto the core's reset, which leaves reset two
# cycles later, and the divider flops take the copies.
def late_net(net):
    if net == divider_reset:
        return core_reset
    if net in netlist.driver and netlist.driver[net][0].name in found:
        return net.rstrip() + "_late"
    return net


for gate in found.values():
    pins = {pin: late_net(net) for pin, net in gate.pins.items()}
    netlist.add_wire(pins["Y"])
    netlist.add_cell(gate.cell, gate.name + "_late", pins)
for flop in divider_flops:
    if late_net(flop.pins["D"]) != flop.pins["D"]:
        netlist.connect(flop, "D", late_net(flop.pins["D"]))
netlist.write(output)
print("divider reset moved to %s through %d copied gates" % (core_reset, len(found)))

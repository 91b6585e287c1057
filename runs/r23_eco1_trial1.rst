.. ----------------------------------------------------------------------------
.. r23_eco1_trial1.rst : first ECO 1 trial, enable sampled at the launch edge
.. ----------------------------------------------------------------------------

r23 ECO 1, first trial
======================

The first patch followed the plan as reviewed in r22: the launch flop of
txN_valid loaded CONTROL.tx_enable[N] when holding_cal was high, and the ID
constant changed. Synthesis of the patched RTL gave 49,397 cells against
49,264 for release 1.1, so the new netlist could not be taken whole. The
netlist patch, matched by random simulation alone, came to 9 cells and 3
removed gates:

=================================  ==========================================
Sink                               Repair
=================================  ==========================================
tx_valid of ports 0, 1 and 2       copy of the new cone, 2 cells each
                                   (INVx1, AO32x1)
local_data[0] of the register      one gate (AND2x2 with an INVx1) on the old
block (ID bit 0)                   function and the ID decode
local_data[1] (ID bit 1)           one gate (OR2x2) on the old function
=================================  ==========================================

The layout stage stopped at its placement check. Three cells whose pins lie
in port islands had been put in fill inside the islands without joining the
island groups, so the placer moved them up to 95.6 um out of the islands.
The stage had also set every locked cell back to PLACED, macros and fill
included, and the check then failed on the macros' halos. Fix: a new cell
whose pins centre in an island joins that island's group and goes only into
fill inside it, any other cell only outside every island, and only cells
that were PLACED are locked and released.

The review's finding E1 then replaced the launch-edge sample by the
holding_enable register (run r24). This trial reached no sign-off.

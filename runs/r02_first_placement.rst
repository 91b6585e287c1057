.. ----------------------------------------------------------------------------
.. r02_first_placement.rst : first placement at 60 clients
.. ----------------------------------------------------------------------------

r02 First placement at 60 clients
=================================

The flow ran from the synthesized netlist through floorplan, power grid, scan
swap, global placement, scan stitching and detailed placement. The core was
derived for 52% starting utilization at 245.808 x 123.120 um.

With the committed functional constraints the flow stopped before global
placement, because check_setup found 16,329 scan-enable pins, the first stages
of the eight reset synchronizers and the forwarded-clock ports unconstrained.
The run was finished with a development constraint file outside the
repository, so its slack figures only show that the placement itself was
sound.

================================  ============================
Figure                            Value
================================  ============================
Placed cells                      61,594 (2,102 taps besides)
Utilization after placement       53.5%
core_clk WNS                      +16.5 ps
Worst path                        -18.9 ps (transmit outputs)
Global-route estimate             22.6% usage, no overflow
Scan                              16,069 flops, 16 chains
================================  ============================

Fixes that followed. The flow now reads the functional mode's case analysis,
so scan enables are constant as they are in sign-off. The placement check
keeps an endpoint out of its fault list only where a timed path bounded by an
exception reaches it (the reset synchronizers' first stages) or where the port
is the source of a forwarded clock. r03 is the same netlist family with the
committed constraints.

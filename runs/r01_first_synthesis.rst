.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst : first full-size synthesis
.. ----------------------------------------------------------------------------

r01 First synthesis at full size
================================

The whole RTL was synthesized at NUM_CLIENTS = 60 against the functional
constraints with the slow-corner libraries (LVT, RVT and SLVT).

=====================  ================
Figure                 Value
=====================  ================
Cells                  62,773
Registers              16,438
Area                   14,928 um2
core_clk (estimate)    missed by 291 ps
=====================  ================

The synthesis layout estimate gave the following worst paths.

===================================================  =============================================  ==========
From                                                 To                                             Slack ps
===================================================  =============================================  ==========
u_map_tables.u_derive.scan_index[2]                  u_map_tables.u_derive.shadow_list[183]         -291
u_egress_scheduler.test_port[3]                      u_egress_scheduler.loop_eop[1]                 -288
u_egress_scheduler.wrap_port[0]                      u_egress_scheduler.test_limit_high[9]          -283
===================================================  =============================================  ==========

The derived-table walk had about 35 levels in one cycle, the readable-test
port select fanned out to 108 loads, and the fill limits were a chain of eight
full adders. The RTL was pipelined at each of these places. The same
estimate then met core_clk with 55,363 cells and 16,069 registers, which is
the netlist of r02.

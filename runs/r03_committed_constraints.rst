.. ----------------------------------------------------------------------------
.. r03_committed_constraints.rst : placement with the committed constraints
.. ----------------------------------------------------------------------------

r03 Placement with the committed constraints at 60 clients
==========================================================

The flow of r02 was run again with the committed functional constraints and
the corrected placement check. It reached detailed placement.

================================  ====================================
Figure                            Value
================================  ====================================
Placed cells                      60,876 (2,102 taps, 20 macros)
core_clk WNS                      -1.1 ps, one endpoint
Worst path                        -42.0 ps (transmit outputs)
TNS                               -22.4 ns (transmit outputs)
================================  ====================================

The equivalence check proved the placed netlist equal to the RTL with scan_en
held at 0, and the early sign-off passed lock, placement, sdc, constrained and
exceptions. The cell count led to r04.

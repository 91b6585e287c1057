.. ----------------------------------------------------------------------------
.. r36_eco2_review.rst : review of the ECO 2 plan
.. ----------------------------------------------------------------------------

r36 ECO 2 review
================

Run r36 is the review of the ECO 2 plan before its patch was written, by a
reviewer who had no part in the plan, with the requirements, the
specification, the plan and the revision 02 RTL to hand. The reviewer also
read the release 2.0 final netlist, DEF and spare table, and ran short
simulations of ring_node and csr_block with the top's reset chain (ring_clk
5.0 ns, core_clk 0.853 ns).

* A sweep of 569 runs moved core_rst_n from 1.0 ns before to 70.0 ns after
  the ring edge that loads a CONTROL write header, in 125 ps steps. The
  header was answered busy when the reset fell 9.0 ns or more before it,
  accepted from 8.75 ns before it, dropped without being performed up to
  14.0 ns after it, and dropped after being performed from 14.25 to 21.0 ns
  after it (CONTROL set for 1 to 8 core cycles before the reset cleared
  it). CONTROL read 0 after the reset in every run, and a completion and a
  drop never met in one ring cycle.
* A miter of refused_register's next state showed the plan's RTL (the
  completion ahead of the drop) differing from the planned two-gate repair
  in one unreachable state, and the drop-first form equal to it.
* The release 2.0 netlist holds the whole ID read term as one net, but on
  wires that reach M5.

The ten findings, D1 to D10, are in the Panay-XC design review, section 5,
each with its fix and the test or run that covers it. Two were serious: the
plan's RTL could not be proved against its gates (D1), and cluster 13 could
not hold both repairs under the plan's rules (D2). The patch followed both
fixes (run r37).

Not checked by the review: metastable orderings (every run was zero-delay
RTL), gate-level simulation of the repairs, and routed timing.

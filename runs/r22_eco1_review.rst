.. ----------------------------------------------------------------------------
.. r22_eco1_review.rst : review of the planned ECO 1
.. ----------------------------------------------------------------------------

r22 review of ECO 1
===================

Before the patch was written, the requirements, the specification and the
planned change were reviewed by a reviewer with no part in the change. The
plan then sampled CONTROL.tx_enable[N] at the launch edge: the launch flop of
txN_valid loaded tx_enable when holding_cal was high. The reviewer worked the
enable through its cases against the frozen RTL, with short simulations of
the patched RTL and of the release 1.1 netlist (zero delay, 20 ps from clock
to output on every flop). Only faults shown with a failing case were
reported. Each finding is a row of the design review, section 3.

Findings
--------

The findings are listed in the following table.

===  ============================================  ===  ==============================================
No.  Failing case                                  Sev  Outcome
===  ============================================  ===  ==============================================
E1   tx_clk leaves the divider's register, so in   S    Fixed in the RTL patch: the enable is loaded
     every zero-delay simulation the launch flops       into holding_enable with the holding word and
     see CONTROL after it changed at a shared           launched with word 0 (specification, section
     edge, the layout before it. With CONTROL           10.2). Three scan flops added.
     stepped at each core edge from cycle 37 to
     52, a change at the launch edge of word 0
     (cycle 40) reached ports 1 and 2 at that
     word 0 in simulation, and a change at cycles
     38 and 39 reached port 0 a calendar late,
     against the planned rule.
E2   Interface section 6 still read "CONTROL acts  M    Interface rows rewritten for both revisions,
     from the next tx_clk edge", and section 5.2        and the ID given for both.
     gave the ID of release 1.1.
E3   In a 20 ns core reset from mid-calendar,      M    Interface section 1.2 states that the pins
     txN_valid stayed 1 at the pins for the whole       hold while tx_clkN is stopped, are cleared at
     reset and was cleared only at the first            its first edge after the reset, and that the
     tx_clk edge after it. The calendar that the        calendar a core reset cuts is the only partly
     reset cut was the only partial calendar,           valid one.
     which the planned wording did not allow.
E4   A CONTROL write whose header reached the      M    Behaviour of the frozen ring node, not changed
     node 5 or 10 ns after core_rst_n fell was          by the ECO. Interface sections 4.2 and 6 now
     answered accepted and not performed (CONTROL       state that such a request may be answered
     read 0 afterwards). Interface section 4.2          accepted and is not performed.
     promised busy.
===  ============================================  ===  ==============================================

No fault was found in the other cases: enable and disable in each word of
each port (txN_valid changed only together with txN_cal in a sweep of every
write position), map swaps at the same boundary (no calendar mixed maps or
validity), scan shift and the return to func, receive resets, the divider's
early reset release, tx_clk start-up and the holding register's clock gate.
The timing of the new paths was left to the ECO's routed sign-off.

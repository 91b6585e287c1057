.. ----------------------------------------------------------------------------
.. r15_make_signoff.rst : first SIGNOFF PASS, hold margin short at FF
.. ----------------------------------------------------------------------------

r15 make signoff, verdict PASS
==============================

Run r15 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``a22c4f9`` (46 minutes on 15 cores): the fixes of r14 (an HB3xp67
ahead of each forwarded-clock buffer, east ring pins level with their west
twins), the tx sink taken where the forwarded clock's chain leaves the tree,
and the hand-off views with their checks (run r13).

Result
------

The command gave ``SIGNOFF PASS panay_xc: 28 passed``, and the project's five
steps passed (views-checks, netlist-checks, measure, sweep)::

    PASS  slack        36 of 36 items passed, 297 s
    PASS  ir           2 of 2 items passed, 1250 s
    PASS standalone timing: 66 figures, 0 missing or over 1 ps
    PASS model check: 12 rows, 0 missing, largest difference 1.2 ps
    PASS transmit_window SS: worst offset 38.9 ps, limit +/-80 ps
    PASS clock_slew SS func: 18386 tree pins, worst 67.3 ps against 80.0 ps
    SIGNOFF PASS panay_xc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    signoff: 5 passed, 0 failed

Miss against the specification
------------------------------

Hold at FF was +5.9 ps in func, under the 10 ps that the block must leave for
integration (specification, section 6.11), on the holding-to-launch paths
from core_clk to tx_clk (g_tx[0].u_tx_port.holding_data[249] to tx_data[249]).
The flow had repaired them to its 16 ps margin. Timed again with FF alone,
and in the flow's own session with SS and FF, the path read 8.8 ps and the
flow's report 16 ps: with both corners loaded the flow placed the divided
tx_clk at the launch flops 10 ps earlier at FF than sign-off, which times
one corner at a time. Elsewhere sign-off read up to 6 ps less than the flow.

Fix
---

The routed repair adds 10 ps of hold uncertainty from core_clk to tx_clk and
repairs with an 18 ps margin. ``signoff run --only slack`` on the result gave
+11.2 ps at FF in both modes and +12.5 ps of setup at SS, for 4,121 hold
buffers in the func round (2,197 before). Run r16 rebuilds with it.

================================  =============  =============
Figure                            r14            r15
================================  =============  =============
Setup slack, SS / TT / FF         +2.8 / +24.4   +13.3 / +29.9
                                  / +36.0 ps     / +40.2 ps
Hold at FF, func / shift          +12.4 / +10.8  +5.9 / +10.0
Transmit window (SS, FF)          58.7, 32.8 ps  38.9, 22.3 ps
Core and tx insertion, SS         332, 367 ps    308, 325 ps
Placed cells                      62,022         60,347
================================  =============  =============

.. ----------------------------------------------------------------------------
.. r24_eco1_trial2.rst : second ECO 1 trial, holding_enable, reuse by signature
.. ----------------------------------------------------------------------------

r24 ECO 1, second trial
=======================

With holding_enable in the RTL patch (three new registers), the patch was 15
cells: the three scan flops, beside their ports' holding_cal registers and
stitched after them in chains 8 and 9, and 12 logic cells. Reused nets were
chosen by random simulation alone, on 4,096 words in four densities. Hold at
FF needed no repair in either mode (the ECO's timer read +15.04 ps, the
margin being 15 ps). ``signoff run signoff/panay_xc_eco1.toml --only
logic,timing,layout`` failed:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 9 pins over; worst u_csr_block.tx_enable[0]$_DFFE_PP_/D 0.3981 ns (at most 0.32)
   FAIL  parasitics   SS: 15 of 60138 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  slack        setup/func/SS: -0.019558 ns, u_core_reset_delay.stage2$_DFF_P_/QN to
                      u_egress_scheduler.u_context.counter_value[5]$_DFF_P_/D; 8 of 30677 endpoints miss
   FAIL  frozen       placement: 3 removed; clock_tree: 3 added (the new registers, not yet excepted)

The causes, in order:

1. False reuse. The register holding_enable[0] had been connected to the
   next-state net of the CONTROL register, whose write term the random words
   never reached (a 16-bit address decode), so it read as equal to the
   wanted "reset and tx_enable". Its far wire broke the slew limit. Fix:
   every reused net and every one-gate repair is proved equal by an SMT
   solver over the two cones; an unproved candidate is not taken. In the
   next build 3 of 56 candidates were refused.
2. The reset term of the new gates was taken from the root of the core
   reset's buffer tree, whose NAND2x1 then drove 25.3 fF at 0.327 ns of
   slew, so a reset path lost 20 ps. Fix: among proved copies of a signal,
   the one driven nearest to the patched register is taken.
3. The nets whose pins changed kept their old wires, which the router
   extended only in part. Fix: their wires are taken off before the
   incremental route, so they are routed whole.

The three fixes were built as run r25.

.. ----------------------------------------------------------------------------
.. r26_eco1_trial4.rst : fourth ECO 1 trial, the patch that was kept
.. ----------------------------------------------------------------------------

r26 ECO 1, fourth trial
=======================

The build of r25's two fixes (no reuse behind an insertion point, escaped
names) is the patch that was kept. It was built in the development build
folder from the release 1.1 database of a build of ``585d2a4``, whose base
flow was first run again with the renamed routed stages: the final DEF came
out byte-identical (MD5 ``4c26ce7f774f7769696d723d4176fca8``). Then the ECO
steps of ``make signoff`` ran one by one, among them
``signoff run signoff/panay_xc_eco1.toml`` whole.

The patch
---------

The netlist patch (build/eco1/patch/patch.rpt) compared 18,179 sinks and
found five changed registers and three new ones. 53 of 56 proposed reuses
were proved; the three refused were the false matches of r24.

=====================================  ==========================================
Sink                                   Repair
=====================================  ==========================================
holding_enable of ports 0, 1 and 2     new SDFHx1 beside holding_cal, stitched
(new)                                  after it (chain 8 for port 0, chain 9 for
                                       ports 1 and 2); D from the release 1.1
                                       gate that fed tx_valid ("reset and
                                       tx_enable"), proved
tx_valid of ports 0, 1 and 2           copy of the new cone, 3 cells each (two
                                       INVx1 for the flops' QN, one AO32x1)
local_data[0] (ID bit 0)               AND2x2 with an INVx1 on the old function
                                       and the ID decode
local_data[1] (ID bit 1)               OR2x2 on the old function and the decode
=====================================  ==========================================

The 15 cells went into fill next to their pins (18 fill cells taken out, 33
put back in the gaps), port 0's cells inside island 0 and the others'
likewise. The wires of 25 changed nets were taken off, and the incremental
route left 0 violations. Hold at FF needed no cell in shift or func: the
ECO's timer read +15.04 ps, at the 15 ps margin.

Sign-off
--------

The whole ECO sign-off run gave 28 checks passed and two failed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        9 of 9 items passed
   FAIL  gatesim      11 of 22 items passed
         fail final/test=workload: fails from seed1: BENCH FAIL, after: ERROR: 1280 tx_clk0 high for 1.280 ns
   ERROR record       runs/signoff.csv has no row for panay_xc_eco1

The frozen figures were cells_added 15, cells_removed 0, cells_moved 0,
cells_resized 0 and nets_rerouted 119. Setup and hold came out as in release
1.1 at every corner and mode (setup +23.9 ps at SS, hold +12.1 ps at FF in
func and +12.5 ps in shift), cell area 9,766.1 um2 and power 46.85 mW.

The gate runs of the final netlist failed from random start 1 only, 1.28 ns
into the run, before any reset: the bench timed the first pulse of tx_clkN,
which the divider's random start state had left high since time 0. The
three added registers move every later register's random start value, so
release 1.1's netlist had drawn another state. The bench now times no
pulse before core_rst_n first rises (bench patch), and ``signoff run
--only gatesim`` then passed. The record row comes with the record run r27.

Equivalence with the equivalence checker
----------------------------------------

The checker's proof of the ECO netlist against the patched RTL, which the
sign-off's own equivalence does not replace, ended undecided three times
("no relation between the registers was found", exit 2): with the stages of
the patched synthesis as hints (8.5 min), with those of the release 1.1
synthesis (10 min), and with both (10.4 min). Its diagnosis named 12 bits of
ring_out_data and 93 reference registers without a partner, among them the
scheduler's wrap_same, parts that the patch does not touch. The release 1.1
final netlist against its own RTL was proved in 25 s, and the patched
synthesis against the patched RTL in 21 s: the layout's netlist comes from
the release 1.1 synthesis, whose register merges neither set of stages
describes for the patched RTL. The ECO netlist against the patched
synthesis, register by register, was proved in under a minute. The two
proofs together are ``make eco1-equiv``, and a copy of the ECO netlist that
takes ID bit 1 through an AND gate fails the second one (exit 2, with a
difference at u_csr_block.local_data[1]).

.. ----------------------------------------------------------------------------
.. r41_eco3_trial.rst : ECO 3 patch, layout and sign-off trials
.. ----------------------------------------------------------------------------

r41 ECO 3 trials
================

Run r41 built ECO 3 on a copy of the release 2.1 build of run r39 (ECO 2
final DEF MD5 37bb6564bf0533c395630981bc685bc3, which every rebuild in this
run kept) and ran the ECO's whole sign-off twice. It is a development run on
a kept build folder, not a record.

Patch
-----

The patched synthesis holds the eleven new registers. Their cones were
copied from it (31 gates) down to two nets that the layout already had and
that were proved equal to their counterparts: the inverse of test_mode and
core ready. Random words then found 29 changed registers in the first round
and the patch mended them in four pin moves, each proved. The divider and
the second synchronizer need one move, of _081448_/B onto the net of the
inverted reset_active. In the node, 21 registers looked equal on the words
but were not, and the solver's counterexamples joined the words. One spare
NAND2 then took node_ready's inverse at _071257_/A (the acceptance of core
requests) and _071181_/A2 (NODE_STATUS[1]). The ID's low bits changed from
3 to 4, so ECO 2's bit 0 repair was undone (the input of _073277_ back on
_038566_, its three spares back on their tie), bit 1 was cleared with two
of those spares and bit 2 set with a new AO21.

The patch script's search walked Python sets, so one run in three gave
another patch (68 nets changed instead of 70). The words of unseen nets are
now drawn in pin order and the hash seed is fixed, and runs with four
seeds gave the same tables. ECO 2's moves and spare table are unchanged by
this.

=====================================  ===================================================
Item                                   Figure
=====================================  ===================================================
Cells added                            34: 11 SDFHx1 and 23 gates, 6.12 um2 (Liberty)
Spares used                            12 gates of clusters 12, 13 and 21 (23.6 um at most
                                       from what they join, on estimates)
Pin moves, nets changed                185, 70
Chains                                 6: 947 to 956 flops, 15: 179 to 181 flops
Patch proof before layout              equal to the patched synthesis (equivalence checker,
                                       20 s); a copy with count[3]'s D on count[2]'s D net
                                       not proved equal (undecided after 5.5 min)
=====================================  ===================================================

Layout
------

The placer was first run on a mock patch of 45 cells. With the real patch,
34 cells went into fill and decap sites 2.75 um on average and 8.47 um at
most from the centroid of their pins, taking out 52 fill cells and adding
13 refill cells. The router took the 70 nets on M2 to M4 at the first try:
1,118 um (192 on M2, 569 on M3, 357 on M4), 1,213 vias and no violation.
The clock leaves clknet_leaf_107 and clknet_leaf_108 of core_clk and
clknet_leaf_1 of ring_clk gained sinks and were routed whole on M2 to M4,
so their wires on M5 to M7 were taken out. The new paths read, in ps:

=========  ==================  ==================
Mode       SS setup placed /   FF hold placed /
           routed              routed
=========  ==================  ==================
func       +192.1 / +173.5     +24.2 / +23.0
shift      +9263.8 / +9245.2   +24.2 / +23.0
=========  ==================  ==================

The worst new hold path is the scan hop from quiet_turns[1] into count[0].

Sign-off
--------

The first whole run failed parasitics on 16 nets: the new registers' names
were written to the DEF with bare brackets ("count[0]"), which the netlist
and the parasitics read as bus bits, while the base's registers carry
escaped brackets. The placement now escapes them before it writes the DEF,
and the splice matches its table with them; parasitics then passed on all
three corners. Its bench failed as expected, since the revision 04 bench
did not exist yet.

The second run, with the revision 04 bench and model, gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  bench        20 of 20 items passed, 965 s
   PASS  rtl          7 of 7 items passed, 1032 s
   ERROR equiv        5 of 6 items passed, 1059 s
           error registers: 12 of 14467 registers' next states are undecided: u_map_tables.u_derive.ingress_count_q[11], ...
   PASS  coverage     4 of 4 items passed, 1201 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  routing      6 of 6 items passed, 1334 s
   PASS  power        7 of 7 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 1393 s
   PASS  gatesim      24 of 24 items passed, 1428 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL panay_xc_eco3 (not signed off): 28 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels, faults

The record fails until a record run writes panay_xc_eco3's row. The frozen
check found 34 cells added, none removed, moved or resized, 70 nets
rerouted, and no change in ports, pins, pin order, outline, placement or
clock tree beyond the eleven new sinks that the except list names. The
release 2.1 figures held, as the following table gives.

=================================  ===============  ===============
Figure                             r39 (2.1)        r41 (ECO 3)
=================================  ===============  ===============
Setup, func SS (ports, internal)   +17.0, +33.1 ps  +17.0, +33.0 ps
Hold, FF (func and shift)          +13.5 ps         +13.5 ps
Cell area                          9,691.3 um2      9,697.4 um2
Power (TT, workload)               46.33 mW         46.3 mW
Coverage, mutants                  100/100, 30/30   100/100, 30/30
                                   and 19/20        and 19/20
=================================  ===============  ===============

The equivalence check left twelve bits of two map_derive counters
undecided. Those cones are the release 2.0 layout's, and the patched
synthesis built them differently from the synthesis that ECO 2 was checked
against (49,428 cells against 49,905, from RTL that differs only in the
reset delay and the node). The check's solver stops at a fixed conflict
count; raising patience to 8 gave the same twelve points in 376 s. The
project's own two-step proof (patched synthesis against the patched RTL,
then the ECO netlist against the patched synthesis) covers the same
comparison, and signoff/pending lists the item.

Own steps
---------

On the same build, after the scripts were made to repeat (the ECO 3 final
DEF came out the same, MD5 af752ef6092b7410d182f6c20a036df8), the ECO 3
steps of make signoff passed: the scan shift through all sixteen chains at
their new lengths (14,476 flops, 1,538 cycles) with the skipped flop caught;
the revision 04 reset run on the ECO netlist with the pin low from time zero
caught; the two-step proof (the patched synthesis equal to the patched RTL,
the ECO netlist equal to the patched synthesis, each EQUIVALENT in under a
minute); the views and their checks; the abstract, the same file as release
2.0's, with a moved pin caught; and the measurements, as the following
table gives against r39.

=================================  ===================  ===================
Figure                             r39 (2.1)            r41 (ECO 3)
=================================  ===================  ===================
Receive spread, SS / FF            36.0 / 23.2 ps       36.0 / 23.2 ps
Transmit window, SS / FF           37.3 / 20.8 ps       37.3 / 20.8 ps
core_clk insertion, skew           337 / 74 ps          337 / 74 ps
Clock-path slew, SS / TT / FF      66.7 / 57.4 /        71.8 / 67.3 /
                                   56.0 ps              66.3 ps
Placed cells, ties, hold cells     54,701, 94, 424      54,735, 94, 424
SLVT share                         6.6%                 6.6%
Leakage at TT                      0.0676 mW            0.0676 mW
=================================  ===================  ===================

The clock-path slew rose at spare_32_flop0, a sink of one of the core leaves
that gained new flops and lost their wires on M5 and M6 for M2 to M4; it
stays under the 80 ps limit at every corner and mode.

Not run in r41: a record run, and any step on a clean build.

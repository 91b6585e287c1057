.. ----------------------------------------------------------------------------
.. r42_eco3_equiv.rst : ECO 3's sign-off equivalence attempts, and its masks
.. ----------------------------------------------------------------------------

r42 ECO 3 equivalence attempts and masks
========================================

Run r42 tried to close the one sign-off item of panay_xc_eco3 that run r41
left open: the equivalence check of the ECO netlist against the synthesis of
revision 04. Each attempt gave the check another synthesis of the same
revision 04 RTL (the patched copy in build/eco3/src) and ran only that check
(``signoff run ... --only equiv`` with its own output folder) on the r41 ECO 3
layout of the kept build (final DEF MD5 af752ef6092b7410d182f6c20a036df8).
The syntheses were made in a scratch folder by copies of the flow's
synthesis script with one change each; the flow itself was not changed.

What fails
----------

Run r41 reported::

   ERROR equiv        5 of 6 items passed
           error registers: 12 of 14467 registers' next states are undecided:
           u_map_tables.u_derive.ingress_count_q[11], ...

The twelve are bits 1 and 2 of map_derive's per-port counts
(``ingress_count_q`` and ``place_index``). Each is a 20-input sum
(``count_bits``) of compare results (a table entry's client against the
walk pair), and the release 2.0 layout still holds the cones that release
2.0's synthesis built for them. The check's solver stops at a fixed effort;
patience 8 raised its time limits and gave the same twelve points.

Attempts
--------

=====  ============================================  ========  ========  =========  =======
No.    Synthesis given to the check                  Cells     Cone (a)  Undecided  Time
=====  ============================================  ========  ========  =========  =======
1      the flow's synthesis (run r41)                49,428    532       12         1,059 s
1b     the same, patience 8 (run r41)                49,428    532       12         376 s
2      operators built as release 2.0's synthesis    48,896    528       8          221 s
       built them (241 of 265 followed)
2b     operators built as ECO 2's synthesis built    48,885    530       8          215 s
       them (241 of 265 followed)
3      the synthesis's provable mode, which leaves   49,730    524       16         602 s
       out the rewrites that are hardest to prove
3b     the provable mode with release 2.0's          48,955    524       13         594 s
       operators
=====  ============================================  ========  ========  =========  =======

Cells are as the synthesis reports them (the sign-off command counts
49,408 for attempt 1's netlist). (a) Cells in the fan-in cone of ``ingress_count_q[11]`` up to registers,
ports and macros. The same cone holds 542 cells in release 2.0's synthesis,
610 in ECO 2's and 569 in the ECO 3 layout (release 2.0's cells, some
resized, and the buffers that layout added). Attempt 1's time is that of
the whole r41 run, in which other checks ran beside it.

Attempt 2 rests on the synthesis's own record of how it built each
operator: the release 2.0 synthesis was run again with that record written
(its netlist byte for byte the build's), and the revision 04 synthesis was
told to build its operators the same way. Attempt 2b did the same with
ECO 2's synthesis, which the check had proved against this layout's cones
in runs r38 and r39. Both left the same eight registers
(``ingress_count_q`` bits 1, 11, 12, 16, 17, 21, 26 and 27); the operators
followed, but the gates below them were drawn again. Attempt 3 used the
synthesis mode that is meant to ease proofs, and left more.

Two controls ran the check on the same layout against release 2.0's and
ECO 2's syntheses (59 and 61 s). Each failed, as it must, on the 29
registers of the revision 04 logic (the reset delay, the divider, the node
and the ID), and left none of map_derive's registers undecided. The layout's
cones are therefore provable against the syntheses that they came from; the
check cannot decide them against a new synthesis of the same sums.

Result
------

Three different attempts missed, with a best of eight undecided registers.
The cause is the check's fixed solver effort on two independent builds of
the same 20-input sums, which no setting of the check raises, so the item
stays in signoff/pending as a 'tool:' row. The project's own two-step proof
stands in and runs in make signoff (make eco3-equiv): the equivalence
checker proves the ECO netlist equal to the flow's synthesis of revision 04
and that synthesis equal to the revision 04 RTL (each EQUIVALENT in under a
minute in run r41). The sign-off rtl check, which compares the ECO netlist
with the RTL directly, passed in run r41 with 54 of 47,098 compare points
(map_derive's counts) resting on its random runs, as its note says.

The flow keeps its synthesis: attempts 2 and 2b cut the undecided points
but did not close the item, and would have changed the ECO's patch and
layout for no closed check.

Masks
-----

The same layout's frozen check was run once with every routing layer and
via listed as kept (``--only frozen``, 94 s), so that it reports each mask
that the ECO changed against the release 2.1 final DEF:

=========================  ===========================================
Layers                     Changes reported
=========================  ===========================================
M1, V1                     66 each (new and removed VIA12 of the new
                           cells' pins and the moved pins)
M2, V2, M3                 70 each (the 70 rerouted nets)
V3, M4                     57 each
V4, M5, V5, M6             3 each: clknet_leaf_107, clknet_leaf_108
                           (core) and clknet_leaf_1 (ring)
V6, M7                     2 each: clknet_leaf_107 and clknet_leaf_1
V7, M8, V8, M9, V9, Pad    0
=========================  ===========================================

The base layers change where the 34 cells went into fill and decap sites.
signoff/panay_xc_eco3.toml now keeps V7 to Pad, so that every run of the
configuration shows the upper masks unchanged (a run with that list: 13 of
13 frozen items passed).

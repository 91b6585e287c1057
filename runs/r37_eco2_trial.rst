.. ----------------------------------------------------------------------------
.. r37_eco2_trial.rst : ECO 2 patch, routing and sign-off trials
.. ----------------------------------------------------------------------------

r37 ECO 2 trials
================

Run r37 built ECO 2 on a copy of the release 2.0 build of run r35 (final DEF
MD5 c4575e758fac1f1e28827cf599cd5a58) and ran the ECO's sign-off without
the function checks (``--only logic,layout,decks,timing,goals``), while the
bench was still being written.

Patch
-----

With the plan's RTL, in which a completed write is loaded ahead of a drop,
the patch script proposed refused_register repairs from the random words,
and the SMT solver refused every one. Two literals, for example, were
_036602_ (access_outstanding with the ring reset and a swap address decode
that the words never reached) and the complement of _049700_, and the
solver found states where they differ from the new function. A completion
and a drop together is such a state, so no repair of the plan's RTL could be
proved (review finding D1). With the drop first, three literals are needed:
access_outstanding (_036468_), and the ring reset without the open link,
which one NOR2 makes from _036592_ (the inverted ring reset) and _049700_
(the ring reset with node ready and link up).

For local_data[0], the whole ID term is net _038723_, which has wires on M5
and so was not offered. At the D pin the repair then needed an AO21, which
refused_register had taken in cluster 13, and the script went to cluster
21 (19.6 um away, 104 um of estimated wire). With the script allowed to go
in ahead of the inverter that drives the D pin alone (_073277_), the old net
_038566_ is cleared by an OA21 whose other inputs invert _038724_ (the next
state of local_data[19], which is 1 in the ID) and _033025_ (access_valid).
Their AND is the ID read term. Both repairs then fit in cluster 13.

=====================  ==============  ==================================================
Register               Spares          Connections
=====================  ==============  ==================================================
refused_register       spare_13_nor0   A = _036592_, B = _049700_, Y = eco2_net4
                       spare_13_ao0    A1 = _036468_, A2 = eco2_net4, B = _049719_ (old
                                       D net), Y = eco2_net5 to the D pin
local_data[0]          spare_13_inv0   A = _038724_, Y = eco2_net1
                       spare_13_inv1   A = _033025_, Y = eco2_net2
                       spare_13_oa0    A1 = eco2_net1, A2 = eco2_net2, B = _038566_, Y =
                                       eco2_net3 to the A pin of inverter _073277_
=====================  ==============  ==================================================

The patch report gave 1,864 SMT queries, 64 repairs proved, 17 pin moves and
13 changed nets: the five new nets, seven nets that gain or lose a pin and
tie_lo_17_net, which lost ten spare inputs.

Routing
-------

The 57,442 other nets were held as special wires. The router routed the 13
changed nets in 4.8 s of wall time with no violation: 121 um of wire (19 um
on M2, 62 on M3 and 39 on M4) and 192 vias. The spliced DEF differs from the
start DEF only in those 13 nets (MD5 37bb6564bf0533c395630981bc685bc3, the
same in two builds).

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 168 s
   PASS  frozen       19 of 19 items passed, 210 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  routing      6 of 6 items passed, 513 s
   PASS  rtl          7 of 7 items passed, 608 s
   PASS  drc          3 of 3 items passed, 675 s
   ERROR goals        8 of 10 items passed, 0 s
   SIGNOFF FAIL panay_xc_eco2 (not signed off): 22 passed; failed: goals; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, faults, record

The two goals that failed are the bench's throughput figures, which a run
without the bench does not measure. The frozen check gave 0 changes in every
kept item and in every layer from V4 up, 0 cells added, removed, moved or
resized, and 13 nets rerouted. Cell area, power and the worst slacks are
those of release 2.0 to the figures given: 9,691.3 um2, 46.329 mW, setup
+17.0 ps at SS and hold +13.5 ps at FF. The two changed endpoints are given
in the following table against run r35.

====================================  ============  ============  ============  ============
Endpoint                              Setup SS r35  Setup SS r37  Hold FF r35   Hold FF r37
====================================  ============  ============  ============  ============
u_csr_block.local_data[0]/D           +177.6 ps     +117.3 ps     +47.2 ps      +72.7 ps
u_ring_node.refused_register/D        +584.0 ps     +551.8 ps     +42.3 ps      +54.4 ps
====================================  ============  ============  ============  ============

Equivalence
-----------

The ECO netlist against the patched RTL in one proof ended undecided after
12 minutes ("no relation between the registers was found"), with the
release 2.0 synthesis's stages as hints. The two-step proof of ECO 1 then
passed: the patched synthesis against the patched RTL (17 s) and the ECO
netlist against the patched synthesis (5 s). A copy of the ECO netlist with
spare_13_inv0's input left on its tie was not proved equal: the second proof
ended undecided (exit 2) rather than with a counterexample. That bad case
shows that the proof does not pass a wrong connection, not that it finds
the difference.

Spares after the change
-----------------------

make measure-spares on the ECO layout, with the ECO's spare table, passed
with five used spares, each driving its net. The farthest point of the core
band from an unused spare of any kind is 17.29 um; from an unused AO21,
OA21, NOR2 or inverter it is 27.85 to 27.95 um, at cluster 13.

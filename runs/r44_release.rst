.. ----------------------------------------------------------------------------
.. r44_release.rst : release run of release 2.2
.. ----------------------------------------------------------------------------

r44 release run of release 2.2
==============================

Run r44 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``dcb19cc`` with an empty build folder and an empty HOME. It rebuilt
release 2.0 from the RTL to GDS and its views, ECO 2 on its final DEF and
ECO 3 on ECO 2's, ran the sign-off command on the three configurations
under the release bars, comparing each with the record of run r43, and ran
every own step on the three layouts, in 151.6 minutes on 15 cores.
The final DEFs are byte-identical to run r43's (release 2.0
``c4575e758fac1f1e28827cf599cd5a58``, ECO 2
``37bb6564bf0533c395630981bc685bc3``, ECO 3
``af752ef6092b7410d182f6c20a036df8``). Since run r43 the configuration
panay_xc_eco3 also keeps the layers V7 to Pad in its frozen table (run
r42). runs/signoff_r44.txt holds the check lines of the three runs.

.. code-block:: text

   SIGNOFF PASS panay_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panay_xc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       13 of 13 items passed, 193 s
   ERROR equiv        5 of 6 items passed, 1225 s
           error registers: 12 of 14467 registers' next states are undecided: u_map_tables.u_derive.ingress_count_q[11], ...
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL panay_xc_eco3 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   signoff: 23 passed, 1 failed

panay_xc and panay_xc_eco2 passed under the release bars with their
records matched, as in run r39. panay_xc_eco3 passed 29 checks and matched
its record of run r43 on all 21 items; its frozen check passed 13 of 13
items (ports, pins, pin order, outline, placement and clock tree with the
eleven new sinks, and no change on V7, M8, V8, M9, V9 and Pad), with 34
cells added, none removed, moved or resized, and 70 nets rerouted. Its
equivalence check left the same 12 registers undecided as runs r41 and
r43. The release bars count the open item as a failure, so the verdict of
panay_xc_eco3 is SIGNOFF FAIL on that one check, which signoff/pending holds
as a 'tool:' row (run r42). The project's two-step proof stood in and
passed in this run.

Every figure of the three configurations equals run r43's, the own
steps all passed (the one failed step of the 24 is panay_xc_eco3's sign-off
run) and gave the figures of run r43 (runs/r43_record.rst): on the ECO 3
layout scan shift through 16 chains of 14,476 flops, the revision 04 reset
run, the two-step proof, the views and the abstract, receive spread 36.0
and 23.2 ps, transmit window 37.3 and 20.8 ps, clock-path slew 71.8, 67.3
and 66.3 ps, 54,735 placed cells, 94 tie cells, SLVT 6.6%, leakage
0.0676 mW at TT, the bench checks, the logic and layout checks and the new
paths (+173.5 ps setup at SS, +23.0 ps hold at FF).

Against release 2.1 (run r39), the ECO 3 layout moved these figures:

================================  ==============  ==============
Figure                            r39 (2.1)       r44 (2.2)
================================  ==============  ==============
Cell area                         9,691.3 um2     9,697.4 um2
Power, TT workload                46.33 mW        46.30 mW
Placed cells                      54,701          54,735
Scan flops, chains 6 and 15       947, 179        956, 181
Clock-path slew, SS / TT / FF     66.7 / 57.4 /   71.8 / 67.3 /
                                  56.0 ps         66.3 ps
tx_clk insertion                  318 ps          319 ps
Wire length                       704,975 um      705,722 um
Timed endpoints                   63,118          63,160
================================  ==============  ==============

Every other target of the README's table is release 2.1's figure.


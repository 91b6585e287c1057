.. ----------------------------------------------------------------------------
.. r39_release.rst : release run of release 2.1 (ECO 2)
.. ----------------------------------------------------------------------------

r39 release 2.1
===============

Run r39 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``3e88b97`` with an empty build folder and an empty HOME, under the
sign-off command's release bars and against the record of run r38. It
rebuilt release 2.0 from the RTL, signed it off, built ECO 2 on its final
DEF and signed that off. Its last line was ``signoff: 14 passed, 0 failed``, after 103.7
minutes on 15 cores. Both final DEFs are byte-identical to run r38's
(release 2.0 ``c4575e758fac1f1e28827cf599cd5a58``, ECO 2
``37bb6564bf0533c395630981bc685bc3``).

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panay_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       19 of 19 items passed, 254 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panay_xc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The check lines of both runs are in runs/signoff_r39.txt, the routed ECO
layout in runs/final_r39.png, and the crop of the changed area in
runs/crop_r39.png (the five used spares outlined in red, the wires of the
changed nets other than the tie net in cyan). The own steps are listed with
their outcome in the following table.

===================  ==========================================================
Step                 Outcome
===================  ==========================================================
signoff-run          SIGNOFF PASS panay_xc, 29 passed (the record among them)
views-checks,        passed on release 2.0, as in run r35
netlist-checks,
measure,
measure-cases,
sweep,
enable-cycle-checks
eco2-signoff-run     SIGNOFF PASS panay_xc_eco2, 30 passed (frozen, goals and
                     the record among them)
eco2-views-checks    passed: abstract against release 1.2's pin table,
                     standalone timing of 66 figures within 1 ps, model
                     within 1.4 ps, skew reports, and their bad cases
eco2-lef-check       the ECO's abstract is the release 2.0 file; a moved pin
                     caught
eco2-netlist-checks  SCAN SHIFT PASS: 16 chains, 14,465 flops, 1,538 cycles;
                     control outputs known after reset; both bad cases caught
eco2-equiv           patched synthesis equal to the patched RTL, ECO netlist
                     equal to the patched synthesis; a spare input left on its
                     tie not proved equal (undecided, exit 2)
eco2-measure         every figure as release 2.0's: placed cells 54,701, hold
                     cells 424, ties 94, receive spread 36.0 ps (SS), transmit
                     window 37.3 ps (SS), trees core 337/74 ps, clock-path
                     slew 66.7 ps, SLVT 6.6%, leakage 0.0676 mW at TT; five
                     used spares driving their nets, farthest point from an
                     unused spare 17.29 um
eco2-bench-checks    core_drop fails on the revision 02 RTL; no drop with a
                     completion in core_drop, and the bad copy caught
===================  ==========================================================

Against release 2.0 (run r35), the ECO layout differs in 13 nets on M1 to
M4 and V1 to V3, in the two changed endpoints' slack (run r37, section
Sign-off) and in the figures of the following table; every other figure of
the sign-off command's is the same to the precision that it records.

==============================  ================  ================
Figure                          r35 (2.0)         r39 (2.1)
==============================  ================  ================
power_mw                        46.3292           46.3294
hold_slack_ns                   0.013481          0.013476
wire_length_um                  704,918           704,975
nets_rerouted (goal 40)         n/a               13
==============================  ================  ================

Not checked by this run: metastable orderings of the drop (the drop checker
and the bench run zero-delay RTL and netlists), and the drc deck's other
249 windows.

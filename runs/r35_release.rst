.. ----------------------------------------------------------------------------
.. r35_release.rst : release run of release 2.0, signed off
.. ----------------------------------------------------------------------------

r35 release run of release 2.0
==============================

Run r35 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``52db144`` with an empty build folder and an empty HOME, under the
sign-off command's release bars and against the record of run r34. From
``349ef36``, which r34 built, only the record and the run tables changed.
The final DEF was byte-identical to r34's (MD5
``c4575e758fac1f1e28827cf599cd5a58``). The run took 52.4 minutes.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panay_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 7 passed, 0 failed

Every check of the sign-off command passed under the release bars, with
signoff/pending empty, and the figures matched the record on all 21 items.
The check lines are in runs/signoff_r35.txt, the routed picture in
runs/final_r35.png and a spare cluster in runs/crop_r35.png.

The own steps are listed with their outcome below.

===================  ==========================================================
Step                 Outcome
===================  ==========================================================
signoff-run          SIGNOFF PASS, 29 passed; the record matched on 21 of 21
                     items
views-checks         passed: LEF check, the abstract equal to release 1.2's
                     (1,714 pins, 1,910 shapes), standalone timing of 66
                     figures within 1 ps, model within 1.4 ps, skew reports,
                     and their bad cases
netlist-checks       SCAN SHIFT PASS: 16 chains, 14,465 flops, 1,538 cycles;
                     control outputs known after reset; both bad cases caught
measure              passed: placed cells 54,701 (limit 55,000), hold cells
                     424, tie cells 94, spares 380 apart (38 clusters,
                     farthest point 18.67 um), leakage 0.0676 mW at TT,
                     receive spread 36.0 ps (SS) and 23.2 ps (FF), transmit
                     window 37.3 ps (SS) and 20.8 ps (FF), trees core 337/74,
                     tx 318/20, rx 223 to 247/14 to 28 ps, clock-path slew
                     66.7 ps at SS, SLVT 6.6%, outline
measure-cases        passed: each of the 14 bad inputs failed its measurement
sweep                passed: receive sweep at full length
enable-cycle-checks  passed: exact cycle of the enable on the runs enable and
                     enable_reset; a late load and a launch-edge sample caught
===================  ==========================================================

The figures of r35 equal those of r34 (runs/r34_record.rst): cell area
9,691.3 um2 (goal 9,700), power 46.329 mW at TT (goal 46.5), setup +17.0 ps
at SS, +32.3 ps at TT and +40.8 ps at FF, hold +22.3, +21.6 and +13.5 ps in
func and +27.7, +21.6 and +13.5 ps in shift, IR drop 1.17% on VDD and 1.81%
on VSS. The drc deck ran on 63 of the 312 windows; 46,355 markers in 17
rules that stock blocks break too are not judged.

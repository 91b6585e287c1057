.. ----------------------------------------------------------------------------
.. r28_release.rst : release run of release 1.2 (ECO 1)
.. ----------------------------------------------------------------------------

r28 release 1.2
===============

Run r28 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``eac665e`` with an empty build folder and an empty HOME, under the
sign-off command's release bars and against the record of run r27. It
rebuilt release 1.1, signed it off, built ECO 1 on its final database and
signed that off. Its last line was ``signoff: 13 passed, 0 failed``, after 103
minutes on 15 cores.

.. code-block:: text

   SIGNOFF PASS panay_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS panay_xc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        9 of 9 items passed

The check lines of both runs are in runs/signoff_r28.txt. The own steps on
the ECO layout were the views' checks, the LEF comparison, scan shift and the
reset run on the ECO netlist, the two-step equivalence proof, the
measurements and the ECO bench checks; each is listed with its outcome
below.

===================  ==========================================================
Step                 Outcome
===================  ==========================================================
signoff-run          SIGNOFF PASS panay_xc, 29 passed (the record among them)
views-checks,        passed on release 1.1; scan shift through 16 chains of
netlist-checks,      14,424 flops in 1,538 cycles
measure, sweep
eco1-build           ECO layout, GDS, pictures and hand-off files
eco1-signoff-run     SIGNOFF PASS panay_xc_eco1, 30 passed (the record and the
                     goals among them)
eco1-views-checks    passed: LEF check, standalone timing, model, skew reports,
                     and their bad cases
eco1-lef-check       the ECO's abstract is the release 1.1 file; a moved pin
                     caught
eco1-netlist-checks  SCAN SHIFT PASS: 16 chains, 14,427 flops, 1,538 cycles;
                     control outputs known after reset; both bad cases caught
eco1-equiv           patched synthesis equal to the patched RTL, ECO netlist
                     equal to the patched synthesis; a wrong ID gate caught
eco1-measure         receive spread 20.7 ps (SS) and 13.2 ps (FF), transmit
                     window 36.4 ps (SS) and 18.6 ps (FF), trees core 309/31,
                     tx 318/11, rx 245 to 253/15 to 24 ps, clock-path slew
                     67.3 ps at SS, SLVT 9.8%, 57,431 placed and 340 hold cells
eco1-bench-checks    exact cycle of the enable on the runs enable and
                     enable_reset; a late load and a launch-edge sample caught;
                     the three new runs fail on the frozen RTL as they must
===================  ==========================================================

Frozen figures
--------------

The ECO's targets are goals of its configuration on the figures of the
frozen check, which counts no fill, decap or tap cell. The frozen check
found no change of ports, pins, pin order, outline or placement, and three
changes of the clock tree, the new registers, which its except list names.

=================  ===========  =====
Figure             Target       r28
=================  ===========  =====
cells_added        at most 40   15
cells_removed      at most 20   0
cells_moved        0            0
cells_resized      --           0
nets_rerouted      at most 500  114
=================  ===========  =====

Before and after
----------------

Both layouts come from this run: release 1.1 is the base's final DEF (MD5
``4c26ce7f774f7769696d723d4176fca8``, the same file as a build of
``585d2a4``), and ECO 1 the ECO's (MD5 ``a7afb1f60c3fe64129bee8dddfdd2d3f``,
the same file as in r27). Slacks are sign-off's, in ps.

================================  =====================  =====================
Figure                            Release 1.1            ECO 1
================================  =====================  =====================
Setup, func, SS / TT / FF         +23.8 / +37.6 / +45.5  +23.9 / +37.6 / +45.5
Hold, func, SS / TT / FF          +12.4 / +23.6 / +12.1  +12.3 / +23.6 / +12.1
Hold, shift, SS / TT / FF         +26.6 / +17.8 / +12.5  +26.5 / +17.7 / +12.5
tx_clk group setup at SS (views)  416.7                  171.3
Registers                         14,424                 14,427
Placed cells                      57,416                 57,431
Hold cells (make measure)         340                    340
Cell area                         9,764.1 um2            9,766.1 um2
Power (TT, workload)              46.85 mW               46.85 mW
Wire length                       712,137 um             712,669 um
IR drop, VDD / VSS                1.08% / 1.82%          1.08% / 1.82%
DRC, LVS                          0, pass                0, pass
Mutants (all, control)            30/30, 19/20           30/30, 19/20
Coverage, lines and branches      100%, 100%             100%, 100%
================================  =====================  =====================

The transmit group's setup slack fell because txN_valid's new gate takes the
core reset, whose buffer tree is long, on a one-cycle core-to-transmit path
(reset synchronizer, three reset buffers, the tx_cal gate, the new AO32 and
a repair buffer to tx_valid[0]). Hold needed no new cell: the ECO's timer
read +15.04 ps at FF in both modes, at the 15 ps margin.

Pictures
--------

The routed ECO layout, and a crop of 15 x 21 um around port 0's new cells
(holding_enable, two inverters and the AO32), with their outlines in red:

.. image:: final_r28.png

.. image:: crop_r28.png

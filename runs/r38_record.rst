.. ----------------------------------------------------------------------------
.. r38_record.rst : record run of release 2.1
.. ----------------------------------------------------------------------------

r38 record run of release 2.1
=============================

Run r38 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``7ccda8e`` with an empty build folder and an empty HOME. It built
release 2.0 from the RTL to GDS and its views, built ECO 2 on its final DEF,
ran the sign-off command on both configurations with ``--record`` and every
own step on both layouts, in 100.1 minutes on 15 cores. The release 2.0
final DEF is byte-identical to that of runs r34 and r35 (MD5
``c4575e758fac1f1e28827cf599cd5a58``), and the ECO's final DEF to that of
the trials of run r37 (MD5 ``37bb6564bf0533c395630981bc685bc3``).
signoff/pending was empty.

.. code-block:: text

   SIGNOFF PASS panay_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       19 of 19 items passed
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS panay_xc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 14 passed, 0 failed

The record runs/signoff.csv gained the 19 figures of panay_xc_eco2; those
of panay_xc are unchanged. The two configurations compare as the following
table gives.

==============================  ================  ================
Figure                          panay_xc          panay_xc_eco2
==============================  ================  ================
cell_area_um2 (goal 9,700)      9,691.30          9,691.30
power_mw (goal 46.5)            46.3292           46.3294
setup_slack_ns                  0.017016          0.017016
hold_slack_ns                   0.013481          0.013476
wire_length_um                  704,918           704,975
synth_cells                     49,137            49,885
==============================  ================  ================

The synthesized cells of panay_xc_eco2 count the patched RTL's synthesis,
which is the ECO's reference only; the ECO layout holds release 2.0's cells.
The frozen check found 0 changes in ports, pins, pin order, outline,
placement, base layers, clock tree and every layer from V4 up, with 0 cells
added, removed, moved or resized and 13 nets rerouted. The mutants on the
patched copy caught 30 of 30 and 19 of 20, the survivor being the one of
release 2.0 (tx_port's holding-gate enable); none fell in the new logic.

The own steps all passed. On the ECO layout: the views' checks (abstract
equal to release 1.2's pin table, standalone timing of 66 figures within
1 ps of the ECO's sign-off), the abstract the same file as release 2.0's
with a moved pin caught, scan shift through 16 chains of 14,465 flops and
the reset run, the two-step proof (the patched synthesis equal to the
patched RTL, the ECO netlist equal to the patched synthesis) with a spare
input left on its tie not proved (undecided, exit 2), every measurement at
release 2.0's figure (placed cells 54,701, hold cells 424, tie cells 94,
receive spread 36.0 and 23.2 ps, transmit window 37.3 and 20.8 ps, clock-path
slew 66.7 ps, SLVT 6.6%, leakage 0.0676 mW at TT) with the five used spares
driving their nets, and the bench checks (core_drop fails on the revision
02 RTL; the drop checker saw no drop with a completion and caught its bad
copy). The patch report, the routing and the changed endpoints are as in
run r37.

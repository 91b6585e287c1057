.. ----------------------------------------------------------------------------
.. r43_record.rst : record run of release 2.2
.. ----------------------------------------------------------------------------

r43 record run of release 2.2
=============================

Run r43 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``f10c2d3`` with an empty build folder. It built release 2.0 from the
RTL to GDS and its views, ECO 2 on its final DEF and ECO 3 on ECO 2's, ran
the sign-off command on the three configurations with ``--record`` and
every own step on the three layouts, in 143.8 minutes on 15 cores. The
final DEFs are byte-identical to those of the earlier runs: release 2.0
``c4575e758fac1f1e28827cf599cd5a58`` (runs r34 to r39), ECO 2
``37bb6564bf0533c395630981bc685bc3`` (runs r37 to r39) and ECO 3
``af752ef6092b7410d182f6c20a036df8`` (runs r41 and r42). signoff/pending
held one row, ECO 3's equivalence (a 'tool:' row, run r42).

.. code-block:: text

   SIGNOFF PASS panay_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS panay_xc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 936 s
           error registers: 12 of 14467 registers' next states are undecided: u_map_tables.u_derive.ingress_count_q[11], ...
   PASS  frozen       7 of 7 items passed, 182 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN panay_xc_eco3 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 24 passed, 0 failed

runs/signoff.csv gained the 19 figures of panay_xc_eco3; those of panay_xc
and panay_xc_eco2 are unchanged. The three configurations compare as the
following table gives.

==============================  ============  =============  =============
Figure                          panay_xc      panay_xc_eco2  panay_xc_eco3
==============================  ============  =============  =============
cell_area_um2 (goal 9,700)      9,691.30      9,691.30       9,697.42
power_mw (goal 46.5)            46.3292       46.3294        46.2997
setup_slack_ns                  0.017016      0.017016       0.017016
hold_slack_ns                   0.013481      0.013476       0.013452
wire_length_um                  704,918       704,975        705,722
timed_endpoints                 63,118        63,118         63,160
bench_cycles                    10,474        10,474         10,521
synth_cells                     49,137        49,885         49,408
==============================  ============  =============  =============

The synthesized cells of the ECOs count their patched RTL's synthesis,
which is each ECO's reference only. The frozen check of panay_xc_eco3
found 34 cells added, none removed, moved or resized, 70 nets rerouted and
no change in ports, pins, pin order, outline, placement or clock tree
beyond the eleven new sinks that its except list allows. The mutants on the
revision 04 copy caught 30 of 30 and 19 of 20 (the survivor is release
2.0's, tx_port's holding-gate enable); coverage was 1,157 of 1,157 lines and
355 of 355 branches; the bench passed its 12 runs and gatesim its 24. The
worst paths are release 2.0's: setup +17.0 ps at SS (tx0_data[176] out),
hold +13.5 ps at FF. The static drop was 1.16% on VDD and 1.81% on VSS.

The equivalence check left the same 12 registers undecided as in run r41;
the project's two-step proof stood in and passed (the patched synthesis and
the ECO netlist each EQUIVALENT, with the checker's certificate accepted).

The own steps all passed. On the ECO 3 layout: the views' checks (the
abstract equal to release 1.2's pin table, 66 standalone timing figures
within 1 ps of the sign-off, the model check within 1.4 ps), the abstract
the same file as release 2.0's with a moved pin caught, scan shift through
16 chains of 14,476 flops (chain 6 956 flops, chain 15 181) with a skipped
flop caught, the revision 04 reset run on the ECO netlist with the pin low
from time zero caught, the measurements (receive spread 36.0 and 23.2 ps,
transmit window 37.3 and 20.8 ps at SS and FF, core_clk insertion 337 ps
and skew 74 ps, clock-path slew 71.8, 67.3 and 66.3 ps at SS, TT and FF in
both modes, SLVT 6.6%, 54,735 placed cells, 424 hold cells, 94 tie cells,
leakage 0.0676 mW at TT), the bench checks (core_drop fails on revision
03, the reset checker caught both late copies, the four-state reset run),
the logic checks (a wrong D caught), the layout's bad cases, and the new
paths (+173.5 ps setup at SS, +23.0 ps hold at FF, routed). Every figure is
that of run r41.

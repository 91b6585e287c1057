.. ----------------------------------------------------------------------------
.. r27_record.rst : record run of release 1.2
.. ----------------------------------------------------------------------------

r27 record run of release 1.2
=============================

Run r27 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``76b12d2`` with an empty build folder and an empty HOME. It rebuilt
release 1.1 from the RTL, signed it off, built ECO 1 on its final database
and signed that off. It took 93 minutes on 15 cores, beside a CI run and
other work. Its last line was ``signoff: 12 passed, 0 failed``.

====================  ==========================================================
Step                  Outcome
====================  ==========================================================
signoff-run           SIGNOFF PASS panay_xc: 28 passed (frozen, antenna,
                      rebuilt, levels, faults and record not applicable)
views-checks,         passed (release 1.1 layout)
netlist-checks,
measure, sweep
eco1-build            ECO layout, GDS, pictures and hand-off files
eco1-signoff-run      SIGNOFF PASS panay_xc_eco1: 29 passed (antenna, rebuilt,
                      levels, faults and record not applicable)
eco1-views-checks,    passed (ECO layout)
eco1-lef-check,
eco1-netlist-checks,
eco1-measure,
eco1-bench-checks
====================  ==========================================================

The release 1.1 final DEF was byte-identical to that of a build of
``585d2a4`` (MD5 ``4c26ce7f774f7769696d723d4176fca8``), and the rows of
panay_xc in runs/signoff.csv came out unchanged. The rows of panay_xc_eco1
are new. The ECO's figures are given in the following table, against
release 1.1 in the same run.

======================  ============  ============
Figure                  Release 1.1   ECO 1
======================  ============  ============
Synthesized cells       49,244        49,137 (patched RTL, not laid out)
Registers               14,424        14,427
Placed cells            57,416        57,431
Cell area               9,764.1 um2   9,766.1 um2
Power (TT, workload)    46.85 mW      46.85 mW
Setup, worst (SS)       +23.8 ps      +23.9 ps
Hold, worst (FF)        +12.1 ps      +12.1 ps
Wire length             712,137 um    712,669 um
DRC stock markers       45,505        45,525
cells_added             --            15
cells_removed           --            0
cells_moved             --            0
nets_rerouted           --            114
======================  ============  ============

The frozen figures count no fill, decap or tap cell, so ``make measure``
needs no logic-cell figure of its own for them.

Two things changed after this commit and before the release run r28: the
ECO's equivalence-checker proof (``eco1-equiv``) joined ``make signoff``, and
the netlist patch took its cells' inputs in sorted order. The inverters of
r27's patch were numbered by Python's string hashing, so an earlier build in
the development folder had named two of them the other way round, with the
same cells in the same places (119 nets rerouted there, 114 here).

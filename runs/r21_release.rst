.. ----------------------------------------------------------------------------
.. r21_release.rst : release 1.1 run, SIGNOFF PASS with the release bars
.. ----------------------------------------------------------------------------

r21 release 1.1, verdict PASS
=============================

Run r21 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``585d2a4`` with an empty build folder (47 minutes on 15 cores).
Against r20's source it adds runs/signoff.csv as r20 wrote it and the run
record of r19; the RTL, the constraints and every flow file are those of
r20. The release run compares its figures with that record and writes none.

Result
------

The command passed every check under the release bars, the release 1.1
goals and the record among them, and the project's five steps passed
(runs/signoff_r21.txt)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS panay_xc: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    PASS added_cells: 57416 placed cells (limit 59000), 340 hold cells
        (limit 2500)
    PASS standalone timing: 66 figures, 0 missing or over 1 ps
    SCAN SHIFT PASS: 16 chains, 14424 flops, 1538 cycles
    signoff: 5 passed, 0 failed

The final DEF is byte-identical to r20's (same MD5). Every report of the
views and the measurements is byte-identical to r20's, and of the 117
figures in the sign-off report only the RTL simulation's run time differs.
Not checked: antenna rules (the kit has none), 249 of the die's 312 DRC
windows, devices in LVS, and the compare points and modes listed in the
README.

The release 1.1 targets against release 1.0 are given in the following
table, with the cells that the back end adds by kind (runs/r20_make_signoff.rst
gives the full table).

=========================  ==========  ===========  ===========
Figure                     r17         Target       r21
=========================  ==========  ===========  ===========
Hold cells                 5,517       2,500        340
of which end on SI         3,592       --           112
of which end on D          1,623       --           163
Placed cells               62,248      59,000       57,416
Cell area                  10,123.2    9,900 um2    9,764.1 um2
Power (TT)                 46.93 mW    46.93 mW     46.85 mW
Hold at FF, func / shift   +11.2 /     10 ps        +12.1 /
                           +11.2 ps                 +12.5 ps
Setup at SS                +12.5 ps    0 ps         +23.8 ps
Worst clock-path slew, SS  68.9 ps     80 ps        67.2 ps
Static IR drop VDD / VSS   1.08% /     2%           1.08% /
                           1.82%                    1.82%
Mutants, all / control     30/30,      26/30,       30/30,
                           19/20       14/20        19/20
=========================  ==========  ===========  ===========

The surviving mutant is the same (number 98, doc/integration.rst,
section 7). The DRC sample holds 45,505 markers in the 15 rules that are not
judged.

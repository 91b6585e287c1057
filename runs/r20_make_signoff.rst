.. ----------------------------------------------------------------------------
.. r20_make_signoff.rst : recording run of release 1.1, SIGNOFF PASS
.. ----------------------------------------------------------------------------

r20 make signoff, verdict PASS
==============================

Run r20 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``d4a455f`` with an empty build folder (50 minutes on 15 cores). It
builds the flow of run r19, step h (runs/r19_hold_causes.rst), from the RTL
to GDS and its views, and wrote runs/signoff.csv.

Result
------

The command passed every check, the release 1.1 goals among them, and the
project's five steps passed::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        cell_area_um2 9764.1 (at most 9900),
                       power_mw 46.852 (at most 46.93)
    PASS standalone timing: 66 figures, 0 missing or over 1 ps
    PASS model check: 12 rows, 0 missing, largest difference 1.2 ps
    PASS clock_slew SS func: 18386 tree pins, worst 67.2 ps against 80.0 ps
    PASS transmit_window SS: worst offset 36.3 ps, limit +/-80 ps
    PASS added_cells: 57416 placed cells (limit 59000), 340 hold cells
        (limit 2500)
    SCAN SHIFT PASS: 16 chains, 14424 flops, 1538 cycles
    SIGNOFF PASS panay_xc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    signoff: 5 passed, 0 failed

The receive sweep gave 0 slips, 0 realignments and 0 model mismatches at
all 17 phases. Not checked: antenna rules (the kit has none), 249 of the
die's 312 DRC windows, devices in LVS, and the compare points and modes
listed in the README.

Before and after
----------------

The figures of r17 and r20 are given in the following table.

================================  ===================  ===================
Figure                            r17                  r20
================================  ===================  ===================
Setup slack, SS / TT / FF         +12.5 / +29.3 /      +23.8 / +37.6 /
                                  +39.7 ps             +45.5 ps
Hold at FF, func / shift          +11.2 / +11.2 ps     +12.1 / +12.5 ps
Hold at SS, func / shift          +32.8 / +34.1 ps     +12.4 / +26.6 ps
Static IR drop VDD / VSS          1.08% / 1.82%        1.08% / 1.82%
Receive spread (SS, FF)           22.5, 15.3 ps        20.7, 13.2 ps
Transmit window (SS, FF)          39.9, 22.8 ps        36.3, 18.6 ps
Worst clock-path slew, SS         68.9 ps              67.2 ps
core_clk insertion, skew (SS)     308, 30 ps           309, 31 ps
SLVT share                        11.4%                9.8%
Wire length                       704,797 um           712,137 um
DRC stock markers (not judged)    44,270               45,505
Power (TT)                        46.93 mW             46.85 mW
Cell area                         10,123.2 um2         9,764.1 um2
Placed cells                      62,248               57,416
Hold cells                        5,517                340
================================  ===================  ===================

The worst SS hold in func is now an output port (tx1_data[254], the early
side of the transmit window), where r17 had padded it for the fast corner.
The chains follow the tree rather than a serpentine, which lengthened the
wiring by 1.0%.

The added cells are given by kind in the following table (``make
cell-diagnosis`` on the r19 build, step h, and on r17 with
``DIAGNOSIS_FLOW=r17``).

===========================  ======  ======
Kind                         r17     r20
===========================  ======  ======
Hold cells                   5,517   340
of which end on SI           3,592   112
of which end on D            1,623   163
of which end on another pin  302     65
Setup rebuffers              3,715   4,037
Clock tree cells             1,441   1,441
Tie cells                    1,564   1,564
Input and scan port buffers  870     870
Scan clock delay cells       0       15
Design repair buffers        140     164
Rebuilt logic                133     120
Synthesized cells removed    -376    -379
Net added                    13,004  8,172
===========================  ======  ======

The hold cells of r20 come from the global-route stage (102, BUFx2 and
BUFx4, put in by the setup repair for misses of up to 97 ps at SS on the
ring node's input stage), the routed shift round (140, of which 67 on the
transmit launch flops' scan inputs) and the routed func round (98, of which
67 on the holding-to-launch paths). The setup rebuffers rose by 322; the
cause was not traced. The step h build and r20 ran the same flow files and
gave the same counts (57,416 placed cells, 340 hold cells).

.. ----------------------------------------------------------------------------
.. r16_make_signoff.rst : closing run, SIGNOFF PASS with the hold margin
.. ----------------------------------------------------------------------------

r16 make signoff, verdict PASS
==============================

Run r16 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``f42f621`` (51 minutes on 15 cores). It differs from r15 only in the
hold repair on the routed database: 10 ps more hold uncertainty from core_clk
to tx_clk and an 18 ps margin (runs/r15_make_signoff.rst).

Result
------

The command passed every check, and the project's five steps passed::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS standalone timing: 66 figures, 0 missing or over 1 ps
    PASS model check: 12 rows, 0 missing, largest difference 1.2 ps
    PASS clock_slew SS func: 18386 tree pins, worst 68.9 ps against 80.0 ps
    PASS transmit_window SS: worst offset 39.9 ps, limit +/-80 ps
    SIGNOFF PASS panay_xc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    signoff: 5 passed, 0 failed

runs/signoff.csv was written from this run. Not checked: antenna rules (the
kit has none), 249 of the die's 312 DRC windows, devices in LVS, and the
compare points and modes listed in the README.

================================  =============  =============
Figure                            r15            r16
================================  =============  =============
Setup slack, SS / TT / FF         +13.3 / +29.9  +12.5 / +29.3
                                  / +40.2 ps     / +39.7 ps
Hold at FF, func / shift          +5.9 / +10.0   +11.2 / +11.2
Static IR drop VDD / VSS          1.08% / 1.82%  1.08% / 1.82%
Transmit window (SS, FF)          38.9, 22.3 ps  39.9, 22.8 ps
Worst clock-path slew, SS         67.3 ps        68.9 ps
Placed cells                      60,347         62,248
================================  =============  =============

.. ----------------------------------------------------------------------------
.. r17_release.rst : release run, SIGNOFF PASS with the release bars
.. ----------------------------------------------------------------------------

r17 release 1.0, verdict PASS
=============================

Run r17 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``e02c893``, with an empty build folder. Against r16's source it adds
core resets of a single sample to the testbench's reset_min run and factors
three flow scripts into shared pieces (walk_nets in the clock stage,
flow/read_layout.tcl, flow/check_common.tcl); the RTL, the constraints and
every flow setting are those of r16.

The first invocation asked for ``--release --record`` together. It built the
block from the RTL to GDS and the hand-off files, and then the sign-off
command refused the pair (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so that invocation was
stopped. The second invocation, ``SIGNOFF_FLAGS=--release`` alone, rebuilt
nothing, since every stage was up to date, and ran the sign-off command and
the project's four other steps (34 minutes on 15 cores; about 50 minutes
with the build). The release run therefore compares its figures with
runs/signoff.csv as written by r16, and writes none.

Result
------

The command passed every check under the release bars, and the project's
five steps passed (runs/signoff_r17.txt)::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS panay_xc: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    PASS standalone timing: 66 figures, 0 missing or over 1 ps
    PASS model check: 12 rows, 0 missing, largest difference 1.2 ps
    PASS clock_slew SS func: 18386 tree pins, worst 68.9 ps against 80.0 ps
    PASS transmit_window SS: worst offset 39.9 ps, limit +/-80 ps
    SCAN SHIFT PASS: 16 chains, 14424 flops, 1538 cycles
    signoff: 5 passed, 0 failed

The final DEF is byte-identical to r16's (same MD5), and the clock stage,
rerun alone from r16's placement with the factored script, wrote a
byte-identical database. Every figure that r16 recorded came out the same,
which the record check confirms item by item. Not checked: antenna rules
(the kit has none), 249 of the die's 312 DRC windows, devices in LVS, and the
compare points and modes listed in the README.

================================  =============  =============
Figure                            r16            r17
================================  =============  =============
Setup slack, SS / TT / FF         +12.5 / +29.3  +12.5 / +29.3
                                  / +39.7 ps     / +39.7 ps
Hold, func, SS / TT / FF          +32.8 / +23.5  +32.8 / +23.5
                                  / +11.2 ps     / +11.2 ps
Hold at FF, func / shift          +11.2 / +11.2  +11.2 / +11.2
Static IR drop VDD / VSS          1.08% / 1.82%  1.08% / 1.82%
Receive spread (SS, FF)           22.5, 15.3 ps  22.5, 15.3 ps
Transmit window (SS, FF)          39.9, 22.8 ps  39.9, 22.8 ps
Worst clock-path slew, SS         68.9 ps        68.9 ps
Placed cells                      62,248         62,248
Mutants, all / control            30/30, 19/20   30/30, 19/20
DRC markers judged                0              0
================================  =============  =============

The surviving mutant is the same (number 98, the reset term of port 2's
holding-register clock-gate enable). The new single-sample resets of
reset_min pass on the RTL and the gate-level netlist and do not catch it; the
reason is given in doc/integration.rst, section 7. The DRC sample holds
44,270 markers in the 16 rules that are not judged, as r16's report does; the
README of r16 gave 43,578, which is r15's figure.

.. ----------------------------------------------------------------------------
.. r14_make_signoff.rst : first rebuild with row straps and the slew limit
.. ----------------------------------------------------------------------------

r14 make signoff, verdict FAIL on the record
============================================

Run r14 is ``make signoff`` at commit ``6964f3f`` with the pending drop row
cleared: the block rebuilt from synthesis with the M8 row straps (run r12),
the 80 ps clock-path slew limit in both modes' SDCs, the trees built to it,
and hold repaired on the routed database with a 16 ps margin.

Result
------

Every check of the command passed except the record, which compares the run
with runs/signoff.csv of r11::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       19 of 21 items passed
          fail cell_area_um2: 10109, recorded as 9820.7 (within 196)
          fail setup_slack_ns: 0.00279, recorded as 0.024663 (within 0.0171)
    SIGNOFF FAIL panay_xc (not signed off): 28 passed; failed: record

The drop was 1.08% on VDD and 1.82% on VSS, every clock tree pin stayed
under 67.9 ps at SS in both modes, and hold at FF was +12.4 ps in func and
+10.8 ps in shift. The project's scan, reset, measurement and sweep steps
passed.

Diagnosis
---------

The worst setup paths were the transmit outputs' late side, +2.8 ps at SS
on tx2_data[49], with the window measured at 58.7 ps at SS (33.2 ps in r11).
The forwarded-clock driver had become a BUFx2 behind an HB1xp67, to bring its
port slew from 104 ps to under 80 ps. On the r11 layout the pair matched the
HB3xp67's delay within 2 ps, but only because the trial placed the HB1xp67
20 um away. Placed beside the buffer it gave 68 ps from the tree leaf to the
port, against 111 ps for the HB3xp67, so the forwarded clock left 40 ps
early. The cell area grew by 3% with the hold margin at FF and the
slew-driven tree.

Fix
---

The delay cell ahead of the forwarded-clock buffer is an HB3xp67. The east
ring pins were also moved level with their west twins, which the hand-off
LEF check (run r13) had found one pitch off. Run r15 rebuilds with both.

================================  =============  =============
Figure                            r11            r14
================================  =============  =============
Setup slack, func SS              +24.7 ps       +2.8 ps
Hold slack at FF, func / shift    +6.1 ps        +12.4 / +10.8 ps
Static IR drop VDD / VSS          1.60% / 3.94%  1.08% / 1.82%
Worst clock-path slew, SS         143.2 ps       67.9 ps
Transmit window (SS, FF)          33.2, 20.7 ps  58.7, 32.8 ps
Placed cells                      58,139         62,022
================================  =============  =============

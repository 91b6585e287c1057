.. ----------------------------------------------------------------------------
.. r05_placement.rst : placed database at 32 clients
.. ----------------------------------------------------------------------------

r05 Placement at 32 clients
===========================

It was checked
by the layout check, the equivalence check and the early sign-off run.

================================  ====================================
Figure                            Value
================================  ====================================
Core                              235.332 x 117.720 um
Utilization at floorplan          52.0%
Placed cells                      52,720 (1,972 taps, 20 macros)
SLVT share                        8.5% of placed cells
core_clk WNS                      +24.6 ps (target no worse than -43)
core_clk TNS                      0
Global-route estimate             22.5% usage, 0 overflow
Equivalence with the RTL          proved (scan_en held at 0)
Early sign-off                    lock, placement, sdc, constrained,
                                  exceptions passed (PARTIAL)
Layout check                      passed; both bad inputs rejected
================================  ====================================

The worst core_clk path runs from the readable-test index register to the
idle decision of the pointer loop::

    Startpoint: u_egress_scheduler.test_index[37]$_DFF_P_
    Endpoint: u_egress_scheduler.loop_idle[2]$_DFF_P_
      765.0   data arrival time
      789.6   data required time
       24.6   slack (MET)

The worst paths of the run are the transmit data outputs against their
forwarded clocks (-57.5 ps, TNS -31.2 ns). With ideal clocks the forwarded
clock's path through its driver cell counts as zero while the data path
counts its clock-to-output delay, so the window can only be judged after the
clock tree. Hold, clock insertion and skew were not measured in this run.


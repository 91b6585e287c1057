.. ----------------------------------------------------------------------------
.. r11_make_signoff.rst : make signoff with the port buffers kept
.. ----------------------------------------------------------------------------

r11 make signoff, verdict OPEN
==============================

Run r11 is ``make signoff SIGNOFF_FLAGS=--record`` at commit ``a3f1c89``:
the block rebuilt from synthesis to GDS and its views, the sign-off command,
the netlist checks and the measurements (39 minutes on 8 cores). It differs
from r10 only in the port buffers, which timing repair may no longer take
out, and in a buffer of its own at each scan output.

Result
------

The verdict was ``SIGNOFF OPEN``, with the one failing item on the list of
open items, and the project's three checks passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  ir           1 of 2 items passed
          fail drop/VSS: 3.9361 % (at most 2), 27.6 mV at g_copy[0]...u_macro (10.066, 17.664)
    SIGNOFF OPEN panay_xc (not signed off): 27 passed; open: ir; not applicable: frozen,
          antenna, rebuilt, levels, faults, record
    signoff: 3 passed, 0 failed

The record check is not applicable in a run with ``--record``, which wrote
runs/signoff.csv from this run. The figures are given in the following
table, with those of r10.

=======================================  ==========================  ==========================
Figure                                   r10                         r11
=======================================  ==========================  ==========================
Setup slack, func SS / TT / FF           +19.9 / +38.5 / +48.4 ps    +24.7 / +36.8 / +45.1 ps
Hold slack, both modes, SS / TT / FF     +27.1 / +17.0 / +7.0 ps     +28.4 / +17.3 / +6.1 ps
Core insertion, skew (measure, SS)       300 ps, 30 ps               312 ps, 28 ps
tx insertion, skew                       336 ps, 16 ps               319 ps, 14 ps
tx sinks after the mean core sink        37 to 53 ps                 10 to 24 ps
rx insertion, skew                       235 to 257 ps, 10 to 17 ps  246 to 253 ps, 12 to 28 ps
Receive spread (SS, FF)                  40.5 ps, 23.2 ps            24.4 ps, 14.4 ps
Transmit window (SS, FF)                 29.4 ps, 14.0 ps            33.2 ps, 20.7 ps
Placed cells                             58,847                      58,139
SLVT share                               9.3%                        10.3%
Power (workload)                         46.7 mW                     46.8 mW
Static IR drop VDD / VSS                 pass / 3.93%                pass / 3.94%
Port buffers                             7 ports without             pass
=======================================  ==========================  ==========================

The tx sinks moved back inside the plan's window of 0 to 40 ps after the
mean core sink. Nothing in the clock stage changed between the runs, so the
offset shows how far placement alone moves it; the stage's own report gives
it for every build. The drop figures rest on the macro's typical view and
1.5 mW a macro, so they are estimates.

.. ----------------------------------------------------------------------------
.. r10_fast_corner_eco.rst : hold at FF on the routed block, grid trials
.. ----------------------------------------------------------------------------

r10 Hold at the fast corner, grid trials
========================================

Run r10 is the first ``make signoff`` of the block, from synthesis to the
sign-off command and the project's own checks, at commit ``66ff164`` (31
minutes on 8 cores). Before it, four grids were tried against the drop on VSS
with ``signoff run --only power,ir`` on otherwise equal layouts.

Hold at the fast corner
-----------------------

r09 missed hold at FF on paths that the flow had repaired at SS only. Two
stages now repair hold on the routed database with the SS and FF libraries
loaded together, first with the functional SDC and then with the shift SDC,
and route the change incrementally::

    9_eco_func    hold before -28.7 ps, after +10.0 ps (917 hold buffers), setup +18.1 ps
    10_eco_shift  hold before  -9.5 ps, after +10.0 ps (183 hold buffers), 0 router markers

Sign-off then passed every slack item in both modes at SS, TT and FF.

Drop on VSS
-----------

The worst VSS point of r09 lay under the westmost macro, 36 um west and 32 um
south of the nearest VSS bump. The only sideways path on M8 is the two strap
pairs over the macro row, because an M8 strap over the cell rows would cut
the stacks of the other net's rails. The trials are given in the following
table.

============================================  =========  =========
Grid                                          VDD        VSS
============================================  =========  =========
M9 2.0 um, M8 two pairs of 1.6 um (r09)       pass       4.24%
M9 2.6 um, M8 four pairs of 2.0 um            7.19%      18.50%
The same, M8 also stacked onto the macros     pass       6.50%
M9 2.6 um, M8 two pairs of 1.6 um (r10)       pass       3.93%
M8 strips along each rail                     refused by the grid generator (PDN-0179)
============================================  =========  =========

More M8 over the macro row covers the macros' own stacks to M9 and cuts
them, which costs more than the strap adds. A strip of M8 along each rail of
its own net would give the cell rows a sideways path without cutting the
other net's stacks, but the grid generator then requires the rails to be
joined to M8 along their whole length. The drop stays open at 3.93%.

Result
------

The verdict was ``SIGNOFF FAIL`` with 26 checks passing, the record renewed
(runs/signoff.csv), the netlist checks and the measurements passing::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 7 ports meet logic with no buffer or pad between: ring_in_sop, scan_in[11], ...
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 3.9304 % (at most 2), 27.5 mV at g_copy[0]...u_macro (10.066, 17.664)
    signoff: 2 passed, 1 failed

Timing repair had taken out the buffers at six inputs (ring_in_sop's became
an inverter during timing-driven placement), and a chain's last flop that
also feeds logic drove scan_out[3] directly in a trial build. The port
buffers are now kept by dont_touch, and each scan output gets a buffer of
its own (run r11).

The figures of r10 are given in the following table.

=======================================  =====================================
Figure                                   r10
=======================================  =====================================
Setup slack, func SS / TT / FF           +19.9 / +38.5 / +48.4 ps
Hold slack, func and shift SS / TT / FF  +27.1 / +17.0 / +7.0 ps
Core insertion, skew (measure, SS)       300 ps, 30 ps
tx insertion, skew                       336 ps, 16 ps; tx sinks 37 to 53 ps
                                         after the mean core sink
rx insertion, skew                       235 to 257 ps, 10 to 17 ps
Receive spread (SS, FF)                  40.5 ps, 23.2 ps
Transmit window (SS, FF)                 29.4 ps, 14.0 ps
Placed cells                             58,847
SLVT share                               9.3%
Power (workload)                         46.7 mW
Static IR drop VDD / VSS                 pass / 3.93%
=======================================  =====================================

The tx sinks land up to 53 ps after the mean core sink, 13 ps past the plan's
window of 0 to 40 ps; the specification's limit of 420 ps holds and no
holding-to-launch path misses hold. The drop figures rest on the macro's
typical view and 1.5 mW a macro, so they are estimates.

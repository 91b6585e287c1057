.. ----------------------------------------------------------------------------
.. r46_clock_trials.rst : macro clock lead and the divider's place
.. ----------------------------------------------------------------------------

r46 Clock trials
================

Run r46 brought the macro clock pins into the core registers' spread and
mended the core insertion that the first revision 05 layout missed. Each
trial ran the clock stage, or the flow from it, on the placement of the
revision 04 layout of run r45 (trial a) or of the first revision 05 layout
(the rest), at four or eight threads. Figures are the flow's at the clock
stage on placement estimates unless marked routed.

Macro clock lead
----------------

With a lead of 100 ps the macros' buffers hang on nets about 150 ps into
the tree and the pins spread over 155 ps (run r45). With 30 ps (trial a,
revision 04) they landed at 253 to 308 ps routed, inside the registers' 262
to 328 ps, for 74.9 ps over registers and macros. Setup at SS rose from
+1.7 to +10.5 ps on the flow's estimate, since the macro write paths no
longer lose 100 ps, and hold cells rose from 411 to 459.

Core insertion of revision 05
-----------------------------

The first revision 05 layout (trial b, lead 30) measured 361 ps routed, over
the 350 ps limit. Tracing the earliest and latest sinks' clock paths showed
the root mux output at 91 ps against 70 ps in trial a, with a mux input at
41 ps in both: the root net carried the three divider registers 46 um away at
(160, 100) um, beside the transmit tree's root, and the AO22x2 mux drove that
wire. The tree below was one level deeper (9 to 10 against 8 to 9).

================================================  ==================  ==========  =======
Trial                                             Core sinks, ps      tx offset   Result
================================================  ==================  ==========  =======
b  as built                                       306.6 to 359.1      18.6        over
c  slew aim 45 / 36 / 42 / 38 ps                  up to 460.9         -           worse
d  sink clusters of 32, BUFx16f added, skew 50    359.2 to 394.9      -           no gain
e  divider before the tree at the root mux        319.0 to 384.7      19.6        worse
f  divider alone beside the root mux              294.1 to 346.4      31.4        two delay cells
g  as f, offset bound 36 ps                       282.6 to 345.0      28.7        797 hold cells
h  divider, its output cells, tx mux and tx       278.3 to 330.2      15.0        kept
   tree's first buffer beside the root mux
================================================  ==================  ==========  =======

Trials c and d changed the tree builder's aims without reading the cause
and are recorded as such. In trial e the tree builder moved the root mux
north after the divider had been placed beside it. In f the divider's wire
moved onto the transmit path, the offset rose to 34 ps, and the offset
loop put a core delay cell and then a divider delay cell in (both trees 20
ps later). g kept the offset at 29 ps by a wider bound, but the later
transmit tree took 358 more hold cells. h moves the transmit tree's root
with the divider, so the long wire is driven by its first BUFx12f; the flow
keeps it (run r48).

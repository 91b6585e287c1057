.. ----------------------------------------------------------------------------
.. r08_first_full_pass.rst : first layout to GDS and first whole sign-off
.. ----------------------------------------------------------------------------

r08 First full pass
===================

Run r08 took the block of r06 through the clock trees, routing and the GDS,
and ran the whole sign-off on it (about 30 minutes). It was built at commit
``ddac867``.

Clock trees
-----------

The clock stage was rebuilt from the trial of r07 in four steps, each judged
on the stage's own clock report at SS with placement parasitics.

=============================================  ==============  ==========  ==========  ======
Step                                           core ps         tx after    macros ps   hold
                                                                core mean               buffers
=============================================  ==============  ==========  ==========  ======
Trial (r07): divider at the end of the tree    332 to 353      +128 (*)    251 to 530  8,232
Divider on the root net, fast divider cells    314 to 341      +44         316 to 393  309
Macros on buffers of their own, early taps     315 to 348      +38         246 to 301  465
SLVT tree buffers                              282 to 321      +26         220 to 274  215
=============================================  ==============  ==========  ==========  ======

(*) With the divider moved to the root net but its slow cells kept. The tree
builder had copied the core root mux four times, so the divider's net was not
the root of the core tree; the mux may no longer be copied. The macros' clock
pins (25 fF each) first hung on register leaf nets and slowed them; each
macro now has a BUFx16f of its own.

Routing
-------

The first detailed route left 1,325 markers, 1,000 of them shorts, spacing
and end-of-line rules on M4 at the pins of seven macros::

    Violations left: 617 Metal Spacing on M4, 250 Short on M4, 182 Lef58EolKeepOut on M4, ...
    ('Short', 'net:_014681_ net:VSS', 50.066, 1.152, 'M4')

The clean macros and the failing ones differed only in where their pin edge
fell on the M4 and M5 track grids (a 144 nm repeat). At some phases the
router's access vias onto the pins overlap the macro's own supply shapes.
The floorplan now moves each macro by less than 144 nm so that every pin edge
takes the phase of a clean one, and the route ends with 0 markers.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 24 checks passing::

    FAIL  gatesim      15 of 16 items passed
          fail final/test=shift: ... fakeregfile_128x64 ... row 8 read while written
    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 4 pins over; worst ...counter_value[13]$_DFF_P_/SE 0.3813 ns (at most 0.32)
          fail port_buffers: 815 ports meet logic with no buffer or pad between
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.003289 ns ... 21 of 30621 endpoints miss
          fail hold/shift/FF: -0.003885 ns ... 23 of 30652 endpoints miss
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.0794 % (at most 2)
          fail drop/VSS: 6.925 % (at most 2), 48.5 mV at _084267_ (237.033, 119.88)
    ERROR record       runs/signoff.csv has no row for panay_xc

The causes and the fixes that followed (run r09):

- gatesim: the bench's shift run held scan_en high while it checked the
  functional logic on scan_clk. On the final netlist that shifts the chains,
  so random rows reached the macros. The run now holds scan_en low in test
  mode; the chains are checked by the scan shift test.
- electrical: the scan enable sits under case analysis in the functional SDC,
  so design repair saw no slew on its tree. It now runs with the case lifted.
  The inputs had no buffer at the pin; the flow now buffers them.
- slack: hold was repaired at SS with 15 ps in hand and not at all in shift.
  The margin is now 30 ps, and a stage repairs hold with the shift SDC.
- ir: the worst VSS point lay on the top row's rail, which sits on the core
  edge where the M9 straps ended with no room for stacks. The straps now run
  to the die edge and are 2.0 um wide.

The main figures of the run are given in the following table.

==================================  ===================
Figure                              r08
==================================  ===================
Placed cells (no fill, decap, tap)  56,432
Setup slack, func SS                +25.9 ps
Hold slack, func FF / shift FF      -3.3 / -3.9 ps
Core insertion, skew (measure)      315 ps, 44 ps
Receive spread (measure)            13.9 ps
Transmit window (measure)           32.9 ps
SLVT share                          10.0%
Power (workload)                    46.4 mW
Static IR drop VDD / VSS            2.08% / 6.93%
DRC / LVS                           0 markers / pass
==================================  ===================

The drop analysis rests on the macro's typical view with its internal power
removed and 1.5 mW a macro, so its figures are estimates.

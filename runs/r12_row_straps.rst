.. ----------------------------------------------------------------------------
.. r12_row_straps.rst : M8 row straps judged on the r11 layout
.. ----------------------------------------------------------------------------

r12 M8 row straps, drop on VSS closed
=====================================

Run r11 left the static drop on VSS at 3.94% (27.6 mV) against 2%. The worst
point lay under the westmost register file, below a VSS M9 strap that passes
no VSS bump. Only the M9 straps under a bump pad are fed, and every other
strap reached a bump only sideways, through the M1 and M2 rails and the two
M8 pairs over the macro band. Binned by 12 x 10 um, the r11 drop on VSS was
over 20 mV along the whole west strip (x below 36 um) and over 15 mV along
the east one, in the cell rows as much as in the macro band, and about 5 mV
next to the bump columns. VDD passed, because its bump row lies over the
macros. The cause was the missing sideways path over the cell rows, not the
width of M9.

Change
------

M8 straps 0.36 um wide were drawn over the cell rows, each centred on a rail
of its own net, the nets alternating. They rest on the existing rail stacks,
whose V8 cuts join them to every M9 strap of their net, so they add no stack
through M3 to M7 and need no new cut. The other net's stack pads stand
0.27 um from the strap's centre, which leaves 0.07 um of the 0.04 um M8
spacing. The straps were drawn by a script on the routed database of run r11
(10_eco_shift), and each grid was judged with
``signoff run --only power,ir`` on its own output folder. The pitch is
derived in the specification, section 9.4.

Result
------

=====================================  ==========  ==========  ==========
Grid                                   Straps      VDD drop    VSS drop
=====================================  ==========  ==========  ==========
r11, no row straps                     0           1.60%       3.94%
Row straps on every fifth rail         62          1.16%       2.09%
Row straps on every third rail         103         1.08%       1.82%
=====================================  ==========  ==========  ==========

The lines of the run with every third rail::

    PASS  power        7 of 7 items passed, 636 s
    FAIL  ir           2 of 3 items passed, 757 s
          fail pending/drop/VSS: nothing fails under the pending row
          panay_xc:ir:drop/VSS: remove the row

Both nets pass with straps on every third rail, 12.7 mV on VSS and 7.6 mV on
VDD, and the pending row was removed. Every fifth rail left VSS at 14.6 mV.
The straps went into the power stage (flow/power.tcl), and the closing run
r13 confirms routing, timing and DRC with them. The figures rest on the
macro's typical view and 1.5 mW a macro, so they are estimates.

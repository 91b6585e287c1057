.. ----------------------------------------------------------------------------
.. r45_rev04_layout.rst : revision 04 laid out again, drop at SS, every sink
.. ----------------------------------------------------------------------------

r45 Revision 04 on a fresh layout
=================================

Run r45 laid out the revision 04 synthesis with the release 2.0 flow
(macro clock lead 100 ps, M9 straps 2.6 um) in a build folder of its own, and
judged it against two readings of the requirements that the earlier runs
took more loosely: the static drop at SS, where every target holds, and the
core tree's skew over every one of its sinks. It is a development run.

Drop at SS
----------

``signoff run --only power,ir`` with the power corner at SS (the locked
limits file now names it) gave:

.. code-block:: text

   PASS  power        7 of 7 items passed, 1155 s
   FAIL  ir           1 of 2 items passed, 1304 s
           fail drop/VSS: 2.2068 % (at most 2), 13.9 mV at g_copy[0].u_block_buffer.g_macro[0].u_sram.u_macro (10.066, 17.664)
   figures: power_mw=44.229

VDD read 8.4 mV (1.34%). Binned over 10 um squares, the VSS drop is 7.5 to
13.9 mV along the whole macro row and under 7.2 mV over the logic, except
the row just above the macros (up to 10.6 mV). The row's current reaches the
VSS bumps at y = 50 um through the M9 straps, and that of the four macros
west of the first VSS bump column (x below 45 um) and of the three east of
the last runs east or west along the macro band first. At SS each macro draws
2.4 mA (1.5 mW at 0.63 V), 11% more than at the typical corner, against a
limit 10% lower (12.6 mV).

Every sink of the core tree
---------------------------

The project's tree measurement left out the macros and the divider. Counting
them (measure/clock_trees.tcl, on this layout at SS):

==========================  =======  ================  =========
Core sinks                  Count    Arrival, ps       Spread
==========================  =======  ================  =========
Divider registers           3        92.0 to 92.1      0.1
Macro clock pins            40       197.4 to 352.0    154.6
Registers                   9,480    259.5 to 326.3    66.8
All                         9,523    92.0 to 352.0     260.1
==========================  =======  ================  =========

Two macros of copy 3, at the east end, found no early net within reach and
landed 56 ps after the mean, which took the insertion to 352 ps, over the
350 ps limit.

What followed
-------------

The grid trials of run r47 and the macro clock lead of run r46.

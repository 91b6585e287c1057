.. ----------------------------------------------------------------------------
.. r47_grid_trials.rst : supply grid trials for the drop at SS
.. ----------------------------------------------------------------------------

r47 Grid trials
===============

Run r47 tried supply grids against the drop at SS of run r45 (VSS 13.9 mV,
2.21%). Each trial built the grid stage on the r45 floorplan, put its
special nets into the r45 final DEF, and ran OpenROAD's static analysis with
the per-instance power and the bump feed points of the r45 sign-off run, at
0.63 V. These figures are therefore the project's estimates; the sign-off
command's own analysis of the chosen grid is run r48's. The base trial gave
13.90 mV and 8.43 mV, as the sign-off run did.

The grid stage reported, for every macro, 54 M4-to-M9 stacks obstructed by
M8 straps of the other net and 78 overlapping others: the two M8 pairs over
the macro band cut their share of each macro off from M9 while they carry
current east and west.

=======================================================  ========  ========
Grid                                                     VSS, mV   VDD, mV
=======================================================  ========  ========
Release 2.0 grid (M9 2.6 um, M8 2 x 1.6 um pairs)        13.90     8.43
M9 straps 3.0 um                                         13.06     8.10
Three M8 pairs at 10.8 um                                15.92     10.32
M8 pairs 2.0 um wide                                     14.38     8.75
M8 VSS 2.0 um, VDD 1.2 um                                15.43     9.21
M8 straps also joined to the macros' M4                  12.85     6.80
  and M9 3.0 um                                          12.12     6.66
  and M9 3.2 um                                          11.87     6.41
  and M9 3.0 um, macro stacks four cuts wide             11.38     6.73
  and M9 3.0 um, macro stacks eight cuts wide            11.10     6.84
=======================================================  ========  ========

Wider or more M8 straps lose more stacks than they add, until the straps
themselves reach the M4 stripes below them. The flow takes M9 straps of
3.0 um (0.6 um between the nets), macro stacks four cuts wide and the M8
connection to M4 (11.4 mV, 1.81%), since eight cuts add little and close
more of M5 to M7 over the macros. On the run r48 layout the same estimate
gave 11.17 mV and 6.17 mV.

# ----------------------------------------------------------------------------
# power.tcl : supply nets, straps and via pitches
# ----------------------------------------------------------------------------

set power_net          VDD
set ground_net         VSS
set rail_width         0.018
set rail_pitch         0.54

# M8 horizontal straps, two pairs across the macro band. More or wider
# pairs cut more of the macros' stacks to M9 than they add (run r10).
set m8_width           1.6
set m8_pitch           16.2
set m8_offset          2.7
set m8_pairs           2

# M8 row straps, on every third rail of their own net. 0.36 um leaves
# 0.07 um to the other net's stack pads, which stand 0.27 um from the rail.
set row_strap_width    0.36
set row_strap_every    3

# M9 vertical straps; a pair every 7.2 um crosses every macro with both nets.
# They carry the macro row's current north to the bumps, so they are as wide
# as the pitch allows with 0.6 um between the nets.
set m9_width           3.0
set m9_pitch           7.2
set m9_offset          1.0

# Cut pitches that keep the stacked vias legal
set cut_pitch_stack    {0.114 0.114}
set cut_pitch_top      0.114
set stack_columns      2

# Macro stacks four cuts wide, and the M8 straps over the macro band also
# reach the macros' M4 stripes, which the straps would otherwise cut off
# from M9 (run r47: the worst VSS drop at SS from 13.9 to 11.4 mV)
set macro_stack_columns 4

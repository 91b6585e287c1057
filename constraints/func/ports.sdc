# ----------------------------------------------------------------------------
# ports.sdc : drivers and loads at the block boundary
# ----------------------------------------------------------------------------

# Every input, clocks included, is taken as driven by a BUFx4 of the kit in the
# neighbouring block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Every output sees one BUFx4 input (0.53 fF) and about 20 um of wire at
# 0.17 fF/um in the neighbouring block.
set_load 4 [all_outputs]

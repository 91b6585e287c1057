# ----------------------------------------------------------------------------
# views_abstract.tcl : LEF abstract of the block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_setup.tcl]

# Every layer that the block uses is blocked over the whole die, so the top
# reaches the block only through its pins.
write_abstract_lef -bloat_occupied_layers $view_file

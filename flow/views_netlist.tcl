# ----------------------------------------------------------------------------
# views_netlist.tcl : netlist of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_setup.tcl]

write_verilog $view_file

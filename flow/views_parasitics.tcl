# ----------------------------------------------------------------------------
# views_parasitics.tcl : extracted parasitics of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_setup.tcl]

define_process_corner -ext_model_index $::env(RC_MODEL) $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_file

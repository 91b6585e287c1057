# ----------------------------------------------------------------------------
# scan.sdc : functional-mode bounds on the scan ports
# ----------------------------------------------------------------------------

# The chains carry nothing while scan_en is low, so their ports have no clock
# here. They are bounded to one core period rather than cut, so that no path
# from them is left untimed.
set_max_delay 853.333 -ignore_clock_latency -from [get_ports scan_in*]

# Scan inputs have no hold relation to any functional clock.
set_false_path -hold -from [get_ports scan_in*]

# Scan outputs are bounded like the scan inputs.
set_max_delay 853.333 -ignore_clock_latency -to [get_ports scan_out*]

# Scan outputs have no hold relation to any functional clock.
set_false_path -hold -to [get_ports scan_out*]

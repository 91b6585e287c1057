# ----------------------------------------------------------------------------
# ring.sdc : register ring ports
# ----------------------------------------------------------------------------

# The ring's budgets count from the mean clock arrival at the ring registers.
source /opt/signoff/sdc.tcl
set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 2200 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro row, islands, pins and taps
# ----------------------------------------------------------------------------

# Outline, fixed at RTL freeze: 52% starting utilization of the frozen
# netlist (51.8% once snapped to rows and sites), about 2:1
set core_size             {236.628 118.800}
set core_utilization      0.52
set core_aspect           2.0
set core_margin           1.08
set site_width            0.054
set row_height            0.27

# Macro row
set macro_channel_min     3.0
set macro_channel_max     6.0
set macro_back_gap        0.54
set macro_center_gap_min  8.0
set macro_row_top         36.0
set macro_name_regexp     {^.*?(\d+)\D+?(\d+)\D*$}

# Pin edges sit at one phase of the M4 and M5 track grids (144 nm repeat),
# that of macros whose pins routed clean. At some other phases the router's
# vias onto the pins overlap the macro's own supply shapes.
set macro_pin_period      0.144
set macro_pin_phase       {R0 0.126 MY 0.106}

# Port islands
# Island members by instance name, without escapes; %d is the port
set island_patterns       {g_rx\\[%d\\].u_rx_* g_tx\\[%d\\].u_tx_port.*}
set island_density        0.60
set island_gap            4.0
set island_height_min     16.2

# Pins
set north_layers          {M5 M7}
set side_layers           {M4 M6}
set ring_pin_y_fraction   0.55
set side_pin_pitch        0.432
set south_pin_pitch       0.144

# Taps
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25
set tap_rule_distance     30
set placed_utilization_max   0.70

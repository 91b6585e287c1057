# ----------------------------------------------------------------------------
# clock.tcl : clock tree and repair after it
# ----------------------------------------------------------------------------

# Tree cells, LVT, so that insertion stays under 350 ps without SLVT
set cts_buffers           {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer       BUFx12f_ASAP7_75t_SL
set cts_wire_layer        M5
set cts_max_skew          40

# Root muxes and the divider, by instance name
set core_mux_pin          u_core_clock_mux.u_mux/Y
set divider_pattern       u_clock_divider.*
set tx_mux_instance       u_tx_clock_mux.u_mux
set tx_mux_master         AO22x2_ASAP7_75t_L
set divider_flop_master   SDFHx4_ASAP7_75t_L
set divider_inverter      INVx4_ASAP7_75t_L

# Transmit sinks land this far after the mean core sink (window 0 to 40 ps)
set tx_offset_min         10
set tx_offset_target      20
set delay_cell            BUFx2_ASAP7_75t_L
set delay_cells_max       16

# Each macro's clock buffer hangs on the core tree net within reach whose
# arrival lies nearest this lead ahead of the mean core sink. The reach grows
# by half until a net is found; long wires would slow the trunk.
set macro_clock_lead      100
set macro_tap_reach       60
set macro_clock_buffer    BUFx16f_ASAP7_75t_L
set macro_buffer_delay    40
set macro_buffer_offset   1.5

# Hold is repaired at SS with room for the fast corner
set hold_margin           30
set setup_margin          10

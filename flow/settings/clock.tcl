# ----------------------------------------------------------------------------
# clock.tcl : clock tree and repair after it
# ----------------------------------------------------------------------------

set cts_buffers           {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer       BUFx12f_ASAP7_75t_R
set cts_wire_layer        M5
set cts_max_skew          30
set hold_margin           10
set setup_margin          0
set fast_corner           FF

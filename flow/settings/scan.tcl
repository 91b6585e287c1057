# ----------------------------------------------------------------------------
# scan.tcl : scan swap and chain stitching
# ----------------------------------------------------------------------------

set scan_chain_count      16
set scan_swap_map         {DFFHQN SDFH DFFLQN SDFL}
set scan_masters          {SDFH* SDFL*}
set lockup_master         DLLx1_ASAP7_75t_R
set sync_first_stage      {*stage1*}
set scan_trunk_flops      u_clock_divider.*
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_band_height      5.4

# ----------------------------------------------------------------------------
# clock.tcl : clock tree and repair after it
# ----------------------------------------------------------------------------

# Tree cells in SLVT, so that the core insertion stays under 350 ps; the
# leaves then move to LVT (run r29: core insertion 336 ps, tree leakage and
# internal power down by most of the SLVT share)
set cts_buffers           {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_leaf_flavor       L
set cts_leaf_kept_clocks  {tx_clk}
set cts_root_buffer       BUFx12f_ASAP7_75t_SL
set cts_wire_layer        M5
set cts_max_skew          40

# Slew aimed at the register clock pins. The SDC's 80 ps is a limit; aimed
# at, it cost about 100 ps of core insertion. 40 ps in place of the earlier
# 33 ps lets each leaf drive more registers: 0.39 mW less clock power at TT,
# sinks' worst slew 56 ps at SS (run r33).
set cts_max_slew          40

# Root muxes and the divider, by instance name
set core_mux_pin          u_core_clock_mux.u_mux/Y
set divider_pattern       u_clock_divider.*
set tx_mux_instance       u_tx_clock_mux.u_mux
set tx_mux_master         AO22x2_ASAP7_75t_SL
set divider_flop_master   SDFHx4_ASAP7_75t_SL
set divider_inverter      INVx4_ASAP7_75t_SL

# The mean transmit sink lands this far after the mean core sink on placement
# estimates. The plan's window is 0 to 40 ps for every tx sink; the tx tree
# spreads about 12 ps either side of its mean, and extraction moved the mean
# 3 to 6 ps earlier than the estimate (run r33). Delay cells ahead of the
# divider raise an offset under the minimum, and ahead of the core tree lower
# one over the maximum; of the delay cells, the one nearest the target stays.
set tx_offset_min         18
set tx_offset_target      22
set tx_offset_max         32
set delay_cells           {BUFx2_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL}
set delay_cell            BUFx2_ASAP7_75t_L
set delay_cells_max       16

# Each port's holding registers are brought within this much of its launch
# flops by delay cells ahead of their clock gate.
set holding_gate          {g_tx?%d?.u_tx_port.u_hold_gate.u_icg}
set holding_registers     {g_tx?%d?.u_tx_port.holding_data*}
set launch_registers      {g_tx?%d?.u_tx_port.tx_data*}
set holding_gap_tolerance 9

# Gate patterns whose registers launch into capture registers over one gate,
# and how far after the capture registers they are to land
set gated_launch_groups   {
  {u_map_tables.u_derive.g_list_port?*?.g_list_entry?*?.u_gate.u_icg} {u_map_tables.u_derive.slot_list*}
}
set gated_launch_lead     14
set gated_launch_lead_min 6

# Each macro's clock buffer hangs on the core tree net within reach whose
# arrival lies nearest this lead ahead of the mean core sink. The reach grows
# by half until a net is found; long wires would slow the trunk. A net
# takes a few macro buffers at most. The core tree's skew counts the macro
# clock pins, so the lead keeps them within the registers' spread; at 100 ps
# they spread from 98 ps before the mean to 56 ps after it (run r45).
set macro_clock_lead      30
set macro_tap_reach       60

# Seven macro buffers on one upper-level net took its slew to 96 ps. A
# BUFx12f drives a macro's two 25 fF clock pins with less internal power than
# the BUFx16f before it; a BUFx8 took them to 94.5 ps at SS (run r33).
set macro_taps_per_net    2
set macro_clock_buffer    BUFx12f_ASAP7_75t_L
set macro_buffer_delay    40
set macro_buffer_offset   1.5

# Ahead of routing, hold is repaired at SS only where SS itself misses,
# since every such miss is worse at FF. The fast corner's margin is applied
# once the wires are extracted (settings/route.tcl).
set hold_margin           0
set transmit_window       80
set setup_margin          10

# Clock-path slew, limited to 80 ps in the SDC. Placement estimates read about
# 20 ps under extraction on the long nets, hence the lower target.
set clock_slew_target     60
set clock_gate_sizes      {ICGx1 ICGx2 ICGx3 ICGx4}
set forward_driver_instance {g_tx\[PORT\].u_tx_port.u_clock_forward.u_driver}
set forward_driver        BUFx2_ASAP7_75t_R
set forward_delay         HB3xp67_ASAP7_75t_R
set scan_clock_leaf       BUFx8_ASAP7_75t_SL
set scan_clock_hub        BUFx12f_ASAP7_75t_SL
set scan_clock_mux_pin    B1
# In shift the receive and ring trees are shorter than the core tree, so
# delay cells on their scan clock inputs bring their sinks to the core mean
set shift_delay_muxes     {g_rx_clock?0?.u_rx_clock_mux.u_mux g_rx_clock?1?.u_rx_clock_mux.u_mux
                           g_rx_clock?2?.u_rx_clock_mux.u_mux u_ring_clock_mux.u_mux}
set shift_delay_cells_max 12
set scan_clock_groups {
  {g_rx_clock?0?.u_rx_clock_mux.u_mux g_rx_clock?1?.u_rx_clock_mux.u_mux}
  {u_core_clock_mux.u_mux u_tx_clock_mux.u_mux}
  {g_rx_clock?2?.u_rx_clock_mux.u_mux u_ring_clock_mux.u_mux}
}

# ----------------------------------------------------------------------------
# design.tcl : libraries, layers and derates for every stage
# ----------------------------------------------------------------------------

set platform_dir        $::env(PLATFORM_DIR)
set vt_flavors          {L R SL}
set lib_corner          SS
set macro_master        fakeregfile_128x64
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG*}

set signal_layers       {M2 M7}
set clock_layers        {M2 M7}
set supply_layers       {M8 M9}

set timing_derate_early 0.95
set timing_derate_late  1.05

# Hold delay cells, barred elsewhere by the *xp* pattern. A deficit larger
# than the small cell's delay at FF gets one large cell rather than a chain.
set hold_small_cell       HB1xp67_ASAP7_75t_R
set hold_large_cell       HB4xp67_ASAP7_75t_R
set hold_small_delay      11

name,figure,value
panay_xc,bench_cycles,10521
panay_xc,bench_egress_blocks_per_cycle,4
panay_xc,bench_ingress_blocks_per_cycle,4
panay_xc,bench_workload_end_ns,8893
panay_xc,bench_workload_start_ns,7613.5
panay_xc,cell_area_um2,9514.53
panay_xc,core_area_um2,19550.2
panay_xc,die_area_um2,28883.8
panay_xc,excepted_endpoints,3474
panay_xc,exceptions,20
panay_xc,hold_slack_ns,0.013587
panay_xc,max_delays_ns,11.6533
panay_xc,multicycles,-1
panay_xc,period_ns,0.853333
panay_xc,power_mw,44.577
panay_xc,setup_slack_ns,0.013997
panay_xc,synth_cells,48307
panay_xc,timed_endpoints,61624
panay_xc,wire_length_um,702213
panay_xc_eco2,bench_cycles,10474
panay_xc_eco2,bench_egress_blocks_per_cycle,4
panay_xc_eco2,bench_ingress_blocks_per_cycle,4
panay_xc_eco2,bench_workload_end_ns,8854.6
panay_xc_eco2,bench_workload_start_ns,7575.1
panay_xc_eco2,cell_area_um2,9691.3
panay_xc_eco2,core_area_um2,19550.2
panay_xc_eco2,die_area_um2,28883.8
panay_xc_eco2,excepted_endpoints,3472
panay_xc_eco2,exceptions,20
panay_xc_eco2,hold_slack_ns,0.013476
panay_xc_eco2,max_delays_ns,11.6533
panay_xc_eco2,multicycles,-1
panay_xc_eco2,period_ns,0.853333
panay_xc_eco2,power_mw,46.3294
panay_xc_eco2,setup_slack_ns,0.017016
panay_xc_eco2,synth_cells,49885
panay_xc_eco2,timed_endpoints,63118
panay_xc_eco2,wire_length_um,704975
panay_xc_eco3,bench_cycles,10521
panay_xc_eco3,bench_egress_blocks_per_cycle,4
panay_xc_eco3,bench_ingress_blocks_per_cycle,4
panay_xc_eco3,bench_workload_end_ns,8893
panay_xc_eco3,bench_workload_start_ns,7613.5
panay_xc_eco3,cell_area_um2,9697.42
panay_xc_eco3,core_area_um2,19550.2
panay_xc_eco3,die_area_um2,28883.8
panay_xc_eco3,excepted_endpoints,3474
panay_xc_eco3,exceptions,20
panay_xc_eco3,hold_slack_ns,0.013452
panay_xc_eco3,max_delays_ns,11.6533
panay_xc_eco3,multicycles,-1
panay_xc_eco3,period_ns,0.853333
panay_xc_eco3,power_mw,46.2997
panay_xc_eco3,setup_slack_ns,0.017016
panay_xc_eco3,synth_cells,49408
panay_xc_eco3,timed_endpoints,63160
panay_xc_eco3,wire_length_um,705722

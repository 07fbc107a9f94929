name,figure,value
thebe_tce,bench_bist_cycles,647
thebe_tce,bench_cycles_per_block,256
thebe_tce,bench_lanes,4
thebe_tce,cell_area_um2,7155.82
thebe_tce,core_area_um2,18662.4
thebe_tce,die_area_um2,19894.1
thebe_tce,excepted_endpoints,506
thebe_tce,exceptions,26
thebe_tce,hold_slack_ns,0.007093
thebe_tce,lane_cycles_per_block,1024
thebe_tce,max_delays_ns,5
thebe_tce,period_ns,1
thebe_tce,power_mw,49.0004
thebe_tce,setup_slack_ns,0.009711
thebe_tce,synth_cells,50807
thebe_tce,timed_endpoints,48671
thebe_tce,wire_length_um,287218
thebe_tce_eco1,bench_bist_cycles,647
thebe_tce_eco1,bench_cycles_per_block,256
thebe_tce_eco1,bench_lanes,4
thebe_tce_eco1,cell_area_um2,7159.28
thebe_tce_eco1,core_area_um2,18662.4
thebe_tce_eco1,die_area_um2,19894.1
thebe_tce_eco1,excepted_endpoints,516
thebe_tce_eco1,exceptions,26
thebe_tce_eco1,hold_slack_ns,0.007104
thebe_tce_eco1,lane_cycles_per_block,1024
thebe_tce_eco1,max_delays_ns,5
thebe_tce_eco1,period_ns,1
thebe_tce_eco1,power_mw,49.0024
thebe_tce_eco1,setup_slack_ns,0.009707
thebe_tce_eco1,synth_cells,50679
thebe_tce_eco1,timed_endpoints,48679
thebe_tce_eco1,wire_length_um,287668
thebe_tce_l8,bench_bist_cycles,647
thebe_tce_l8,bench_cycles_per_block,128
thebe_tce_l8,bench_lanes,8
thebe_tce_l8,cell_area_um2,9852.83
thebe_tce_l8,core_area_um2,23514.6
thebe_tce_l8,die_area_um2,24895.6
thebe_tce_l8,excepted_endpoints,512
thebe_tce_l8,exceptions,27
thebe_tce_l8,hold_slack_ns,0.007479
thebe_tce_l8,lane_cycles_per_block,1024
thebe_tce_l8,max_delays_ns,5
thebe_tce_l8,period_ns,1
thebe_tce_l8,power_mw,58.8505
thebe_tce_l8,setup_slack_ns,0.005072
thebe_tce_l8,synth_cells,70767
thebe_tce_l8,timed_endpoints,60892
thebe_tce_l8,wire_length_um,447993

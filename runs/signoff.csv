name,figure,value
thebe_tce,bench_bist_cycles,647
thebe_tce,bench_cycles_per_block,256
thebe_tce,bench_lanes,4
thebe_tce,cell_area_um2,7155.82
thebe_tce,core_area_um2,18662.4
thebe_tce,die_area_um2,19894.1
thebe_tce,excepted_endpoints,506
thebe_tce,exceptions,27
thebe_tce,hold_slack_ns,0.007093
thebe_tce,lane_cycles_per_block,1024
thebe_tce,max_delays_ns,5
thebe_tce,period_ns,1
thebe_tce,power_mw,49.0004
thebe_tce,setup_slack_ns,0.009711
thebe_tce,synth_cells,50807
thebe_tce,timed_endpoints,48670
thebe_tce,wire_length_um,287218

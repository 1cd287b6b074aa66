name,figure,value
rdo_lane,bench_bins_per_cycle,4
rdo_lane,bench_cycles,27936
rdo_lane,bench_fork_command_cycles,132
rdo_lane,bench_lookup_start_cycles,20
rdo_lane,bench_lookup_start_four_cycles,23
rdo_lane,bench_null_command_cycles,1
rdo_lane,bench_raw_bins_per_cycle,2.754
rdo_lane,cell_area_um2,3993.4
rdo_lane,core_area_um2,8748
rdo_lane,die_area_um2,9306.71
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.005094
rdo_lane,period_ns,0.943
rdo_lane,power_mw,49.459
rdo_lane,setup_slack_ns,0.018126
rdo_lane,synth_cells,23526
rdo_lane,timed_endpoints,20960
rdo_lane,wire_length_um,187000

name,figure,value
daisy_rdo,bench_bins_per_cycle,4
daisy_rdo,bench_cycles,27936
daisy_rdo,bench_fork_command_cycles,132
daisy_rdo,bench_lookup_start_cycles,20
daisy_rdo,bench_lookup_start_four_cycles,23
daisy_rdo,bench_null_command_cycles,1
daisy_rdo,bench_raw_bins_per_cycle,2.754
daisy_rdo,cell_area_um2,2749.28
daisy_rdo,core_area_um2,63526.8
daisy_rdo,die_area_um2,64651.2
daisy_rdo,excepted_endpoints,8
daisy_rdo,exceptions,3
daisy_rdo,hold_slack_ns,-0.00099
daisy_rdo,period_ns,0.943
daisy_rdo,power_mw,220.427
daisy_rdo,setup_slack_ns,0.008273
daisy_rdo,synth_cells,13671
daisy_rdo,timed_endpoints,18070
daisy_rdo,wire_length_um,237251
rdo_lane,bench_bins_per_cycle,4
rdo_lane,bench_cycles,27936
rdo_lane,bench_fork_command_cycles,132
rdo_lane,bench_lookup_start_cycles,20
rdo_lane,bench_lookup_start_four_cycles,23
rdo_lane,bench_null_command_cycles,1
rdo_lane,bench_raw_bins_per_cycle,2.754
rdo_lane,cell_area_um2,3759.09
rdo_lane,core_area_um2,8748
rdo_lane,die_area_um2,9306.71
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.009578
rdo_lane,period_ns,0.943
rdo_lane,power_mw,47.1171
rdo_lane,setup_slack_ns,0.003779
rdo_lane,synth_cells,23526
rdo_lane,timed_endpoints,20960
rdo_lane,wire_length_um,177946

# Placement repair, legalization and timing report

source [file join [file dirname [info script]] common.tcl]
load_stage global_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# Where the settings give a length, long nets get repeaters here, ahead of the tree, rather than from the last
# repair after routing.
buffer_ports -inputs -outputs
if {[info exists scan_enable_tree_cell]} {
  source $flow_dir/fanout_tree.tcl
  build_scan_enable_tree $scan_enable_tree_cell $scan_enable_tree_loads
}
if {[info exists repeater_distance]} {
  repair_design -max_wire_length $repeater_distance
} else {
  repair_design
}

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supply pins of the cells that placement added
global_connect

save_stage place

# Report slow-corner timing with the functional SDC, scan_en held again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $report_dir/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $report
puts [format "setup WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts "wrote $report"

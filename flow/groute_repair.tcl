# Repair at global route parasitics

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage cts {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/groute_repair_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "after global route: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair slew and capacitance, then setup and hold
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
puts [format "after repair: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalize and connect the new cells
# A full legalization here moved cells 16,800 um in all for 11 new buffers and overflowed the next route,
# so only the new and resized cells and their neighbours move. With the tree stage's padding of one site
# kept, 11 cells in the densest rows found no site (DPL-0036), so the new cells may use one-site gaps.
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
check_placement -verbose
global_connect

save_stage groute_repair

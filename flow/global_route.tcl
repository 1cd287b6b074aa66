# Global route

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
# FLOW_INPUT=cts routes the tree stage directly, without the repair at global route parasitics.
set input [expr {[info exists ::env(FLOW_INPUT)] ? $::env(FLOW_INPUT) : "groute_repair"}]
load_stage $input {SS FF} func 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5

# Route the repaired placement from scratch
# The incremental router ran for over 20 minutes on the lane after repair without an end, and a new route
# adds to the usage of the routes stored in the database, so those are cleared first.
grt::clear_route_guides
pin_access
# The lane's rows above the SRAM row carry the east-west buses on M2 and M4 and end with about 130 edges one to
# three tracks over (run 13), so detailed routing is left to clear them.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
read_stage_sdc {estimate_parasitics -global_routing}
set_propagated_clock [all_clocks]
puts [format "after global route: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Check antennas
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $report_dir/groute_antennas.rpt]
puts "antenna violations after global route: $antennas"

save_stage groute

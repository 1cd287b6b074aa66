# Timing repair after the clock tree

# Repair runs in a session of its own, on the saved tree, since repair_design crashed in the tree's session once the
# leaves were made smaller (a timer pin without its instance, run 21).
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage cts_tree {SS FF} func 1
# Stitch the chains again by clock leaf, now that the leaves exist
if {[info exists scan_restitch_by_leaf] && $scan_restitch_by_leaf} {
  source $flow_dir/scan_restitch.tcl
  restitch_by_leaf [ord::get_db_block] $scan_chains
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer M5
# Estimate every net on the clock's wire first, since no net is known as a clock before the SDC is read
set_wire_rc -signal -layer M5
estimate_parasitics -placement
read_stage_sdc {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
puts [format "before repair: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
puts [format "after repair: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalize and connect the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage cts

# Repair at global route parasitics

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage cts {SS FF} func 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5

# Keep the abstract's pin cutouts clear, where the settings ask for it
if {[info exists pin_cutout_keepout] && $pin_cutout_keepout} {
  keep_pin_cutouts_clear
}

# Route
pin_access
# The route here only gives the repair its parasitics, so it may end with some overflow. With 50 iterations the
# lane's router stayed in iteration 23 for over ten minutes (run 13).
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $report_dir/groute_repair_congestion.rpt -verbose
estimate_parasitics -global_routing
read_stage_sdc {estimate_parasitics -global_routing}
set_propagated_clock [all_clocks]
puts [format "after global route: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair slew and capacitance, then setup and hold
# Extraction read scan enable slews up to 60 ps above the global-route estimate (run 12), so the repair
# aims 20% under the limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
puts [format "after repair: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalize and connect the new cells
# A full legalization here moved cells 16,800 um in all for 11 new buffers and overflowed the next route,
# so only the new and resized cells and their neighbours move. With the tree stage's padding of one site
# kept, 11 cells in the densest rows found no site (DPL-0036), so the new cells may use one-site gaps.
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental

# Give every cell its row's orientation
# The incremental legalizer leaves a new cell as repair created it (R0), so in a flipped row its supply pins lay
# on the opposite rails: 14 hold buffers of the lane shorted VDD to VSS in the routed layout.
fix_row_orientation
check_placement -verbose
global_connect

save_stage groute_repair

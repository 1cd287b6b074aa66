# Abstract and timing views

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]

# Read the functional SDC without a driver on clk, one corner a session
# With several corners loaded, every corner's view takes the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built [expr {$stage ne "place"}]
load_stage $stage $corner
set_case_analysis 0 [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer M5
if {$stage eq "final"} {
  read_spef $build_dir/spef/${level}_[string tolower $corner].spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
report_clock_latency -digits 1

# Write the views
set view_dir $build_dir/views
file mkdir $view_dir
set view_name ${level}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $level $view_dir/$view_name.lib
puts "wrote $view_dir/$view_name.lib from $stage.odb"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "wrote $view_dir/$level.lef from $stage.odb"
}

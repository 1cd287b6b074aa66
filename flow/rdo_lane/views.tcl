# rdo_lane abstract and timing view

source [file join [file dirname [info script]] .. common.tcl]

# Read the functional SDC without a driver on clk, one corner a session
# With several corners loaded, every corner's view takes the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set ::env(TIMING_VIEW) 1
load_stage place $corner
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Write the views
set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name rdo_lane_[string tolower $corner] -cell_name rdo_lane $view_dir/rdo_lane_[string tolower $corner].lib
puts "wrote $view_dir/rdo_lane_[string tolower $corner].lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rdo_lane.lef
  puts "wrote $view_dir/rdo_lane.lef"
}

# Detailed route

source [file join [file dirname [info script]] common.tcl]
load_stage groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
if {![grt::have_routes]} {
  error "groute.odb holds no global routes"
}

# Route with the guides from global routing
# The router gives up after droute_end_iter iterations where the settings give it, or after droute_first_end_iter
# where the next stage routes every net again.
set end_iter [expr {[info exists droute_first_end_iter] ? $droute_first_end_iter :
  [info exists droute_end_iter] ? $droute_end_iter : ""}]
set iterations [expr {$end_iter ne "" ? [list -droute_end_iter $end_iter] : {}}]
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$iterations

# Check antennas and repair them with jumpers
# The kit has no diode cell, so a violation, if any, can only be cut by a layer change.
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antennas} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1 {*}$iterations
  set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
}
puts "antenna violations after detailed route: $antennas"

save_stage route

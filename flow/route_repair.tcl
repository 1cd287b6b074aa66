# Router markers left by the hold change's routing at the top
#
# The hold change routes every signal net of the top again from its guides, in droute_end_iter iterations. In
# run 35 it reached 0 markers at the 21st of 24; in run 37 it held 5 from the 11th to the end (two M6 wires at the
# east edge of u_lane1 and u_lane2, one M3 wire against a VSS rail), which sign-off's routing check would read.
# A second router run with every wire kept held the same 5 markers through its first 15 iterations (trial on run 37's
# top). So this stage reads the change's marker report and, where it lists any, removes the wires of every signal
# net that a marker names and routes those nets again on their guides, every other wire kept. It saves
# route_hold.odb again only when the markers go down. On run 37's top (run 38) that took 5 markers to 1 in 24
# iterations, 47 minutes on 6 threads beside other runs: the two M6 wire ends at the lanes' east edges were
# routed clean, and the M3 wire of _10043_ against a VSS rail at 227.27, 95.58 um stayed.

source [file join [file dirname [info script]] common.tcl]
set report $report_dir/hold_eco_drc.rpt
if {![file exists $report]} {
  error "route_repair: $report is missing, run the hold change first"
}
proc count_markers {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
set before [count_markers $report]
puts "route_repair: $before markers after the hold change"
if {$before == 0} {
  exit
}
load_stage route_hold
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set stream [open $report]
set names {}
foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $stream]] {
  if {$name ni $names} {
    lappend names $name
  }
}
close $stream
set stripped 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
    puts "route_repair: removed the wire of $name"
  }
}
if {$stripped == 0} {
  puts "route_repair: no signal net with a wire is named by the markers in $report; route_hold.odb is kept"
  exit
}
set iterations [expr {[info exists droute_end_iter] ? [list -droute_end_iter $droute_end_iter] : {}}]
set repaired $report_dir/route_repair_drc.rpt
detailed_route -output_drc $repaired -output_maze $build_dir/logs/route_repair_maze.log -verbose 1 {*}$iterations
set after [count_markers $repaired]
set antennas [check_antennas -report_file $report_dir/route_repair_antennas.rpt]
puts "route_repair: $after markers after the repair (from $before), antenna violations: $antennas"
if {$after < $before && $antennas == 0} {
  save_stage route_hold
  file copy -force $repaired $report
} else {
  puts "route_repair: route_hold.odb is kept as the hold change left it"
}

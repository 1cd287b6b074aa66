# Lane obstruction check of the routed top
#
# Fails when a wire or via shape of a top net overlaps an obstruction of a placed lane on the same layer
# (flow/lane_obstructions.tcl): such a shape shorts the lane's own wiring, which the lane's abstract hides from the
# top. The router reports it as a marker only where it gives up on it; this check reads the shapes themselves.

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $project_root/flow/daisy_rdo/settings.tcl
source $project_root/flow/lane_obstructions.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$project_root/build/flow/daisy_rdo/final.odb"}]

if {![file readable $database]} {
  puts "FAIL: cannot read $database"
  puts "lane_obstructions: check could not run"
  exit 1
}
puts "lane_obstructions: reading $database"
read_db $database
set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    incr lanes
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "lane_obstructions: $lanes placed $lane_master instances, $wired signal nets with a wire"
if {$wired == 0} {
  puts "FAIL: $database has no signal wires, so it is not a routed top"
  puts "lane_obstructions: check could not run"
  exit 1
}
if {[catch {lane_obstruction_intrusions} intrusions]} {
  puts "FAIL: $intrusions"
  puts "lane_obstructions: check could not run"
  exit 1
}
set count [report_lane_obstruction_intrusions lane_obstructions $intrusions]
if {$count > 0} {
  set nets {}
  foreach intrusion $intrusions {
    if {[lindex $intrusion 0] ni $nets} {
      lappend nets [lindex $intrusion 0]
    }
  }
  puts "FAIL: $count top wire shapes of [llength $nets] nets lie inside lane obstructions"
  exit 1
}
puts "lane_obstructions: PASS, no top wire shape inside a lane obstruction"

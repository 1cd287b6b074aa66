# Top with one wire of scan_en inside u_lane0's obstruction, on M6 or, where the lane's view has no M6 obstruction,
# the highest layer that has one

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $project_root/flow/daisy_rdo/settings.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set lane [$block findInst u_lane0]
if {$lane eq "NULL"} {
  error "lane_obstruction_wire: the top has no u_lane0"
}

# The largest obstruction of the lane on that layer, in the top's coordinates
lassign [$lane getLocation] ox oy
set best ""
foreach name {M6 M5 M4 M3 M2} {
  set best_area 0
  foreach box [[$lane getMaster] getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $name} {
      continue
    }
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$area > $best_area} {
      set best $box
      set best_area $area
    }
  }
  if {$best ne ""} {
    set layer [$tech findLayer $name]
    break
  }
}
if {$best eq ""} {
  error "lane_obstruction_wire: u_lane0 has no obstruction on M2 to M6"
}
# A 2 um horizontal segment at the middle of that obstruction
set x [expr {$ox + ([$best xMin] + [$best xMax]) / 2}]
set y [expr {$oy + ([$best yMin] + [$best yMax]) / 2}]
set net [$block findNet scan_en]
set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
} else {
  $encoder append $wire
}
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2 * $dbu}] $y
$encoder end
puts [format "added an %s wire of scan_en inside u_lane0's obstruction at %.3f %.3f um" [$layer getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
write_db $::env(CASE_OUTPUT)

# Top with one M7 wire on a reserved track

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $project_root/flow/daisy_rdo/settings.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]

# Pick the reserved track nearest the middle of the die
set die [$block getDieArea]
set pitch [expr {round($m7_pitch * $dbu)}]
set offset [expr {round($m7_offset * $dbu)}]
set track [expr {(([$die xMax] / 2 - $offset) / $pitch / 3) * 3 + $m7_reserved_phase}]
set x [expr {$offset + $track * $pitch}]
set y [expr {[$die yMax] / 2}]

# Route a 10 um vertical segment of a signal net along it
set net [$block findNet scan_en]
# On a routed database the net has its wire already, and the segment is appended to it.
set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
} else {
  $encoder append $wire
}
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * $dbu}]
$encoder end
puts [format "added an M7 wire of scan_en on track %d at x = %.3f um" $track [expr {$x / double($dbu)}]]
write_db $::env(CASE_OUTPUT)

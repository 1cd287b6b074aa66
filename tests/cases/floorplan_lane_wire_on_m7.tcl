# Lane with one signal wire on M7

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]

# Route a 10 um vertical M7 segment of scan_en in the middle of the die
set net [$block findNet scan_en]
if {$net eq "NULL"} {
  puts "FAIL: $::env(CASE_INPUT) has no net scan_en"
  exit 1
}
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
# On a routed lane the segment is appended to the net's wire, and a placed lane gets a new wire.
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
puts [format "added an M7 wire of scan_en at (%.3f, %.3f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
write_db $::env(CASE_OUTPUT)

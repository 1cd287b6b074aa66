# Lane with a pin outside every group and a pin without a shape

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_INPUT)
set block [[$db getChip] getBlock]

# Rename lane_idle to a name that no port group matches
[$block findBTerm lane_idle] rename lane_spare
puts "renamed lane pin lane_idle to lane_spare"

# Remove the shape of cmd_done
foreach pin [[$block findBTerm cmd_done] getBPins] {
  odb::dbBPin_destroy $pin
}
puts "removed the shape of lane pin cmd_done"

odb::write_db $db $::env(CASE_OUTPUT)
puts "wrote $::env(CASE_OUTPUT)"

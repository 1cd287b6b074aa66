# Lane with se_valid moved to the east edge

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name se_valid -layer M4 \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]] \
  -pin_size {0.128 0.024} -force_to_die_boundary
write_db $::env(CASE_OUTPUT)

# Lane with every second logic cell swapped to its SLVT twin

read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr index
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$index % 2 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CASE_OUTPUT)

# Net renames on the final database

source [file join [file dirname [info script]] common.tcl]
load_stage final
set block [ord::get_db_block]

# Rename every net that shares its name with a cell
# Trees built before the delay nets had names of their own gave a delay buffer and an unrelated net the same
# name, which a Verilog reader rejects.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $cells [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "renamed $renamed nets that shared a cell's name"

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

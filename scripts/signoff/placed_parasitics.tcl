# Netlist and estimated parasitics of a placed level

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(CHECK_LEVEL)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$project_root/build/flow/$level/place.odb"}]
set output $::env(CHECK_OUTPUT)
source $project_root/flow/$level/settings.tcl
file mkdir $output

# Read the slow corner's cells and the placed database
source $platform_dir/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*]] 0]
  }
}
foreach lib $macro_libs {
  read_liberty [string map {%corner% ss} $lib]
}
puts "placed_parasitics: reading $database"
read_db $database

# Estimate wire parasitics from placement with the platform's layer values
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $output/$level.spef
write_verilog $output/$level.v
puts "placed_parasitics: wrote $output/$level.v and $output/$level.spef"

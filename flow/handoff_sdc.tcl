# Hand-off constraints

source [file join [file dirname [info script]] common.tcl]
set mode $::env(FLOW_MODE)
set corner SS

# Read the slow corner's cells and macro views
source $platform_dir/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
  }
}
foreach lib $macro_libs {
  read_liberty [string map [list %corner% [string tolower $corner]] $lib]
}

# Read the final database and its parasitics
read_db $build_dir/final.odb
read_spef $build_dir/spef/${level}_[string tolower $corner].spef

# Read the mode's constraints as they stand, with the tree built
# load_stage frees scan_en and cuts paths from it for repair, so it is not used here. With the tree built, the
# port delays are set against the register nearest the mean clock arrival, which becomes a -reference_pin.
set ::clock_tree_built 1
read_sdc $project_root/constraints/$level.$mode.sdc
report_clock_properties

# Write them with every value resolved
set view_dir $build_dir/views
file mkdir $view_dir
write_sdc -no_timestamp -digits 2 $view_dir/$level.$mode.sdc
puts "wrote $view_dir/$level.$mode.sdc from final.odb"

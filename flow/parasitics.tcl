# Parasitic extraction

source [file join [file dirname [info script]] common.tcl]
load_stage final

# Extract with the platform's rules
# The kit has one set of extraction rules, so every corner's file carries the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_dir $build_dir/spef
file mkdir $spef_dir
foreach corner {ss tt ff} {
  write_spef $spef_dir/${level}_$corner.spef
  puts "wrote $spef_dir/${level}_$corner.spef"
}

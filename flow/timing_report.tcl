# Stage timing report

source [file join [file dirname [info script]] common.tcl]
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# Load one corner, with port budgets from the tree once it exists
# A generated clock's latency mixes the corners when several are loaded, so each corner has a session of its own.
set ::clock_tree_built [expr {$stage ni {place}}]
load_stage $stage $corner $mode
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer M5
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Annotate parasitics as far as the stage allows
set spef_dir $build_dir/spef
switch $stage {
  place - cts {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  groute {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  }
  default {
    read_spef $spef_dir/${level}_[string tolower $corner].spef
    set parasitics "extracted"
  }
}

# Write the paths and the summary
set name ${stage}_${mode}_[string tolower $corner]
set report $report_dir/${name}_timing.rpt
set summary $report_dir/${name}_summary.txt
set line [format "level %s stage %s mode %s corner %s parasitics %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $level $stage $mode $corner [string map {" " _} $parasitics] \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
set stream [open $summary w]
puts $stream $line
close $stream
puts $line
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
if {$::clock_tree_built} {
  report_clock_skew -setup -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "wrote $report and $summary"

# Stage timing report

source [file join [file dirname [info script]] common.tcl]
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# Load one corner, with port budgets from the tree once it exists
# A generated clock's latency mixes the corners when several are loaded, so each corner has a session of its own.
set ::clock_tree_built [expr {$stage ni {place}}]
load_stage $stage $corner $mode $::clock_tree_built
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer M5

# Annotate parasitics as far as the stage allows
set spef_dir $build_dir/spef
switch $stage {
  place - cts {
    set annotate {estimate_parasitics -placement}
    set parasitics "placement estimate"
  }
  groute {
    set annotate {estimate_parasitics -global_routing}
    set parasitics "global route estimate"
  }
  default {
    set annotate [list read_spef $spef_dir/${level}_[string tolower $corner].spef]
    set parasitics "extracted"
  }
}
if {!$::clock_tree_built} {
  eval $annotate
} elseif {$stage eq "cts"} {
  # Estimate every net on the clock's wire first, since no net is known as a clock before the SDC is read
  set_wire_rc -signal -layer M5
  eval $annotate
  read_stage_sdc "source $platform_dir/setRC.tcl; set_wire_rc -clock -layer M5; $annotate"
} else {
  eval $annotate
  read_stage_sdc $annotate
}
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_en]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# Port registers' clock arrival against the mean over all registers (the specification allows 5% of the period)
# Port registers are those on a path from a data input or to an output, as the port budgets count them.
if {$::clock_tree_built && $mode eq "func"} {
  set port_registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$cell ne ""} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$cell ne ""} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict lappend times [lindex [dict values $corners] 0] [get_full_name [get_cells -of_objects $pin]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap {time names} $times {expr {$time * [llength $names]}}]] / double([dict size $pins])}]
    set worst 0.0
    set over 0
    set port_count 0
    dict for {time names} $times {
      foreach name $names {
        if {[dict exists $port_registers $name]} {
          incr port_count
          set skew [expr {abs($time - $mean) * 1e12}]
          if {$skew > 0.05 * [[sta::find_clock $clock] period] * 1e12} {
            incr over
          }
          if {$skew > $worst} {
            set worst $skew
            set worst_name $name
          }
        }
      }
    }
    set line [format "port_skew clock %s corner %s mean_ps %.1f worst_ps %.1f at %s port_registers %d over_5pct %d" \
      $clock $corner [expr {$mean * 1e12}] $worst [expr {$port_count ? $worst_name : "none"}] $port_count $over]
    puts $line
    set stream [open $summary a]
    puts $stream $line
    close $stream
  }
}
puts "wrote $report and $summary"

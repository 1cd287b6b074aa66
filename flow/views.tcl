# Abstract and timing views

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]

# Read the functional SDC without a driver on clk, one corner a session
# With several corners loaded, every corner's view takes the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built [expr {$stage ne "place"}]
load_stage $stage $corner func $::clock_tree_built
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer M5
if {$stage eq "final"} {
  set annotate [list read_spef $build_dir/spef/${level}_[string tolower $corner].spef]
} else {
  set annotate {estimate_parasitics -placement}
}
if {$::clock_tree_built && $stage ne "final"} {
  # Estimate every net on the clock's wire first, since no net is known as a clock before the SDC is read
  set_wire_rc -signal -layer M5
  eval $annotate
  read_stage_sdc "source $platform_dir/setRC.tcl; set_wire_rc -clock -layer M5; $annotate"
} elseif {$::clock_tree_built} {
  eval $annotate
  read_stage_sdc $annotate
} else {
  eval $annotate
}
set_case_analysis 0 [get_ports scan_en]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
report_clock_latency -digits 1

# Write the views
set view_dir $build_dir/views
file mkdir $view_dir
set view_name ${level}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $level $view_dir/$view_name.lib
puts "wrote $view_dir/$view_name.lib from $stage.odb"

# Give each data input of the view a slew limit
# The model's setup and hold arcs are single values, taken with the SDC's driver at the port, so they hold only for
# sharp input edges. One top inverter drove a fork bit into all four lanes (69.7 fF) and reached a lane's first
# delay cell with 548 ps of slew at SS, which made that cell 291 ps slow: flat timing read -80.5 ps where sign-off,
# on these views, read a pass (run 29). With the limit in the view the top's repair and sign-off both hold it.
if {[info exists view_input_max_transition]} {
  set stream [open $view_dir/$view_name.lib]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set limited 0
  set pending ""
  foreach line $lines {
    lappend out $line
    if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent name]} {
      set pending [expr {$name in $view_clock_pins ? "" : $indent}]
    } elseif {$pending ne "" && [regexp {^\s*direction\s*:\s*input\s*;\s*$} $line]} {
      lappend out "$pending  max_transition : $view_input_max_transition;"
      incr limited
      set pending ""
    } else {
      set pending ""
    }
  }
  if {$limited == 0} {
    error "views: no input pin found in $view_dir/$view_name.lib to give a slew limit"
  }
  set stream [open $view_dir/$view_name.lib w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "gave $limited input pins of $view_name a slew limit of $view_input_max_transition ps"
}
# Write the registers' mean clock insertion at SS for the top's tree
# The view's max_clock_tree_path is the latest register, 312 ps against a mean of 245 ps in the lane of run 27, and
# a top balanced to it clocked the lanes' registers 99 ps before its own on average (flat timing, run 31).
if {$corner eq "SS" && $::clock_tree_built} {
  set total 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set total [expr {$total + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  if {$count == 0} {
    error "views: no register clock pin found for the mean insertion"
  }
  set mean [expr {$total / $count * 1e12}]
  set stream [open $view_dir/$view_name.insertion w]
  puts $stream [format "register_mean_insertion_ps %.1f registers %d" $mean $count]
  close $stream
  puts [format "wrote %s: register mean insertion %.1f ps over %d clock pins" $view_dir/$view_name.insertion $mean $count]
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "wrote $view_dir/$level.lef from $stage.odb"
}

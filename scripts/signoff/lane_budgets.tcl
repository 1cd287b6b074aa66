# Lane port timing for the budget check

set view $::env(BUDGET_VIEW)
set output $::env(BUDGET_OUTPUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_root [file normalize [file join [file dirname [info script]] .. ..]]

# Load the top with the lane's timing view, or the lane alone with its own constraints
set corner $::env(FLAT_CORNER)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$view eq "top"} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef [string map [list %corner% [string tolower $corner]] $::env(FLAT_TOP_SPEF)]
  set lane_view [string map [list %corner% [string tolower $corner]] $::env(BUDGET_LANE_VIEW)]
  foreach file [list $top_netlist $top_spef $lane_view] {
    if {![file readable $file]} {
      puts "FAIL: cannot read $file"
      exit 1
    }
  }
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
    }
  }
  foreach macro {fakeram7_128x64 fakeram7_2048x39} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_liberty $lane_view
  read_verilog $top_netlist
  link_design daisy_rdo
  read_spef $top_spef
  if {$propagated} {
    set clock_tree_built 1
  }
  read_sdc $project_root/constraints/daisy_rdo.func.sdc
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set instances {u_lane0 u_lane1 u_lane2 u_lane3}
  puts "top with the lane view [file tail $lane_view]: corner $corner"
} else {
  set lane_netlist $::env(FLAT_LANE_NETLIST)
  set lane_spef [string map [list %corner% [string tolower $corner]] $::env(FLAT_LANE_SPEF)]
  foreach file [list $lane_netlist $lane_spef] {
    if {![file readable $file]} {
      puts "FAIL: cannot read $file"
      exit 1
    }
  }
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $lane_netlist
  link_design rdo_lane
  read_spef $lane_spef
  if {$propagated} {
    set clock_tree_built 1
  }
  read_sdc $project_root/constraints/rdo_lane.func.sdc
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set instances {""}
  puts "lane alone: corner $corner"
}

# Clock terms
set clock [get_clocks core_clk]
set period [expr {[sta::time_sta_ui [$clock period]]}]
# sta has no query for a clock's uncertainty, so it is read from the top's SDC.
set constraints [open $project_root/constraints/daisy_rdo.func.sdc]
set text [read $constraints]
close $constraints
foreach kind {setup hold} {
  if {![regexp "set_clock_uncertainty -$kind (\\S+) \\\[get_clocks core_clk\\\]" $text -> ${kind}_uncertainty]} {
    puts "FAIL: constraints/daisy_rdo.func.sdc sets no $kind uncertainty on core_clk"
    exit 1
  }
}
set mean [expr {$propagated ? [mean_clock_arrival core_clk] : 0.0}]
puts [format "core_clk %.1f ps, uncertainty %.1f ps setup and %.1f ps hold, mean clock arrival %.1f ps" $period $setup_uncertainty $hold_uncertainty $mean]

# Lane port names, one for each bit
set lane_ports {}
if {$view eq "top"} {
  foreach pin [get_pins u_lane0/*] {
    lappend lane_ports [string range [get_full_name $pin] [string length u_lane0/] end]
  }
} else {
  foreach port [get_ports *] {
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lane_ports [get_full_name [$members next]]
      }
      $members finish
    } else {
      lappend lane_ports [get_full_name $port]
    }
  }
}

# Measure each lane pin, setup at the slow corner and hold at the fast one
set side [expr {$corner eq "SS" ? "max" : "min"}]
set results [open $output w]
puts $results "view,corner,instance,port,direction,check,value_ps"
set unconstrained 0
foreach instance $instances {
  set measured 0
  foreach name $lane_ports {
    if {$name eq "clk"} {
      continue
    }
    if {$view eq "lane"} {
      set pin [sta::get_port_pin [get_ports $name]]
    } else {
      set pin [get_pins $instance/$name]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        if {$instance eq "u_lane0"} {
          puts "note: $name is not connected at the top"
        }
        continue
      }
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      if {$direction eq "output" && $view eq "lane"} {
        incr unconstrained
        puts "FAIL: output $name is driven by a constant"
        continue
      }
      if {$instance in {"" u_lane0}} {
        puts "note: $name is held constant in this mode, so it has no path to measure"
      }
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    # The slack property brings the required times at the pin up to date.
    get_property $pin slack_$side
    set path [sta::vertex_worst_slack_path $vertex $side]
    # Setup from the top's scan_in ports is a false path in func, so the lanes' scan_in pins have no setup part
    if {($path eq "NULL" || [$path slack] > 1e20) && $view eq "top" && $side eq "max" && [string match scan_in* $name]} {
      if {$instance eq "u_lane0"} {
        puts "note: $name has no setup path, since setup from the top's scan_in ports is a false path in func"
      }
      continue
    }
    if {$path eq "NULL" || [$path slack] > 1e20} {
      incr unconstrained
      puts "FAIL: no timed path through [expr {$instance eq "" ? "" : "$instance/"}]$name ([expr {$path eq "NULL" ? "none" : [$path slack]}])"
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    set required [sta::time_sta_ui [$path required]]
    set slack [sta::time_sta_ui [$path slack]]
    if {$view eq "top"} {
      # The top's part runs from its launch clock to the lane pin, or from the lane pin to its capture clock.
      if {$direction eq "input"} {
        set value [expr {$arrival - $mean}]
      } elseif {$side eq "max"} {
        set value [expr {$period - $setup_uncertainty + $mean - $required}]
      } else {
        set value [expr {$mean + $hold_uncertainty - $required}]
      }
    } else {
      set value $slack
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $results [format "%s,%s,%s,%s,%s,%s,%.1f" $view $corner $instance $name $direction $check $value]
    incr measured
  }
  puts "measured $measured pins of [expr {$instance eq "" ? "rdo_lane" : $instance}]"
}
close $results
if {$unconstrained} {
  puts "FAIL: $unconstrained lane pins have no timed path"
  exit 1
}
puts "wrote $output"

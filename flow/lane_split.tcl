# The top's part of each lane port path against the split (constraints/lane_budgets.csv), in a flow session
# The part is taken as the own check scripts/signoff/lane_budgets.tcl takes it, on the session's timing with the
# lane's view: from the mean clock arrival to an input pin, or from an output pin to the mean clock arrival less the
# setup uncertainty. The top's repair times the lane pins only against the view's arcs, which left 150 to 190 ps of
# setup slack on the two pins whose top parts missed the split in runs 83 and 84 (cu_record[0] of u_lane1,
# nbr_rsp_data[45] of u_lane3), so those paths were never worked on. The setup change (flow/setup_eco.tcl) uses these
# procedures to swap the top's cells on such paths to their SLVT twins.

# Top setup budget in ps for each port pattern of the table
proc lane_split_budgets {} {
  global project_root
  set stream [open $project_root/constraints/lane_budgets.csv]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set header [split [lindex $lines 0] ","]
  set ports_column [lsearch -exact $header ports]
  set budget_column [lsearch -exact $header top_setup_ps]
  if {$ports_column < 0 || $budget_column < 0} {
    error "lane_split_budgets: constraints/lane_budgets.csv has no ports or top_setup_ps column"
  }
  set budgets {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ","]
    foreach pattern [split [lindex $fields $ports_column] " "] {
      dict set budgets [string map {{[*]} {}} $pattern] [lindex $fields $budget_column]
    }
  }
  return $budgets
}

# The budget of one lane port bit, such as se_data[5]
proc lane_split_budget {budgets port} {
  regsub {\[\d+\]$} $port {} base
  set found {}
  dict for {pattern budget} $budgets {
    if {[string match $pattern $base]} {
      lappend found $budget
    }
  }
  if {[llength $found] != 1} {
    error "lane_split_budget: lane port $port matches [llength $found] rows of the budget table"
  }
  return [lindex $found 0]
}

# Setup uncertainty of core_clk in ps, read from the top's SDC as the own check reads it
proc lane_split_setup_uncertainty {} {
  global project_root
  set stream [open $project_root/constraints/daisy_rdo.func.sdc]
  set text [read $stream]
  close $stream
  if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks core_clk\]} $text -> uncertainty]} {
    error "lane_split_setup_uncertainty: constraints/daisy_rdo.func.sdc sets no setup uncertainty on core_clk"
  }
  return $uncertainty
}

# Every lane pin whose top part at SS is over its budget less margin, as a list of {pin part budget}
proc lane_split_misses {margin} {
  global lane_master
  set budgets [lane_split_budgets]
  set uncertainty [lane_split_setup_uncertainty]
  set period [sta::time_sta_ui [[get_clocks core_clk] period]]
  set mean [mean_clock_arrival core_clk]
  set misses {}
  set measured 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set port [[$iterm getMTerm] getName]
      set pin [sta::find_pin "[$inst getName]/$port"]
      if {$pin eq "NULL" || [get_property $pin is_clock] || [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        continue
      }
      get_property $pin slack_max
      set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
      if {$path eq "NULL" || [$path slack] > 1e20} {
        continue
      }
      if {$direction eq "input"} {
        set part [expr {[sta::time_sta_ui [$path arrival]] - $mean}]
      } else {
        set part [expr {$period - $uncertainty + $mean - [sta::time_sta_ui [$path required]]}]
      }
      incr measured
      set budget [lane_split_budget $budgets $port]
      if {$part > $budget - $margin} {
        lappend misses [list $pin $part $budget]
      }
    }
  }
  if {$measured == 0} {
    error "lane_split_misses: no lane pin was timed"
  }
  puts [format "lane split: %d lane pins timed at SS, mean clock arrival %.1f ps, %d over their top budget less %.1f ps" \
    $measured $mean [llength $misses] $margin]
  return $misses
}

# The top's cells on the paths that put a lane pin over its budget less margin: the drivers before an input pin,
# or after an output pin, on every path through the pin with a part over that mark (up to 20 paths a pin)
proc lane_split_path_drivers {pin part budget margin} {
  set over [expr {$part - ($budget - $margin)}]
  set worst [sta::time_sta_ui [get_property $pin slack_max]]
  set options [list -path_delay max -slack_max [expr {$worst + $over}] -group_path_count 20 -endpoint_path_count 20]
  if {[get_property $pin direction] eq "input"} {
    set path_ends [find_timing_paths -to $pin {*}$options]
  } else {
    set path_ends [find_timing_paths -through $pin {*}$options]
  }
  set drivers {}
  set lane [$pin instance]
  set input [expr {[get_property $pin direction] eq "input"}]
  foreach path_end $path_ends {
    # The top's side lies before an input pin and after an output pin; the path lists its pins from either end.
    set pins [[$path_end path] pins]
    set at [lsearch -exact $pins $pin]
    if {$at < 0} {
      error "lane_split_path_drivers: a path through [get_full_name $pin] does not list it"
    }
    set from_end [expr {[lindex $pins 0] eq [get_property $path_end endpoint]}]
    set before [lrange $pins 0 [expr {$at - 1}]]
    set after [lrange $pins [expr {$at + 1}] end]
    set top_side [expr {$input == $from_end ? $after : $before}]
    foreach path_pin $top_side {
      if {![$path_pin is_driver] || [$path_pin instance] eq "NULL" || [$path_pin instance] eq $lane} {
        continue
      }
      set name [get_full_name [$path_pin instance]]
      if {$name ne "" && $name ni $drivers} {
        lappend drivers $name
      }
    }
  }
  return $drivers
}

# Clock branch balancing

# The timer's pin for a database pin, whose instance name may hold brackets
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

# Collect the flip-flop clock pins below a gated clock net, through the tree's buffers only
proc branch_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[branch_register_pins $output]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

# Average the slow-corner clock arrival over pins, in ps
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set corners [dict values [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]]
    foreach corner_times $corners {
      if {[dict exists $corner_times SS]} {
        set total [expr {$total + [dict get $corner_times SS]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count * 1e12 : 0.0}]
}

# Mean slow-corner arrival over every register clock pin, in ps
proc register_mean_arrival {} {
  set total 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners SS]} {
        set total [expr {$total + [dict get $corners SS]}]
        incr count
      }
    }
  }
  return [expr {$total / $count * 1e12}]
}

# Read a hardened block's mean register insertion at SS, in ps, written beside its timing view
proc block_insertion_delay {lib_file} {
  set file [file rootname $lib_file].insertion
  if {![file exists $file]} {
    error "block_insertion_delay: $file is missing; write the block's views again"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {register_mean_insertion_ps ([0-9.]+)} $text -> delay]} {
    error "block_insertion_delay: no mean insertion in $file"
  }
  return $delay
}

# Delay each early branch root by buffers, measuring every branch before each round of insertion
# A branch is {root_pin registers insertion}: registers is a list of clock pins, or {lane clk_pin} for a hardened
# block whose insertion delay is added to the arrival at its clk pin (at the root pin where "lane" names none).
proc balance_branches {branches register_mean rounds update} {
  set delay_cell BUFx2_ASAP7_75t_L
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    {*}$update
    set delays {}
    foreach branch $branches {
      lassign $branch root registers insertion
      set root_pin [get_pins $root]
      if {[lindex $registers 0] eq "lane"} {
        set clk_pin [expr {[llength $registers] > 1 ? [get_pins [lindex $registers 1]] : $root_pin}]
        set arrival [expr {[mean_arrival [list $clk_pin]] + $insertion}]
      } else {
        set arrival [mean_arrival $registers]
      }
      set shift [expr {$register_mean - $arrival}]
      set count [expr {int($shift / 22.0)}]
      if {$round == 0 || $count > 0} {
        puts [format "round %d, branch %s: arrival %.1f ps, %.1f ps early, %d buffers" \
          $round $root $arrival $shift [expr {max($count, 0)}]]
      }
      if {$count > 0} {
        lappend delays $root $count
      }
    }
    if {![llength $delays]} {
      break
    }
    foreach {root count} $delays {
      for {set index 0} {$index < $count} {incr index} {
        set root_pin [get_pins $root]
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $root_pin] -load_pins $root_pin \
          -buffer_name clock_delay -net_name clock_delay_net
        incr inserted
      }
    }
  }
  return $inserted
}

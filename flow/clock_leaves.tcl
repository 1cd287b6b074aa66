# Clock leaf edits after the tree builder: wide leaves split, port registers on taps of their own

# Split a list of database pins in halves along the longer side of their box until each part spans at most
# max_span (half perimeter, database units)
proc split_by_span {iterms max_span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || $width + $height <= $max_span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
    [split_by_span [lrange $sorted $half end] $max_span]]
}

# The centre of a group of pins' instances, in database units
proc pins_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc is_register_clock {iterm} {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
    [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

proc is_tree_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# A new clock buffer like master, fed from input_net, driving the given register clock pins from their centre
proc add_clock_buffer {master input_net iterms name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  # A net named like a cell reads back from SPEF as that cell's pins (STA-1652): the lane's hold change lost the
  # parasitics of its split leaves so, until rename_nets renamed them at the end.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [pins_centroid $iterms] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Split every leaf whose registers span more than max_span um (half perimeter of their box)
# The tree builder's clusters keep to the settings' diameter on the main tree, but its gated trees and some main
# leaves came out wider: one leaf at the top drove registers over 36 um and arrived 93 ps after its branch buffer
# at SS, and a gated leaf over 43 um gave 72.8 ps of clock-pin slew at TT (run 29). Each part beyond the first
# gets a copy of the leaf buffer, fed from the same net and placed at the part's centre; the leaf buffer moves to
# the first part's centre. Returns the number of buffers added.
proc split_wide_leaves {max_span} {
  set block [ord::get_db_block]
  set limit [expr {round($max_span * [$block getDbUnitsPerMicron])}]
  set added 0
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set groups [split_by_span $sinks $limit]
    if {[llength $groups] < 2} {
      continue
    }
    set leaf [$driver getInst]
    set input_net [[$leaf findITerm A] getNet]
    lassign [pins_centroid [lindex $groups 0]] x y
    $leaf setLocation $x $y
    foreach group [lrange $groups 1 end] {
      # The copy keeps the leaf's name as a prefix, so that steps which pick leaves by name (the lane's east taps)
      # take it too.
      add_clock_buffer [$leaf getMaster] $input_net $group [$leaf getName]_split_$added
      incr added
    }
    incr split
  }
  puts "split $split wide clock leaves with $added added buffers (span above $max_span um)"
  return $added
}

# The net a given number of tree-buffer levels above a register's clock pin
# It stays on nets that a tree buffer drives: a tap straight on a clock gate's output would load the gate.
proc clock_ancestor_net {iterm levels} {
  set net [$iterm getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL"} {
      break
    }
    set above_driver [$above getFirstOutput]
    if {$above_driver eq "NULL" || ![is_tree_buffer [$above_driver getInst]]} {
      break
    }
    set net $above
  }
  return $net
}

# The first cell above a register's clock pin that is not a tree buffer (a clock gate, or none at the root)
proc clock_source_cell {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Registers at the ports, as timed: those that a data input reaches through logic, and those that reach an output
# scan_en reaches every register through its SE pin and is left out; clock sources are left out.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "scan_en" || [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    lappend inputs $port
  }
  set instances {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set instances [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set instances [get_full_name [$pin instance]] 1
    }
  }
  set iterms {}
  foreach name [dict keys $instances] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [is_register_clock $iterm] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Put port registers off the mean on taps of their own, fed from the tree levels above their leaves
# The port registers must reach their clock near the registers' mean (port skew); on a leaf at the end of a late
# branch the command unit's registers came 70.8 ps after it at SS (run 29). Each port register whose estimated
# arrival lies more than threshold ps from the mean is taken; each group of them within max_span um, below one net
# that many levels up, gets a tap buffer at its centre fed from that net, which the balancing then delays to the
# mean. Registers behind the gates in skip_gates are left. Returns the taps as {tap clock_pins} pairs.
proc port_register_taps {levels max_span register_mean threshold {skip_gates {}}} {
  set block [ord::get_db_block]
  set limit [expr {round($max_span * [$block getDbUnitsPerMicron])}]
  set by_net {}
  set ports [port_register_clock_pins]
  set taken 0
  foreach iterm $ports {
    if {[clock_source_cell $iterm] in $skip_gates} {
      continue
    }
    set arrival [mean_arrival [list [sta_pin $iterm]]]
    if {abs($arrival - $register_mean) <= $threshold} {
      continue
    }
    puts [format "port register %s: %.1f ps against the mean %.1f ps" [[$iterm getInst] getName] $arrival $register_mean]
    incr taken
    set ancestor [clock_ancestor_net $iterm $levels]
    if {$ancestor eq [$iterm getNet]} {
      continue
    }
    dict lappend by_net [$ancestor getName] $iterm
  }
  puts "$taken of [llength $ports] port registers more than $threshold ps from the mean"
  set taps {}
  set master [[ord::get_db] findMaster $::clock_buffer]
  dict for {net_name iterms} $by_net {
    foreach group [split_by_span $iterms $limit] {
      set old_nets [lsort -unique [lmap iterm $group {[$iterm getNet] getName}]]
      set tap [add_clock_buffer $master [$block findNet $net_name] $group clock_port_tap_[llength $taps]]
      lappend taps [list $tap $group]
      puts "port tap [$tap getName] from $net_name: [llength $group] registers"
      remove_unloaded_tree_buffers $old_nets
    }
  }
  return $taps
}

# The timer's object for a database name
# The database keeps the brackets of flattened names escaped, as the timer does, so the name is tried as it is
# first; escaping it again matched nothing, and run 30 kept a gated leaf buffer without loads.
proc timer_object {command name} {
  set found [$command -quiet $name]
  if {$found eq ""} {
    set found [$command -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq ""} {
    error "timer_object: $command finds no $name"
  }
  return $found
}

# Remove tree buffers left without loads, up the tree, starting from the given nets
# The nets go by name, since a parent net can lose its last load and go in the same round as its child, and the
# timer deletes the cells so that it keeps no pin of them (odb alone left one to crash repair_design).
proc remove_unloaded_tree_buffers {net_names} {
  set block [ord::get_db_block]
  set parents [lsort -unique $net_names]
  while {[llength $parents]} {
    set next {}
    foreach name $parents {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      # A leaf left with only the tree builder's dummy loads goes too, with them
      set loads {}
      set dummies {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies $iterm
          }
        }
      }
      if {[llength $loads] != [llength $dummies]} {
        continue
      }
      set driver_term [$net getFirstOutput]
      if {$driver_term eq "NULL" || ![is_tree_buffer [$driver_term getInst]]} {
        continue
      }
      foreach dummy $dummies {
        delete_instance [timer_object get_cells [[$dummy getInst] getName]]
      }
      set driver [$driver_term getInst]
      set driver_name [$driver getName]
      lappend next [[[$driver findITerm A] getNet] getName]
      delete_instance [timer_object get_cells $driver_name]
      delete_net [timer_object get_nets $name]
      if {[$block findInst $driver_name] ne "NULL"} {
        error "remove_unloaded_tree_buffers: $driver_name is still in the database"
      }
      puts "removed $driver_name, left without loads"
    }
    set parents [lsort -unique $next]
  }
}

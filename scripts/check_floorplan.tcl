# Floorplan and scan target check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set level $::env(FLOW_LEVEL)
set project_root [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/$level/settings.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$project_root/build/flow/$level/$::env(FLOW_STAGE).odb"}]
puts "checking $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# Hold each level to its targets
# Repair buffers land after the outline is sized, so the placed lane may sit up to 3 points above 54%.
set targets [dict create \
  rdo_lane [dict create utilization 0.54 tolerance 0.03 max_layer M6 chains 2] \
  daisy_rdo [dict create max_layer M7 chains 8 max_channel 12.0]]
set target [dict get $targets $level]

# Report a failed item
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Sort instances into macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check utilization of cells, taps and macros over the core
if {[dict exists $target utilization]} {
  set used 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
  set wanted [dict get $target utilization]
  set tolerance [dict get $target tolerance]
  puts [format "utilization %.3f, target %.2f within %.2f" $utilization $wanted $tolerance]
  if {abs($utilization - $wanted) > $tolerance} {
    fail [format "utilization %.3f is outside %.2f +/- %.2f" $utilization $wanted $tolerance]
  }
  if {abs($target_utilization - $wanted) > 1e-6} {
    fail "the flow sizes the core for $target_utilization, not $wanted"
  }
}

# Check that no row, and once cells are legalized no cell, lies in the keep-out of a macro
set legalized [expr {![info exists ::env(FLOW_STAGE)] || $::env(FLOW_STAGE) ne "global_place"}]
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo + 1}]
  set y1 [expr {[$box yMin] - $halo + 1}]
  set x2 [expr {[$box xMax] + $halo - 1}]
  set y2 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
      fail "row [$row getName] reaches into the keep-out of [$macro getName]"
    }
  }
  if {!$legalized} {
    continue
  }
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$legalized} {
  puts "checked the keep-outs of [llength $macros] macros: $intruders cells inside"
} else {
  puts "checked the keep-outs of [llength $macros] macros: rows only, since cells are not legalized at global placement"
}

# Find the edge that a port lies on
proc port_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box yMax] >= [$die yMax]} {return north}
  return inside
}

# Check that each port is placed on its edge
set expected {}
if {$level eq "rdo_lane"} {
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      lappend expected $pattern $side
    }
  }
} else {
  foreach pattern $south_pins {
    lappend expected $pattern south
  }
  foreach pattern [concat $command_pins {se* rate*}] {
    lappend expected $pattern west
  }
}
set unplanned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $expected {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    incr unplanned
    fail "port $name has no planned edge"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} || [port_side $bterm] ne $wanted} {
    fail "port $name is on the [port_side $bterm] edge, not the $wanted edge"
  }
}
puts "checked [llength [$block getBTerms]] ports against their edges"

# Check that lane ports follow their lane, lane 0 at the north
if {$level eq "daisy_rdo"} {
  foreach index {0 1 2 3} {
    set lane [[$block findInst u_lane$index] getBBox]
    foreach bterm [$block getBTerms] {
      if {[regexp "^(se|rate)$index\_" [$bterm getName]]} {
        set box [$bterm getBBox]
        if {[$box yMin] < [$lane yMin] || [$box yMax] > [$lane yMax]} {
          fail "port [$bterm getName] is outside the height of u_lane$index"
        }
      }
    }
    if {$index > 0} {
      set channel [expr {($previous - [$lane yMax]) / double($dbu)}]
      if {$channel < 0} {
        fail "u_lane$index is not south of u_lane[expr {$index - 1}]"
      } elseif {$channel > [dict get $target max_channel]} {
        fail [format "the channel above u_lane%d is %.2f um wide" $index $channel]
      } else {
        puts [format "channel above u_lane%d: %.2f um" $index $channel]
      }
    }
    set previous [$lane yMin]
  }
}

# Check that each macro's signal pins face the logic to its west
foreach macro $macros {
  set box [$macro getBBox]
  set west 0
  set east 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  set master [[$macro getMaster] getName]
  if {$master in $sram_masters && $east > 0} {
    fail "$master [$macro getName] ([$macro getOrient]) has $east pins facing east, away from its logic"
  }
  if {![$macro isFixed]} {
    fail "macro [$macro getName] is not fixed"
  }
}
puts "checked the orientation of [llength $macros] macros"

# Walk back from a net through buffers and inverters to the cell or port that drives it
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source $other
      }
    }
    if {$source eq ""} {
      return {}
    }
    set inst [$source getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list cell [$inst getName] [[$source getMTerm] getName]]
  }
  return {}
}

# Map each chain element to the scan cell or lane pin that follows it
set next [dict create]
set scan_cells 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_cells
    dict set next [driver_of [[$inst findITerm SI] getNet]] [list cell [$inst getName] QN]
  }
}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "rdo_lane"} {
    continue
  }
  foreach bit {0 1} {
    dict set next [driver_of [[$macro findITerm "scan_in\[$bit\]"] getNet]] [list cell [$macro getName] "scan_out\[$bit\]"]
  }
}

# Follow each chain from scan_in to scan_out
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set element [list port "scan_in\[$chain\]"]
  set length 0
  set end [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set visited [dict create]
  while {$element ne $end && [dict exists $next $element] && ![dict exists $visited $element]} {
    dict set visited $element 1
    set element [dict get $next $element]
    incr length
  }
  if {$element ne $end} {
    fail "chain $chain breaks after $length elements at {$element}"
  } else {
    puts "chain $chain: $length elements from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  incr chained $length

  # The chain's last flip-flop drives scan_out[k], so it is a port register, held within the port skew of the
  # registers' mean clock arrival. Behind a clock gate it keeps its gated branch, which the tree's balancing
  # moves only as a whole, so it must be clocked from the clock port through buffers alone.
  if {[lindex $end 0] eq "cell" && [string match SDFH* [[[$block findInst [lindex $end 1]] getMaster] getName]]} {
    set clock_source [driver_of [[[$block findInst [lindex $end 1]] findITerm CLK] getNet]]
    if {$clock_source ne [list port clk]} {
      fail "chain $chain ends on [lindex $end 1], clocked from {$clock_source}, not from the port clk"
    } else {
      puts "chain $chain ends on [lindex $end 1], clocked from the port clk"
    }
  } elseif {$level eq "daisy_rdo"} {
    fail "chain $chain ends on {$end}, not on a scan flip-flop of the top"
  }
}
if {$scan_chains != [dict get $target chains]} {
  fail "the flow builds $scan_chains chains, not [dict get $target chains]"
}
set lane_links [expr {$level eq "daisy_rdo" ? 8 : 0}]
if {$chained - $lane_links != $scan_cells} {
  fail "the chains hold [expr {$chained - $lane_links}] of $scan_cells scan cells"
}
puts "checked $scan_chains chains over $scan_cells scan cells"

# Check the routing layers of the flow, the ports and any wiring
set tech [[ord::get_db] getTech]
set max_layer [dict get $target max_layer]
if {$max_routing_layer ne $max_layer} {
  fail "the flow routes up to $max_routing_layer, not $max_layer"
}
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  # Walk the wire's encoding: each path, junction and segment reports the layer it runs on
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal wire shapes lie above $max_layer"
}
if {$level eq "rdo_lane"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail "supply net [$net getName] has a shape on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
}
puts "checked routing layers up to $max_layer"

# Check that the M7 grid and the M7 supply straps leave out every reserved track
if {$level eq "daisy_rdo"} {
  set m7 [$tech findLayer M7]
  set pitch [expr {round($m7_pitch * $dbu)}]
  set offset [expr {round($m7_offset * $dbu)}]
  set grid [$block findTrackGrid $m7]
  set kept 0
  foreach x [$grid getGridX] {
    if {(($x - $offset) / $pitch) % 3 == $m7_reserved_phase} {
      fail "M7 track at [expr {$x / double($dbu)}] um is a reserved track"
    } else {
      incr kept
    }
  }
  set all [expr {([$die xMax] - $offset) / $pitch + 1}]
  puts "M7 grid: $kept of $all tracks kept"
  if {abs($kept - 2 * $all / 3.0) > 2} {
    fail "the M7 grid keeps $kept of $all tracks, not two thirds"
  }
  set half_width [expr {[$m7 getWidth] / 2}]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} {
          continue
        }
        set first [expr {int(ceil(double([$box xMin] - $half_width - $offset) / $pitch))}]
        set last [expr {int(floor(double([$box xMax] + $half_width - $offset) / $pitch))}]
        for {set track $first} {$track <= $last} {incr track} {
          if {$track % 3 == $m7_reserved_phase} {
            fail "[$net getName] M7 strap at [expr {[$box xMin] / double($dbu)}] um covers a reserved track"
            break
          }
        }
      }
    }
  }
}

# Report the result
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"

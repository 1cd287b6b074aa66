# Scan chain stitching

# Order cells in two bands, the first run toward first_direction and the second back
proc order_chain {insts first_direction} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -decreasing -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set bands [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
  set order {}
  set direction $first_direction
  foreach band $bands {
    set sort [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $sort -index 1 $band] {
      lappend order [lindex $entry 0]
    }
    set direction [expr {$direction eq "east" ? "west" : "east"}]
  }
  return $order
}

# Thread a chain from a net through the cells, returning the net of the last output
proc thread_chain {block first_net cells} {
  set net $first_net
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }
  return $net
}

# Remove the buffers and tie cells that drove a scan output before it moved to its chain
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 0 || ![regexp {^(BUF|TIE|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set block [ord::get_db_block]
set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}

# Split the scan cells into horizontal slices, one a chain, north first
set placed {}
foreach inst $scan_cells {
  lappend placed [list $inst [lindex [$inst getLocation] 1]]
}
set placed [lsort -integer -decreasing -index 1 $placed]
set per_chain [expr {int(ceil([llength $placed] / double($scan_chains)))}]
set slices {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice {}
  foreach entry [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lappend slice [lindex $entry 0]
  }
  lappend slices $slice
}

if {$level eq "rdo_lane"} {
  # Stitch each lane chain from scan_in at the east edge, west along the slice and back east to scan_out
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set cells [order_chain [lindex $slices $chain] west]
    set first [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last [thread_chain $block $first $cells]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output disconnect
    $output connect $last
    remove_dead_drivers $old_net
    puts "chain $chain: [llength $cells] cells"
  }
} else {
  # Split each top chain's share around the lane chain that it passes through.
  # The first half runs from scan_in into the lane and the second half from the lane back to scan_out,
  # so that both ports and both lane pins meet a top register instead of a path across the die.
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lane [$block findInst "u_lane[expr {$chain / 2}]"]
    set lane_input [$lane findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set lane_output [$lane findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set cells [order_chain [lindex $slices $chain] east]
    set half [expr {[llength $cells] / 2}]
    set before [lrange $cells 0 [expr {$half - 1}]]
    set after [lreverse [lrange $cells $half end]]

    set first [$lane_input getNet]
    $lane_input disconnect
    set last [thread_chain $block $first $before]
    $lane_input connect $last

    set port_net [$lane_output getNet]
    $lane_output disconnect
    set lane_net [odb::dbNet_create $block "[$lane getName]_scan_out_$chain"]
    $lane_output connect $lane_net
    set last [thread_chain $block $lane_net $after]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $last
    }
    foreach bterm [$port_net getBTerms] {
      $bterm disconnect
      $bterm connect $last
    }
    odb::dbNet_destroy $port_net
    puts "chain $chain: [llength $before] top cells, [$lane getName], [llength $after] top cells"
  }
}

# Remove tie cells that drive nothing after the scan outputs moved
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $master -> kind]} {
    continue
  }
  set net [[$inst findITerm [expr {$kind eq "HI" ? "H" : "L"}]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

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

# Position of a point on the tree builder's sink-clustering curve
# TritonCTS sorts the sinks of a clock net by this position over their bounding box and cuts the sorted list
# into leaf clusters. The recursion stops at 12 levels, a 4096th of the box.
proc curve_position {x y {depth 12}} {
  if {$depth == 0} {
    return 0.0
  }
  if {$x >= 1.0 && $y >= 1.0} {
    return 0.5
  }
  set quadrant [dict get {00 0 01 1 11 2 10 3} [expr {min(int(2.0 * $x), 1)}][expr {min(int(2.0 * $y), 1)}]]
  set position [curve_position [expr {2.0 * abs($x - 0.5)}] [expr {2.0 * abs($y - 0.5)}] [expr {$depth - 1}]]
  if {$quadrant % 2} {
    set position [expr {1.0 - $position}]
  }
  set position [expr {($quadrant + $position) / 4.0 + 7.0 / 8.0}]
  return [expr {$position - floor($position)}]
}

# Sort {item x y ...} entries along the curve over their bounding box
proc order_on_curve {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
  set keyed {}
  foreach point $points {
    lassign $point item x y
    set x [expr {$x_span ? ($x - $x_min) / double($x_span) : 0.0}]
    set y [expr {$y_span ? ($y - $y_min) / double($y_span) : 0.0}]
    lappend keyed [list [curve_position $x $y] $point]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# Cell centers as {inst x y} entries
proc cell_points {insts} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Mean position of {item x y} entries
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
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

if {$level eq "rdo_lane"} {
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
  # Each top chain keeps the RTL's path from scan_in[k] into its lane, so that every lane scan_in pin keeps
  # the port as its driver, and the top's cells follow the lane's scan_out on the way to scan_out[k].
  # The top's cells are taken in the tree builder's sink order, one clock net at a time, so that neighbors
  # along a chain mostly share a clock leaf. On the run 16 tree no shift path inside one leaf took a hold
  # buffer, against about one buffer for each path between leaves.

  # Group the top's cells by clock net
  set groups {}
  foreach inst $scan_cells {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Order each group along the curve over its own bounding box, then the groups along the curve over all cells
  set ordered_groups {}
  foreach {clock insts} $groups {
    set ordered [order_on_curve [cell_points $insts]]
    lassign [centroid $ordered] x y
    lappend ordered_groups [list $clock $x $y $ordered]
  }
  set sequence {}
  foreach group [order_on_curve $ordered_groups] {
    set points [lindex $group 3]
    # Enter each group from the end nearer the previous cell
    if {[llength $sequence]} {
      lassign [lrange [lindex $sequence end] 1 2] x y
      lassign [lrange [lindex $points 0] 1 2] head_x head_y
      lassign [lrange [lindex $points end] 1 2] tail_x tail_y
      if {abs($tail_x - $x) + abs($tail_y - $y) < abs($head_x - $x) + abs($head_y - $y)} {
        set points [lreverse $points]
      }
    }
    lappend sequence {*}$points
  }

  # Cut the sequence into one run a chain
  set per_chain [expr {int(ceil([llength $sequence] / double($scan_chains)))}]
  set runs {}
  for {set run 0} {$run < $scan_chains} {incr run} {
    lappend runs [lrange $sequence [expr {$run * $per_chain}] [expr {($run + 1) * $per_chain - 1}]]
  }

  # Cost of each run on each chain, from the lane's scan_out pin to the run and from the run to scan_out[k]
  set costs {}
  set reversed {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lane [$block findInst "u_lane[expr {$chain / 2}]"]
    lassign [[$lane findITerm "scan_out\[[expr {$chain % 2}]\]"] getAvgXY] -> pin_x pin_y
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set run 0} {$run < $scan_chains} {incr run} {
      lassign [lrange [lindex $runs $run 0] 1 2] head_x head_y
      lassign [lrange [lindex $runs $run end] 1 2] tail_x tail_y
      set forward [expr {abs($head_x - $pin_x) + abs($head_y - $pin_y) + abs($tail_x - $port_x) + abs($tail_y - $port_y)}]
      set backward [expr {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) + abs($head_x - $port_x) + abs($head_y - $port_y)}]
      dict set costs $chain $run [expr {min($forward, $backward)}]
      dict set reversed $chain $run [expr {$backward < $forward}]
    }
  }

  # Give each chain a run, with the least total wire to the lanes and ports
  set best [dict create 0 {0 {}}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set next {}
    dict for {used entry} $best {
      lassign $entry total assignment
      for {set run 0} {$run < $scan_chains} {incr run} {
        if {$used & (1 << $run)} {
          continue
        }
        set mask [expr {$used | (1 << $run)}]
        set cost [expr {$total + [dict get $costs $chain $run]}]
        if {![dict exists $next $mask] || $cost < [lindex [dict get $next $mask] 0]} {
          dict set next $mask [list $cost [concat $assignment $run]]
        }
      }
    }
    set best $next
  }
  set assignment [lindex [dict get $best [expr {(1 << $scan_chains) - 1}]] 1]

  # Each chain's cells in threading order
  set chain_cells {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set run [lindex $assignment $chain]
    set cells [lmap entry [lindex $runs $run] {lindex $entry 0}]
    if {[dict get $reversed $chain $run]} {
      set cells [lreverse $cells]
    }
    lappend chain_cells $cells
  }

  # End every chain on a cell of the core clock's own net
  # The last cell drives scan_out[k] and is a port register, which must be clocked within the port skew of the
  # registers' mean. A cell behind a clock gate (a left-column row of the neighbor store, or the AXI registers
  # behind the clock divider's gate) keeps its gated branch, which the tree's balancing can only delay as a whole,
  # so such a last cell is replaced by the nearest cell on the core clock's net, taken out of its place in any chain.
  set core_clock_net [[$block findBTerm clk] getNet]
  set tails {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set cells [lindex $chain_cells $chain]
    set last [lindex $cells end]
    if {[[$last findITerm CLK] getNet] eq $core_clock_net} {
      dict set tails [$last getName] 1
    }
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set cells [lindex $chain_cells $chain]
    set last [lindex $cells end]
    if {[[$last findITerm CLK] getNet] eq $core_clock_net} {
      continue
    }
    lassign [lrange [lindex [cell_points [list $last]] 0] 1 2] last_x last_y
    set best ""
    for {set other 0} {$other < $scan_chains} {incr other} {
      set index 0
      foreach inst [lindex $chain_cells $other] {
        if {[[$inst findITerm CLK] getNet] eq $core_clock_net && ![dict exists $tails [$inst getName]]} {
          lassign [lrange [lindex [cell_points [list $inst]] 0] 1 2] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $other $index $inst]
            set best_distance $distance
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "scan_stitch: no cell on the core clock's net is left to end chain $chain"
    }
    lassign $best other index inst
    lset chain_cells $other [lreplace [lindex $chain_cells $other] $index $index]
    lset chain_cells $chain [concat [lindex $chain_cells $chain] [list $inst]]
    dict set tails [$inst getName] 1
    puts [format "chain %d ends on %s in place of the gated %s, %.1f um away" $chain [$inst getName] [$last getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }

  # Thread each chain from the lane's scan_out through its cells to scan_out[k]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lane [$block findInst "u_lane[expr {$chain / 2}]"]
    set lane_output [$lane findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set cells [lindex $chain_cells $chain]

    set port_net [$lane_output getNet]
    $lane_output disconnect
    set lane_net [odb::dbNet_create $block "[$lane getName]_scan_out_$chain"]
    $lane_output connect $lane_net
    set last [thread_chain $block $lane_net $cells]

    # Remove the wire buffers that placement put between the lane and the port
    # They follow the lane's path to the port, which the chain no longer takes, and placement repair buffers
    # the run's last cell to the port afresh.
    set removed 0
    while {[llength [$port_net getBTerms]] == 0 && [llength [$port_net getITerms]] == 1} {
      set buffer [[lindex [$port_net getITerms] 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set next [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $port_net
      set port_net $next
      incr removed
    }

    # Move scan_out[k] onto the run's last cell
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $last
    }
    foreach bterm [$port_net getBTerms] {
      $bterm disconnect
      $bterm connect $last
    }
    odb::dbNet_destroy $port_net
    set clocks [llength [lsort -unique [lmap inst $cells {[[$inst findITerm CLK] getNet] getName}]]]
    puts "chain $chain: scan_in\[$chain\], [$lane getName] chain [expr {$chain % 2}], [llength $cells] top cells on $clocks clock nets, $removed wire buffers removed"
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

# Router markers left by the hold change's routing at the top, and top wires inside a lane's obstruction
#
# The hold change routes every signal net of the top again from its guides, in droute_end_iter iterations, and can
# end with markers, which sign-off's routing check reads. This stage reads the change's marker report and the top's
# wire shapes inside a lane's obstruction (flow/lane_obstructions.tcl), which it repairs whether the report lists
# them or not. It removes the wires of every signal net that a marker or an intrusion names, and of every signal net
# with a wire within the round's reach of one, and routes those nets again on their guides, every other wire kept.
# It saves route_hold.odb again only when neither the markers nor the intrusions go up and one of them goes down.
#
# A marker between a signal wire and a supply shape can outlast the rerouting, where the router keeps a wire that
# comes down past the pad of a supply via stack short of spacing. So for each such marker the cell of the named net
# nearest the marker (within 2 um) moves along its row, by the fewest sites that put it 0.3 um clear of the marker
# on both sides without overlapping another cell or a blockage, and its nets are routed again with the rest, on
# guides that the incremental global router updates for the move (it takes their wires off itself). The move is a
# micron or two; the setup change and sign-off time the design after it.

source [file join [file dirname [info script]] common.tcl]
set report $report_dir/hold_eco_drc.rpt
if {![file exists $report]} {
  error "route_repair: $report is missing, run the hold change first"
}
proc count_markers {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
set before [count_markers $report]
# One round a session (FLOW_ROUND, 1 when unset), from route_hold.odb and the markers saved with it: the router takes
# in the blockages that a round makes only in a session of its own. Each round reaches further than the last.
set round [expr {[info exists ::env(FLOW_ROUND)] ? $::env(FLOW_ROUND) : 1}]
set rounds [expr {[info exists route_repair_rounds] ? $route_repair_rounds : 1}]
puts "route_repair: round $round of $rounds: $before markers in [file tail $report]"
if {$round > $rounds} {
  exit
}
load_stage route_hold
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Top wires inside a lane's obstruction are repaired as markers are, whether the router's report lists them or not
set intrusions [lane_obstruction_intrusions]
set intrusions_before [report_lane_obstruction_intrusions "route_repair: round $round" $intrusions]
if {$before == 0 && $intrusions_before == 0} {
  exit
}
set stream [open $report]
set text [read $stream]
close $stream
set names {}
foreach {- name} [regexp -all -inline -line {net:(\S+)} $text] {
  if {$name ni $names} {
    lappend names $name
  }
}
# Markers of a report as {layer box sources}
proc read_markers {report dbu} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $layer [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
      [expr {round($y2 * $dbu)}]] [regexp -all -inline {\S+} $sources]]
  }
  if {[llength $markers] != [count_markers $report]} {
    error "route_repair: read [llength $markers] marker boxes in $report, which counts [count_markers $report] markers"
  }
  return $markers
}
set markers [read_markers $report $dbu]
foreach intrusion $intrusions {
  lassign $intrusion name - layer x1 y1 x2 y2
  if {$name ni $names} {
    lappend names $name
  }
}

# Every signal net with a wire within the round's reach of a marker or an intrusion comes off too
# A marker that outlasts the hold change's iterations sits where the wires around it leave its own net no legal
# path, so that net, routed alone again on the same guides, takes the same path; with the nets around it stripped as
# well, the router can move them. The reach is route_repair_window um times the round, so that a round that starts
# from the markers that the last round started from still has more room.
set window [expr {[info exists route_repair_window] ? $route_repair_window : 0}]
set reach [expr {round($round * $window * $dbu)}]
if {$reach > 0} {
  set boxes {}
  foreach marker $markers {
    lappend boxes [lindex $marker 1]
  }
  foreach intrusion $intrusions {
    lappend boxes [lrange $intrusion 3 6]
  }
  set near [nets_near_boxes $boxes $reach]
  set added 0
  foreach name $near {
    if {$name ni $names} {
      lappend names $name
      incr added
    }
  }
  puts [format "route_repair: round %d: %d more signal nets within %.1f um of the markers and intrusions" $round $added \
    [expr {double($reach) / $dbu}]]
}

proc box_gap {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {max($dx, $dy)}]
}
# The cell of a net nearest a box, if a placed standard cell lies within reach
proc nearest_movable {net box reach} {
  lassign $box mx1 my1 mx2 my2
  set best ""
  set best_gap $reach
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set b [$inst getBBox]
    set gap [box_gap [$b xMin] [$b yMin] [$b xMax] [$b yMax] $mx1 $my1 $mx2 $my2]
    if {$gap <= $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return $best
}
# The x of the nearest free place along inst's row, within max_sites, that keeps inst clear of the box
proc nudge_position {block inst box clear max_sites} {
  lassign $box mx1 my1 mx2 my2
  set b [$inst getBBox]
  set x0 [$b xMin]
  set width [expr {[$b xMax] - $x0}]
  set y1 [$b yMin]
  set y2 [$b yMax]
  set row ""
  foreach r [$block getRows] {
    set rb [$r getBBox]
    if {[$rb yMin] <= $y1 && $y1 < [$rb yMax] && [$rb xMin] <= $x0 && $x0 < [$rb xMax]} {
      set row $r
      break
    }
  }
  if {$row eq ""} {
    return ""
  }
  set site [[$row getSite] getWidth]
  set rb [$row getBBox]
  set reach [expr {($max_sites + 1) * $site + $width}]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set ob [$other getBBox]
    if {[$ob yMax] > $y1 && [$ob yMin] < $y2 && [$ob xMax] > $x0 - $reach && [$ob xMin] < $x0 + $width + $reach} {
      lappend taken [list [$ob xMin] [$ob xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set ob [$blockage getBBox]
    if {[$ob yMax] > $y1 && [$ob yMin] < $y2} {
      lappend taken [list [$ob xMin] [$ob xMax]]
    }
  }
  for {set k 1} {$k <= $max_sites} {incr k} {
    foreach x [list [expr {$x0 + $k * $site}] [expr {$x0 - $k * $site}]] {
      if {$x < [$rb xMin] || $x + $width > [$rb xMax]} {
        continue
      }
      if {!($x > $mx2 + $clear || $x + $width < $mx1 - $clear)} {
        continue
      }
      set free 1
      foreach span $taken {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return $x
      }
    }
  }
  return ""
}

proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" && \
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
# Move the cell of each signal net that a supply marker names off the marker, where one lies within 2 um; returns
# {moved cells, names with the moved cells' signal nets added}. The incremental global router runs only when a cell
# moves.
proc move_off_supply_markers {block markers names} {
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach marker $markers {
    lassign $marker layer box sources
    set supply 0
    set signal {}
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        set supply 1
      } else {
        lappend signal $net
      }
    }
    if {!$supply || [llength $signal] != 1} {
      continue
    }
    set inst [nearest_movable [lindex $signal 0] $box [expr {round(2.0 * $dbu)}]]
    if {$inst eq "" || [lsearch -exact -index 0 $moves $inst] >= 0} {
      continue
    }
    set x [nudge_position $block $inst $box [expr {round(0.3 * $dbu)}] 60]
    if {$x eq ""} {
      puts "route_repair: no free place for [$inst getName] within 60 sites along its row"
      continue
    }
    lappend moves [list $inst $x $layer [[lindex $signal 0] getName]]
  }
  set moved {}
  if {[llength $moves] > 0} {
    set unwired [unwired_nets $block]
    global_route -start_incremental
    set origins {}
    foreach move $moves {
      lassign $move inst x layer name
      lassign [$inst getLocation] ox oy
      lappend origins [list $inst $ox $oy]
      set shift [expr {$x - [[$inst getBBox] xMin]}]
      $inst setLocation [expr {$ox + $shift}] $oy
      lappend moved $inst
      puts [format "route_repair: moved %s (%s) by %.3f um along its row, clear of the %s marker of %s" \
        [$inst getName] [[$inst getMaster] getName] [expr {double($shift) / $dbu}] $layer $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
    if {[catch {check_placement -verbose} message]} {
      puts "route_repair: check_placement refused the moves ($message); every moved cell goes back"
      foreach origin $origins {
        lassign $origin inst ox oy
        $inst setLocation $ox $oy
      }
      set moved {}
    }
    global_route -end_incremental
    puts "route_repair: [expr {[unwired_nets $block] - $unwired}] more nets without a wire after the incremental global route"
  }
  return [list $moved $names]
}
lassign [move_off_supply_markers $block $markers $names] moved names

# Remove the wires of the named signal nets; returns how many came off
proc strip_wires {block names} {
  set stripped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
      puts "route_repair: removed the wire of $name"
    }
  }
  return $stripped
}
# The signal net names of a marker report
proc marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach {- name} [regexp -all -inline -line {net:(\S+)} $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Route the stripped nets again, every other wire kept; returns 1, or 0 when the router stopped
# The router can stop on a pin that it finds no access point for among the wires it keeps (DRT-1231). In run 39 it
# stopped so on the D pin of a neighbor store flip-flop (u_nbr_store...gen_left_row[31].entry[18]) whose net no
# marker names, with and without the incremental global router; a plain detailed_route with every wire kept stopped
# on the same pin in its first pass. So when it stops on DRT-1231, the wire of the net on that pin comes off as well
# and the router runs again, up to max_access_retries times. The pin is read from the router's messages, taken as
# they are logged (the log file is not yet written when the error returns). Any other stop, or one more, ends the
# repair with route_hold.odb as it was saved last.
proc reroute {block repaired} {
  global droute_end_iter build_dir
  set iterations [expr {[info exists droute_end_iter] ? [list -droute_end_iter $droute_end_iter] : {}}]
  set max_access_retries 6
  set access_pins {}
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $repaired -output_maze $build_dir/logs/route_repair_maze.log \
      -verbose 1 {*}$iterations} message]
    set log_text [utl::teeStringEnd]
    if {!$failed} {
      return 1
    }
    if {![string match *DRT-1231* $message] || [llength $access_pins] >= $max_access_retries} {
      puts "route_repair: the router stopped ($message)"
      return 0
    }
    set new_pin ""
    foreach {- pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log_text] {
      if {$pin ni $access_pins} {
        set new_pin $pin
        break
      }
    }
    if {$new_pin eq ""} {
      puts "route_repair: the router stopped ($message) and named no pin not already freed"
      return 0
    }
    lappend access_pins $new_pin
    set slash [string last / $new_pin]
    set inst [$block findInst [string range $new_pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $new_pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "route_repair: the router stopped on $new_pin, which names no connected pin of the design"
      return 0
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts "route_repair: the router stopped on $new_pin, whose net [$net getName] has no wire to remove"
      return 0
    }
    odb::dbWire_destroy $wire
    puts "route_repair: the router found no access point on $new_pin (DRT-1231); removed the wire of [$net getName] and route again"
  }
}

if {[strip_wires $block $names] == 0 && [llength $moved] == 0} {
  puts "route_repair: no signal net with a wire is named by the markers in $report; route_hold.odb is kept"
  exit
}
set repaired $report_dir/route_repair_drc.rpt
# From the round that the settings name (block_edge_keepout_round), the block-edge blockages stand while the router
# runs (flow/common.tcl, keep_block_edges_clear), and the nets whose M7 guides lie over them are routed again as
# well (9 nets on run 41's top); the blockages come off before the database is saved. On run 41's top after its
# repair (3 markers), the M7 blockages took the two M6 markers of commit_data[261] away; _10078_ came down to the
# lowest M2 track again 0.7 um further west, and net5752 met a VSS via stack on M3 (2 markers, 24 iterations).
set keepout_round [expr {[info exists block_edge_keepout_round] ? $block_edge_keepout_round : 0}]
set blockages {}
if {$keepout_round > 0 && $round >= $keepout_round} {
  set blockages [keep_block_edges_clear]
  set under {}
  foreach blockage $blockages {
    if {[[[$blockage getBBox] getTechLayer] getName] eq "M7"} {
      lappend under $blockage
    }
  }
  set under [nets_under_blockages $under]
  puts "route_repair: round $round: [llength $blockages] block-edge blockages; [llength $under] nets with M7 guides over them"
  strip_wires $block $under
}
set routed [reroute $block $repaired]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {!$routed} {
  puts "route_repair: round $round ended without a route; route_hold.odb is kept as saved last ($before markers)"
  exit
}
set after [count_markers $repaired]
set antennas [check_antennas -report_file $report_dir/route_repair_antennas.rpt]
set intrusions_after [report_lane_obstruction_intrusions "route_repair: round $round, rerouted" \
  [lane_obstruction_intrusions]]
puts "route_repair: round $round: $after markers (from $before), $intrusions_after top wire shapes inside lane\
  obstructions (from $intrusions_before), antenna violations: $antennas"
if {$antennas == 0 && $after <= $before && $intrusions_after <= $intrusions_before &&
    ($after < $before || $intrusions_after < $intrusions_before)} {
  save_stage route_hold
  file copy -force $repaired $report
} else {
  puts "route_repair: round $round: route_hold.odb is kept as saved last"
}

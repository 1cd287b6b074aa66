# Stage setup

set flow_dir [file normalize [file dirname [info script]]]
set project_root [file dirname $flow_dir]
set level $::env(FLOW_LEVEL)
set build_dir $project_root/build/flow/$level
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir
source $flow_dir/$level/settings.tcl
source $flow_dir/lane_obstructions.tcl

# A run-time copy of a kit Liberty file whose clock gates pass the rising edge when held open
# (flow/held_open_gate.tcl). Sign-off reads the same copy, so the flow's scan_shift sessions time what sign-off times.
source $flow_dir/held_open_gate.tcl
proc held_open_gate_view {path} {
  global project_root
  return [held_open_gate_copy $path $project_root/build/flow/liberty]
}

# Read a stage database with the libraries of one or more corners, the SDC of one mode and the wire model
# With defer_sdc set, the SDC is read later by read_stage_sdc, once the session's parasitics are in place.
proc load_stage {stage {corners SS} {mode func} {defer_sdc 0}} {
  global build_dir platform_dir macro_libs project_root level
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavor {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        # Take the oldest release where the kit ships two, as the platform does.
        read_liberty {*}$options [held_open_gate_view \
          [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]]
      }
    }
    # The SRAMs have only a typical view, which serves every corner.
    foreach lib $macro_libs {
      read_liberty {*}$options [string map [list %corner% [string tolower $corner]] $lib]
    }
  }
  read_db $build_dir/$stage.odb
  # With several corners loaded, OpenSTA gives a generated clock one corner's latency up to its source at every
  # corner, which showed 220 ps of false setup and hold misses in the AXI domain, so the SDC leaves it out.
  set ::flow_core_clock_only [expr {[llength $corners] > 1}]
  set ::stage_mode $mode
  set ::stage_sdc_deferred $defer_sdc
  if {!$defer_sdc} {
    read_stage_sdc
  }
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* DFFL* DHL* DLL*}
}

# Read the SDC of the loaded stage's mode
# With the tree built, at_mean_arrival takes as its reference the register nearest the mean clock arrival when the
# SDC is read. Read before any parasitics, it picks that register on cell delays alone: the lane of run 48 was then
# repaired against a register that sign-off does not choose, and missed setup by 15.1 ps at SS and hold by 16.1 ps
# at FF on its port paths. Sessions on a built tree therefore read the SDC after their parasitics, and set the
# parasitics again afterwards, since port loads set after them are timed wrongly until they are.
proc read_stage_sdc {{parasitics {}}} {
  global project_root level
  read_sdc $project_root/constraints/$level.$::stage_mode.sdc
  # Free scan_en again, so that its net is buffered and the shift paths are repaired with the functional ones.
  unset_case_analysis [get_ports scan_en]
  # scan_en is constant in every mode, so its own buffer tree is left out of setup and hold repair.
  set_false_path -from [get_ports scan_en]
  set ::stage_sdc_deferred 0
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
}

# Write a stage database
proc save_stage {stage} {
  global build_dir
  if {[info exists ::stage_sdc_deferred] && $::stage_sdc_deferred} {
    error "save_stage: the session never read its SDC (read_stage_sdc)"
  }
  write_db $build_dir/$stage.odb
  puts "wrote $build_dir/$stage.odb"
}

# Give every placed cell its row's orientation, and report how many were turned
proc fix_row_orientation {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
  }
  set flipped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" || ![dict exists $rows [lindex [$inst getLocation] 1]]} {
      continue
    }
    set row_orient [dict get $rows [lindex [$inst getLocation] 1]]
    set orient [$inst getOrient]
    set fixed [dict get {R0 {R0 R0 MY MY MX R0 R180 MY} MX {R0 MX MY R180 MX MX R180 R180}} $row_orient]
    set fixed [dict get $fixed $orient]
    if {$fixed ne $orient} {
      set location [$inst getLocation]
      $inst setOrient $fixed
      $inst setLocation {*}$location
      incr flipped
    }
  }
  puts "gave $flipped cells their row's orientation"
  return $flipped
}

# Keep the abstract's pin cutouts clear of the block's own wiring
# flow/abstract_pin_cutouts.py cuts each signal pin out of its layer's obstruction, three track pitches past the
# pin in x (one on M6) and two to each side in y, and the top routes into that room. Here the same rectangles become routing
# blockages on the pin's layer, except for a corridor along the pin's own track (the pin's height plus one
# pitch each side), so that the block reaches each pin straight along its track and no other net of the block
# runs where the top's wires end. The pitches are those of abstract_pin_cutouts.py.
proc keep_pin_cutouts_clear {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set pitches {M1 0.036 M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set depth_pitches {M6 1}
  set die [$block getDieArea]
  set cuts {}
  set corridors {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set pitch [expr {round([dict get $pitches $layer] * $dbu)}]
        # One pitch of clearance, so that the neighbour tracks are blocked and the pin keeps its spacing
        set spacing $pitch
        set depth [expr {([dict exists $depth_pitches $layer] ? [dict get $depth_pitches $layer] : 3) * $pitch}]
        set x1 [expr {max([$box xMin] - $depth, [$die xMin])}]
        set x2 [expr {min([$box xMax] + $depth, [$die xMax])}]
        dict lappend cuts $layer [list $x1 [expr {[$box yMin] - 2 * $pitch}] $x2 [expr {[$box yMax] + 2 * $pitch}]]
        dict lappend corridors $layer [list $x1 [expr {[$box yMin] - $spacing}] $x2 [expr {[$box yMax] + $spacing}]]
      }
    }
  }
  set count 0
  dict for {layer rects} $cuts {
    # Each cutout less every corridor of its layer
    set pieces $rects
    foreach corridor [dict get $corridors $layer] {
      lassign $corridor cx1 cy1 cx2 cy2
      set next {}
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
          lappend next $piece
          continue
        }
        if {$cy1 > $y1} { lappend next [list $x1 $y1 $x2 $cy1] }
        if {$cy2 < $y2} { lappend next [list $x1 $cy2 $x2 $y2] }
        set top [expr {max($y1, $cy1)}]
        set bottom [expr {min($y2, $cy2)}]
        if {$cx1 > $x1} { lappend next [list $x1 $top $cx1 $bottom] }
        if {$cx2 < $x2} { lappend next [list $cx2 $top $x2 $bottom] }
      }
      set pieces $next
    }
    set tech_layer [$tech findLayer $layer]
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
      incr count
    }
    puts "pin cutouts on $layer: [llength $rects] pins, [llength $pieces] routing blockages"
  }
  return $count
}

# Keep the top's wires off M7 over each block's M6 pin cut where they could drop into the cut
# In run 41 the three markers that the route repair left stood at u_lane2's north-east corner. The wire of
# commit_data[261] ran down M7 over the lane's M6 pin cut (x 224.912 and 225.040 um), changed track on a free M6 track
# between two pins inside the cut (over the lane M6 is free only there) and ended 5 nm from the obstruction at the
# cut's edge (224.880), M6 spacing and end of line; the M3 wire of _10078_ came down to the lowest M2 track in the
# band between the lane's obstruction (to 42.134 um in the lane) and its outline (42.660 um), and its via's M3 pad
# stood 17 nm above the obstruction, under the 18 nm spacing.
# So routing blockages go on each M7 track whose wire would stand between the cut's edge and the pins (one track wide,
# at a wire's spacing from the tracks over the pins, which reach the pins from above), over the cut's rows and 1 um
# beyond, less every supply strap on M7 with its spacing. A jog from an M7 track over the pins stays free, and ends
# 64 nm or more from the obstruction. Returns the blockages made.
# Tried on run 41's top after its repair (3 markers), one router run of 24 iterations each, 12 threads:
# - these M7 blockages: the M6 markers went, 2 left (_10078_ again on the lowest M2 track 0.7 um further west, and
#   net5752 against a VSS via stack on M3);
# - with V2 blockages over the lowest M2 track next to the M3 obstruction as well (the cut covered 1 nm, or whole):
#   4 left each time, _10078_'s via placed over the blockage;
# - blockages on every free M6 track inside the cut and on M3 over the band, within 2 um of the markers: the same two
#   wires moved just outside that reach (3 left); over the whole design from the first global route, with M5 in the
#   bands too: 13 after 11 iterations of the first detailed route (4 threads), shorts of other nets' wires with them;
# - M7 over the whole cut, pins included: about 300 markers at first, the pins' own vias from M7 within it.
proc keep_block_edges_clear {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [$tech findLayer M7]
  set m7_spacing [$m7 getSpacing]
  set m7_width [$m7 getWidth]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    error "keep_block_edges_clear: the block has no M7 track grid"
  }
  set m7_tracks [$grid getGridX]
  # Supply straps on M7
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M7"} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set created {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "keep_block_edges_clear: [$inst getName] is placed [$inst getOrient]; the blockages are written for R0"
    }
    lassign [$inst getLocation] ox oy
    set width [$master getWidth]
    set height [$master getHeight]
    set cut_x {}
    set cut_y {}
    set pin_x {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
            lappend pin_x [$box xMin]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M6" && [$box xMax] < $width} {
        lappend cut_x [$box xMax]
        lappend cut_y [$box yMin] [$box yMax]
      }
    }
    set rects {}
    if {[llength $cut_x] > 0 && [llength $pin_x] > 0} {
      set margin [expr {round(1.0 * $dbu)}]
      set cut_edge [expr {$ox + [tcl::mathfunc::min {*}$cut_x]}]
      set pin_edge [expr {$ox + [tcl::mathfunc::min {*}$pin_x]}]
      set y1 [expr {$oy + max(0, [tcl::mathfunc::min {*}$cut_y] - $margin)}]
      set y2 [expr {$oy + min($height, [tcl::mathfunc::max {*}$cut_y] + $margin)}]
      set x1 $cut_edge
      set x2 $pin_edge
      # Split along y around every strap that crosses the rectangle's x range, with the spacing
      set spans [list [list $y1 $y2]]
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx2 + $m7_spacing <= $x1 || $sx1 - $m7_spacing >= $x2} {
          continue
        }
        set next {}
        foreach span $spans {
          lassign $span a b
          if {$sy2 + $m7_spacing <= $a || $sy1 - $m7_spacing >= $b} {
            lappend next $span
            continue
          }
          if {$sy1 - $m7_spacing > $a} { lappend next [list $a [expr {$sy1 - $m7_spacing}]] }
          if {$sy2 + $m7_spacing < $b} { lappend next [list [expr {$sy2 + $m7_spacing}] $b] }
        }
        set spans $next
      }
      # One track wide on each M7 track whose wire would stand between the cut's edge and the pins, so that the
      # blockage keeps a wire's own spacing from the tracks over the pins, which reach the pins from above
      foreach track $m7_tracks {
        set x1 [expr {$track - $m7_width / 2}]
        set x2 [expr {$x1 + $m7_width}]
        if {$x2 <= $cut_edge || $x1 >= $pin_edge} {
          continue
        }
        foreach span $spans {
          lappend rects [list M7 $x1 [lindex $span 0] $x2 [lindex $span 1]]
        }
      }
    }
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      lappend created [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
      puts [format "block edge blockage at %s on %s: %.3f %.3f %.3f %.3f um" [$inst getName] $layer \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
  }
  return $created
}

# Signal nets with a global route guide on a blockage's layer over it, whose wires may stand there
proc nets_under_blockages {blockages} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage $blockages {
    set b [$blockage getBBox]
    lappend boxes [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set g [$guide getBox]
      set hit 0
      foreach box $boxes {
        lassign $box blayer x1 y1 x2 y2
        if {$blayer eq $layer && [$g xMax] > $x1 && [$g xMin] < $x2 && [$g yMax] > $y1 && [$g yMin] < $y2} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# Input pins of the hardened blocks (lane_master in the settings), as timer pins; none where the level has no block
proc block_input_pins {} {
  global lane_master
  set pins {}
  if {![info exists lane_master]} {
    return $pins
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "block_input_pins: no input pin of a $lane_master instance found"
  }
  return $pins
}

# Hold repair with the kit's delay cells
# The platform's *xp* bars the HB*xp67 delay cells, so hold repair strung BUFx2 cells: up to seven on one port
# input of the lane (run 18). They are allowed for hold repair only, in the regular-Vt flavor, where the
# settings ask for it, and barred again afterwards so that no other repair picks them.
# Hold at the hardened blocks' input pins is left to the hold change (flow/hold_eco.tcl) in every step that calls
# this repair. repair_timing -hold inserts one buffer master for every repair, the one with the best delay per area,
# which is HB4xp67: 36 ps at FF for a need of a few ps, and 104 ps at SS in front of a lane pin. On the top of run 83
# the route change put one before each se pin of u_lane2 (hold +3.9 ps at FF against its 10 ps margin), and that
# cell made the top's setup part at se_data[50] 565.8 ps against the split's 483 ps. The hold change gives each
# endpoint under its target the smallest delay cell that covers the need. The hold checks at those pins are set
# aside for this repair only and set back after it; the SDC that later stages and sign-off read keeps them.
proc repair_hold {args} {
  global hold_delay_cells
  set cells {}
  if {[info exists hold_delay_cells]} {
    set cells [get_lib_cells $hold_delay_cells]
    unset_dont_use $cells
  }
  set block_pins [block_input_pins]
  if {[llength $block_pins]} {
    set_false_path -hold -to $block_pins
    puts "repair_hold: [llength $block_pins] block input pins left to the hold change"
  }
  repair_timing -hold {*}$args
  if {[llength $block_pins]} {
    unset_path_exceptions -hold -to $block_pins
  }
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

# Put a buffer beside each hardened block's output pin whose net has a load over target ps of slew
# The design's slew limit is tightened to the target while the violators are listed, then set back to the kit's.
proc buffer_block_outputs {target buffer_cell} {
  if {[info commands sta_pin] eq ""} {
    source $::flow_dir/clock_balance.tcl
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    # The database keeps the brackets of flattened names escaped
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} {
      set db_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
    }
    if {$db_net eq "NULL"} {
      error "buffer_block_outputs: no database net for [get_full_name $net]"
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    dict set nets [$db_net getName] [list $net $driver]
  }
  set count 0
  dict for {name entry} $nets {
    lassign $entry net driver
    set db_net [$block findNet $name]
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta_pin $iterm]
      }
    }
    # Beside the pin, on the side away from the block's centre
    set pin_box [$driver getBBox]
    set block_box [[$driver getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set centre [expr {([$block_box xMin] + [$block_box xMax]) / 2.0 / $dbu}]
    set x [expr {$x > $centre ? $x + 1.0 : $x - 1.0}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads \
      -location [list $x $y] -buffer_name block_output_buffer -net_name block_output_net
    puts "buffered $name beside [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    incr count
  }
  return $count
}

# Global route again from scratch once every signal wire is stripped, where the settings ask for it
# (eco_fresh_global_route). On the old guides and those that the incremental router adds for the changed nets, the
# top's route change of run 52 still had 104 markers after 15 detailed-route iterations of 4 to 24 minutes; on a
# route from scratch the same edits routed clean in 13 iterations, 48 minutes on 8 threads (trial 54).
proc eco_global_route {name} {
  global eco_fresh_global_route report_dir
  if {![info exists eco_fresh_global_route] || !$eco_fresh_global_route} {
    return
  }
  grt::clear_route_guides
  pin_access
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/${name}_congestion_fresh.rpt
  puts "$name: global route again from scratch"
}

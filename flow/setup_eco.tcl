# Setup change on the routed database: threshold-voltage swaps on the paths that miss setup at SS
#
# The hold change routes every signal net again, and the route change's repair, made with its new nets estimated,
# can come out short once routed: at the top of run 30 the hold change's extraction read -12.2 ps at SS and
# -5.0 ps on a second endpoint, and shrinking delay cells left that one short by an estimated 7.0 ps. The kit's
# LVT, RVT and SLVT cells share one footprint and one set of pins, so this change swaps cells on the failing
# paths to their SLVT twin without moving or rerouting anything, and the stream then takes the new masters.
# It runs at SS in func with every clock as sign-off defines it; the final reports give hold at FF afterwards.
#
# Extraction rewrites the database's wires: saved after it, the top of run 30 lost the router's patches (30,573
# rectangles in the DEF before, 522 after) and sign-off read 9,771 Min_Area markers on M2. So the extraction runs
# in a session of its own (FLOW_STEP=extract) that saves nothing, and the change reads its SPEF.
#
# On a level with hardened blocks (lane_master in the settings), the change also swaps the top's cells on the paths
# whose top part misses the lane budget split (flow/lane_split.tcl). Three sessions before it save nothing: at SS in
# func the paths' cells are listed (FLOW_STEP=split_measure), then at FF in func and in scan_shift
# (FLOW_STEP=split_guard) each listed cell is swapped in memory and kept only where the hold slack through its
# outputs stays at eco_split_hold_guard ps or more; the change swaps the cells that both modes keep.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lane_split.tcl
set ::clock_tree_built 1
set step [expr {[info exists ::env(FLOW_STEP)] ? $::env(FLOW_STEP) : "change"}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
if {$step ni {extract split_measure split_guard change}} {
  error "setup_eco: unknown step $step"
}
if {$step ne "split_guard" && ($corner ne "SS" || $mode ne "func")} {
  error "setup_eco: step $step runs at SS in func, not at $corner in $mode"
}
load_stage route_hold $corner $mode 1
set block [ord::get_db_block]

set spef [file join $build_dir setup_eco_ss.spef]
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "wrote $spef; the database is not saved"
  exit
}
if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/route_hold.odb]} {
  error "setup_eco: $spef is missing or older than route_hold.odb, run the extract step first"
}
read_spef $spef
read_stage_sdc {read_spef $spef}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]
puts [format "extracted at %s in %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $mode [sta::worst_slack -max] \
  [sta::worst_slack -min]]

# The SLVT twin of a cell, or "" where the cell is a delay cell, a register, a clock-tree cell, already SLVT,
# or has no usable twin (the platform bars the *xp* and *x1p* sizes)
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return ""
  }
  if {[string match HB* $master] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] ||
      [string match {*x1p*} $master] || [string match {*xp*} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# The database instance of a timer instance name
proc db_inst_of {name} {
  set block [ord::get_db_block]
  set db_inst [$block findInst $name]
  if {$db_inst eq "NULL"} {
    set db_inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $db_inst
}

# Lane split steps: the listed cells, and the cells that a mode's hold at FF keeps
set split_file $build_dir/setup_eco_split.txt
set split_margin [expr {[info exists eco_split_margin] ? $eco_split_margin : 0.0}]
if {$step eq "split_measure"} {
  set stream [open $split_file.[pid] w]
  set listed {}
  foreach miss [lane_split_misses $split_margin] {
    lassign $miss pin part budget
    set cells {}
    foreach name [lane_split_path_drivers $pin $part $budget $split_margin] {
      set db_inst [db_inst_of $name]
      if {$db_inst eq "NULL" || [set twin [slvt_twin $db_inst]] eq ""} {
        continue
      }
      lappend cells $name
      if {![dict exists $listed $name]} {
        dict set listed $name 1
        puts $stream [list cell $name [[$db_inst getMaster] getName] [$twin getName]]
      }
    }
    puts $stream [list pin [get_full_name $pin] [format %.1f $part] $budget [llength $cells]]
    puts [format "split miss: %s top part %.1f ps against %s ps, %d cells with an SLVT twin on its paths" \
      [get_full_name $pin] $part $budget [llength $cells]]
  }
  close $stream
  file rename -force $split_file.[pid] $split_file
  puts "wrote $split_file: [dict size $listed] cells; the database is not saved"
  exit
}

# The listed cells of the split file as a dict of name -> {master twin}
proc split_cells {split_file} {
  if {![file exists $split_file]} {
    error "setup_eco: $split_file is missing, run the split_measure step first"
  }
  set stream [open $split_file]
  set cells {}
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "cell"} {
      dict set cells [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $stream
  return $cells
}

if {$step eq "split_guard"} {
  set guard $eco_split_hold_guard
  set cells [split_cells $split_file]
  set swapped {}
  dict for {name masters} $cells {
    set db_inst [db_inst_of $name]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] getName] ne [lindex $masters 0]} {
      error "setup_eco: listed cell $name is not a [lindex $masters 0] here"
    }
    $db_inst swapMaster [[ord::get_db] findMaster [lindex $masters 1]]
    lappend swapped $name
  }
  puts [format "split guard at %s in %s: %d listed cells swapped, hold WNS %.1f ps" $corner $mode [llength $swapped] \
    [sta::worst_slack -min]]
  # Swap back every cell with an output under the guard, until none is left
  set rejected {}
  for {set round 0} {$round < 10} {incr round} {
    set this_round 0
    foreach name $swapped {
      if {$name in $rejected} {
        continue
      }
      set db_inst [db_inst_of $name]
      set worst 1e30
      foreach iterm [$db_inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin_name "$name/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
          set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {$pin eq "NULL" || $pin eq ""} {
          # A pin that the timer does not find is not judged, so its cell keeps its master.
          puts "WARNING setup_eco: split guard finds no timer pin $pin_name"
          set worst -1e30
          break
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $guard} {
        $db_inst swapMaster [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
        lappend rejected $name
        incr this_round
        puts [format "split guard: %s kept as %s, hold slack %.1f ps at %s in %s under %s ps as SLVT" $name \
          [lindex [dict get $cells $name] 0] $worst $corner $mode $guard]
      }
    }
    if {$this_round == 0} {
      break
    }
  }
  set kept [lmap name $swapped {if {$name in $rejected} continue; set name}]
  set kept_file $build_dir/setup_eco_split_$mode.txt
  set stream [open $kept_file.[pid] w]
  foreach name $kept {
    puts $stream [list kept $name]
  }
  close $stream
  file rename -force $kept_file.[pid] $kept_file
  puts [format "split guard at %s in %s: %d of %d cells kept, hold WNS %.1f ps; wrote %s; the database is not saved" \
    $corner $mode [llength $kept] [llength $swapped] [sta::worst_slack -min] $kept_file]
  exit
}

set target [expr {[info exists eco_setup_target] ? $eco_setup_target : 0.0}]
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  set this_round 0
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$pin is_driver]} {
        continue
      }
      set db_inst [$block findInst [get_full_name $inst]]
      if {$db_inst eq "NULL"} {
        set db_inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $inst]]]
      }
      if {$db_inst eq "NULL"} {
        continue
      }
      set twin [slvt_twin $db_inst]
      if {$twin eq ""} {
        continue
      }
      puts "round $round: [$db_inst getName] [[$db_inst getMaster] getName] -> [$twin getName] on the path to\
        [get_full_name [get_property $path_end endpoint]] ([format %.1f [get_property $path_end slack]] ps)"
      $db_inst swapMaster $twin
      incr this_round
    }
  }
  incr swapped $this_round
  puts [format "round %d: %d cells swapped, setup WNS %.1f ps" $round $this_round [sta::worst_slack -max]]
  if {$this_round == 0} {
    break
  }
}
set left [llength [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000000 -endpoint_path_count 1]]
puts [format "setup change: %d cells swapped to SLVT, setup WNS %.1f ps, %d endpoints under %.1f ps" $swapped \
  [sta::worst_slack -max] $left $target]

# Lane split: swap the listed cells that hold at FF kept in both modes
if {[info exists lane_master]} {
  set cells [split_cells $split_file]
  set kept {}
  foreach kept_mode {func scan_shift} {
    set kept_file $build_dir/setup_eco_split_$kept_mode.txt
    if {![file exists $kept_file] || [file mtime $kept_file] < [file mtime $split_file]} {
      error "setup_eco: $kept_file is missing or older than $split_file, run the split_guard step in $kept_mode"
    }
    set stream [open $kept_file]
    set names {}
    foreach line [split [read $stream] "\n"] {
      if {[lindex $line 0] eq "kept"} {
        lappend names [lindex $line 1]
      }
    }
    close $stream
    dict set kept $kept_mode $names
  }
  set split_swapped 0
  dict for {name masters} $cells {
    if {$name ni [dict get $kept func] || $name ni [dict get $kept scan_shift]} {
      continue
    }
    set db_inst [db_inst_of $name]
    if {[[$db_inst getMaster] getName] ne [lindex $masters 0]} {
      continue
    }
    $db_inst swapMaster [[ord::get_db] findMaster [lindex $masters 1]]
    incr split_swapped
  }
  set left [lane_split_misses 0.0]
  foreach miss $left {
    lassign $miss pin part budget
    puts [format "split left: %s top part %.1f ps against %s ps" [get_full_name $pin] $part $budget]
  }
  puts [format "split change: %d of %d listed cells swapped to SLVT, %d lane pins over their top budget, setup WNS %.1f ps" \
    $split_swapped [dict size $cells] [llength $left] [sta::worst_slack -max]]
}

# Slew at SS on the final route
# The hold change routes every net again after its slew repair, and at the top of run 31 that left two pins over
# their limits at SS: place3357/A at 324.6 ps against 320 (driven by an INVx2 in RVT) and a lane pin at 101.3 ps
# against the view's 100. Each pin within eco_slew_check_margin percent of its limit has its net's driver swapped
# to the SLVT twin, which drives harder from the same footprint and pins, so nothing moves. An extraction of that
# route read place3357/A at 324.6 ps, as sign-off did. A pin whose driver has no twin is printed and left to sign-off.
proc slew_pins_near_limit {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 2000 -digits 2
  set report [sta::redirect_string_end]
  set near {}
  set parsed 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\((VIOLATED|MET)\))?\s*$} $line -> name limit \
           slew slack]} {
      incr parsed
      if {$slack < $limit * $margin / 100.0} {
        lappend near [list $name $limit $slew $slack]
      }
    }
  }
  if {$parsed == 0} {
    error "setup_eco: no line of the slew report was read:\n$report"
  }
  if {[llength $near] == $parsed} {
    puts "setup_eco: all $parsed pins listed are within the margin; more may be"
  }
  return $near
}

set margin [expr {[info exists eco_slew_check_margin] ? $eco_slew_check_margin : 2.0}]
set slew_swapped 0
for {set round 0} {$round < 2} {incr round} {
  set this_round 0
  foreach entry [slew_pins_near_limit $margin] {
    lassign $entry name limit slew slack
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      puts "slew: $name ($slew ps against $limit ps) has no net here; left to sign-off"
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} {
      set db_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
    }
    set driver [expr {$db_net eq "NULL" ? "NULL" : [$db_net getFirstOutput]}]
    if {$driver eq "NULL"} {
      puts "slew: $name ($slew ps against $limit ps) has no driving cell; left to sign-off"
      continue
    }
    set db_inst [$driver getInst]
    set twin [slvt_twin $db_inst]
    if {$twin eq ""} {
      puts "slew: $name ($slew ps against $limit ps): driver [$db_inst getName] [[$db_inst getMaster] getName] has no\
        SLVT twin; left to sign-off"
      continue
    }
    puts "slew: $name ($slew ps against $limit ps): driver [$db_inst getName] [[$db_inst getMaster] getName] ->\
      [$twin getName]"
    $db_inst swapMaster $twin
    incr this_round
  }
  incr slew_swapped $this_round
  if {$this_round == 0} {
    break
  }
}
set near [slew_pins_near_limit $margin]
puts [format "slew change: %d drivers swapped to SLVT, %d pins left within %.1f%% of their limits at SS, setup WNS %.1f ps" \
  $slew_swapped [llength $near] $margin [sta::worst_slack -max]]
foreach entry $near {
  puts "slew left: $entry"
}
# Top wires inside a lane's obstruction (flow/lane_obstructions.tcl) in the database that the final stage reads; the
# swaps move no wire, so these are the route repair's
if {[info exists lane_master]} {
  report_lane_obstruction_intrusions setup_eco [lane_obstruction_intrusions]
}
save_stage route_setup
file delete $spef

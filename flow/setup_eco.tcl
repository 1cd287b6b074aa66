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

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage route_hold SS func 1
set block [ord::get_db_block]

set spef [file join $build_dir setup_eco_ss.spef]
if {[info exists ::env(FLOW_STEP)] && $::env(FLOW_STEP) eq "extract"} {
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
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
puts [format "extracted at SS in func: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] \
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

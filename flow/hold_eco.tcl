# Hold change on the routed database
#
# The route change repairs hold with both corners loaded, where the AXI registers are timed by core_clk, and its
# repair leaves single endpoints that it cannot mend (RSZ-0064): 1.1 ps at FF on one scan input of the lane (run 24)
# and 11.3 ps at FF from rst_n into the AXI slave at the top (run 23). This change runs one corner a session, with
# every clock as sign-off defines it. The SS session lists the endpoints with little setup slack. The FF session
# puts one delay cell in front of each endpoint short of the hold target whose setup slack can carry the cell,
# places the new cells and routes the touched nets again.

source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
# With eco_slew_margin set, the SS session repairs slew on the extracted route and saves route_slew.odb, which the
# other sessions read instead of route.odb.
set slew_repair [expr {[info exists eco_slew_margin]}]
load_stage [expr {$slew_repair && $corner ne "SS" ? "route_slew" : "route"}] $corner $mode 1
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir hold_eco_[string tolower $corner].spef]
write_spef $spef
# Estimate every net before the extracted ones are read, so that the slew repair sizes its new buffers on an estimate
# of their nets' wire rather than on none: in run 31 it sized BUFx2 cells 44 um from lane pins on a wire-less load,
# and routed they read up to 101.3 ps against the pins' 100 ps.
if {$slew_repair && $corner eq "SS"} {
  estimate_parasitics -placement
}
read_spef $spef
read_stage_sdc {read_spef $spef}
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_en]
set_propagated_clock [all_clocks]
# The SS session's second slew pass reads the file again
if {!($slew_repair && $corner eq "SS")} {
  file delete $spef
}
puts [format "extracted at %s in %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $mode [sta::worst_slack -max] \
  [sta::worst_slack -min]]

# Repair slew at SS on the extracted route, place the changed cells and save route_slew.odb with the touched nets'
# wires removed; the FF session's routing puts them back
# The route change's repair_design works on estimates for the nets that it creates, and on the top of run 30 its
# buffers in front of lane pins reached up to 150 ps against the lanes' 100 ps once routed, beside three logic
# nets up to 447 ps (limit 320 ps): 40 pins over at SS in all, sign-off's electrical check among its failures.
# Names of the nets whose pins differ from the snapshot taken before the repair
proc changed_nets {net_pins} {
  global block
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}

# Copy of an SPEF file without the nets named in skip (names compared without escapes); returns the count left out
proc filter_spef {source target skip} {
  set drop {}
  foreach name $skip {
    dict set drop [string map {\\ ""} $name] 1
  }
  set in [open $source]
  set out [open $target w]
  set names {}
  set section header
  set keep 1
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
      set section nets
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ ""} $index]}]
      set keep [expr {![dict exists $drop $name]}]
      if {!$keep} {
        incr dropped
      }
    }
    if {$keep} {
      puts $out $line
    }
    if {$section eq "nets" && [string match {\*END*} $line]} {
      set keep 1
    }
  }
  close $in
  close $out
  return $dropped
}

# Changed nets on their global routes, every other net from the extracted file; returns a summary
proc read_mixed_parasitics {spef net_pins} {
  global build_dir
  set changed [changed_nets $net_pins]
  set names {}
  foreach net $changed {
    lappend names [$net getName]
  }
  estimate_parasitics -global_routing
  set filtered $build_dir/hold_eco_ss_unchanged.spef
  set dropped [filter_spef $spef $filtered $names]
  read_spef $filtered
  file delete $filtered
  return "[llength $changed] changed nets on their global routes ($dropped of them left out of the extracted file),\
    every other net extracted"
}

# Place the cells that a repair added or resized; every other cell stays where it is
proc place_repaired {masters} {
  global block
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement -incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  fix_row_orientation
  check_placement -verbose
  global_connect
  return [llength $changed]
}

# Repair slew at SS on the extracted route in two passes, place the changed cells and save route_slew.odb with the
# touched nets' wires removed; the FF session's routing puts them back
# The first pass sizes its new buffers on placement estimates of their nets. On the top of run 35 one of them, a
# BUFx16f in the middle of a net to 38 OA21x2 pins spread over 47 um, read 335.9 ps once routed against 320 ps,
# which the estimate had put under 320 / 1.3 = 246 ps. The second pass reads the first one's nets on their global
# routes (layers and detours included) and every other net extracted as before, and repairs again.
proc repair_routed_slew {spef} {
  global block eco_slew_margin block_output_slew_target block_output_buffer build_dir
  set net_pins {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set net_pins [$net getName] [lsort $pins]
  }
  # Pass 1 on the extracted route, the new nets on placement estimates
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin 20
  if {[info exists block_output_slew_target]} {
    buffer_block_outputs $block_output_slew_target $block_output_buffer
  }
  puts "slew repair pass 1: [place_repaired $masters] cells added or resized"
  global_route -end_incremental

  # Pass 2: the changed nets on their global routes, every other net extracted
  # repair_design would rebuild the global-route tree of every net, and the routed database's guides leave some
  # unchanged nets without one (RSZ-0074 on a 3-pin net of the top in a trial of run 35's database), so each net
  # with a pin over the margin is repaired alone.
  puts "slew repair pass 2: [read_mixed_parasitics $spef $net_pins]"
  set target [expr {320.0 / (1 + $eco_slew_margin / 100.0)}]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set over {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        # get_nets takes pins only (STA-0100 on a port in trial 74's SS session), so a port's net comes from its
        # block terminal
        set bterm [$block findBTerm $name]
        set net [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL" ? [get_nets -quiet [[$bterm getNet] getName]] : ""}]
      } else {
        puts "WARNING hold_eco: slew report names '$name', which is neither a pin nor a port; not repaired"
        continue
      }
      if {$net ne "" && ![dict exists $over [get_full_name $net]]} {
        dict set over [get_full_name $net] $slew
      }
    } elseif {[regexp {VIOLATED} $line]} {
      puts "WARNING hold_eco: unread line of the slew report, not repaired: $line"
    }
  }
  puts [format "slew repair pass 2: %d nets with a pin over %.1f ps" [dict size $over] $target]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The repair sizes its buffers on the wire model of the platform (32 ohm/um), under which these nets pass, so it
  # gets a cap on wire length: run 35's net5708 read 310.5 ps on its global route, its 38 loads 30 to 54 um from
  # the driver in two groups, and a trial with no cap inserted no buffer on any of the seven nets it listed.
  set max_wire [expr {[info exists eco_slew_pass2_max_wire] ? $eco_slew_pass2_max_wire : 20}]
  global_route -start_incremental
  # A net whose global route no longer reaches its pins stops the repair with RSZ-0074: on the top of trial 54, after
  # the route change's global route from scratch, net4341 (62 loads) was found routed to 1 pin. Such a net is
  # repaired after the others on the placement estimate.
  set unrouted {}
  dict for {name slew} $over {
    # A clock net is left to the tree: on trial 64's top the pass buffered clk between its port and the tree's root,
    # and sign-off then read 142.7 ps of port skew against 47.2 and setup -46.9 ps at SS.
    if {[[sta::sta_to_db_net [get_nets $name]] getSigType] eq "CLOCK"} {
      puts "slew repair pass 2: $name, $slew ps, is a clock net and is left to the tree"
      continue
    }
    puts "slew repair pass 2: $name, $slew ps"
    if {[catch {rsz::repair_net_cmd [get_nets $name] [sta::distance_ui_sta $max_wire] $eco_slew_margin 20} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      lappend unrouted $name
      puts "slew repair pass 2: $name has no global route to its pins ($message)"
    }
  }
  if {[llength $unrouted]} {
    estimate_parasitics -placement
    foreach name $unrouted {
      rsz::repair_net_cmd [get_nets $name] [sta::distance_ui_sta $max_wire] $eco_slew_margin 20
      puts "slew repair pass 2: $name repaired on the placement estimate"
    }
  }
  puts "slew repair pass 2: [place_repaired $masters] cells added or resized"
  global_route -end_incremental
  puts "after pass 2: [read_mixed_parasitics $spef $net_pins]"
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators -digits 1
  set_max_transition 320 [current_design]
  file delete $spef
  set touched 0
  foreach net [changed_nets $net_pins] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "slew repair: $touched nets changed their pins and lost their wires until the FF session routes them"
  save_stage route_slew
}

# Hold target of an endpoint at FF
# The lanes' timing views carry one arc per output pin, from the latest path to it, so at the top the hold
# of a path from a lane output reads better than flat timing: at FF, u_lane3's nbr_req_data into
# u_nbr_arbiter read -7.3 ps in flat timing where the top's change had met its 6 ps target (run 34). The endpoints
# that a lane's output reaches get eco_block_output_hold_extra ps more (the SRAMs' views time each path).
set block_output_endpoints {}
if {[info exists eco_block_output_hold_target_ss] && ![info exists eco_block_output_hold_extra]} {
  set eco_block_output_hold_extra 0
}
if {[info exists eco_block_output_hold_extra]} {
  set block_outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend block_outputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  foreach pin [get_fanout -from $block_outputs -endpoints_only -flat] {
    dict set block_output_endpoints [get_full_name $pin] 1
  }
  puts "[dict size $block_output_endpoints] endpoints behind [llength $block_outputs] lane outputs get\
    $eco_block_output_hold_extra ps more hold target"
  set listed_target [expr {$eco_hold_target + $eco_block_output_hold_extra}]
} else {
  set listed_target $eco_hold_target
}
proc hold_target {name} {
  if {[dict exists $::block_output_endpoints $name]} {
    return [expr {$::eco_hold_target + $::eco_block_output_hold_extra}]
  }
  return $::eco_hold_target
}

# Hold target at SS of the endpoints behind the lanes' outputs
# The same one arc per output reads better at SS too: in run 40 the top's sign-off read the 18 nbr_req_data paths
# into u_nbr_arbiter 27.6 to 31.6 ps better than flat timing at SS (request_data[18]: top +14.4 ps, flat -16.5 ps),
# where no session of this change looked. The SS session lists those endpoints under eco_block_output_hold_target_ss,
# and the FF session gives each a delay cell long enough at SS as well.
set ss_hold_file $build_dir/hold_eco_hold_ss.txt
if {$corner eq "SS" && $mode eq "func"} {
  file delete $ss_hold_file
  if {[info exists eco_block_output_hold_target_ss]} {
    set stream [open $ss_hold_file w]
    set listed 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $eco_block_output_hold_target_ss \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $block_output_endpoints $name]} {
        puts $stream "$name [get_property $path_end slack]"
        incr listed
      }
    }
    close $stream
    puts "wrote $listed endpoints behind lane outputs under $eco_block_output_hold_target_ss ps of hold slack at SS\
      to $ss_hold_file"
  }
}

# Setup slack at SS of every endpoint that a delay cell could break
set guard_file $build_dir/hold_eco_setup_ss.txt
if {$corner eq "SS"} {
  set stream [open $guard_file w]
  set listed 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_guard -group_path_count 1000000 \
      -endpoint_path_count 1] {
    puts $stream "[get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
    incr listed
  }
  close $stream
  puts "wrote $listed endpoints under $eco_setup_guard ps of setup slack to $guard_file"

  # Delay cells on every path that misses setup, from the endpoint back
  set stream [open $build_dir/hold_eco_setup_cells_ss.txt w]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$pin is_driver]} {
        continue
      }
      set cell [$inst liberty_cell]
      if {$cell ne "NULL" && [string match HB* [$cell name]]} {
        lappend cells [get_full_name $inst]
      }
    }
    puts $stream "[get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $cells"
    puts "setup miss [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] ps, delay cells: $cells"
  }
  close $stream
  if {$slew_repair} {
    repair_routed_slew $spef
  }
  exit
}
# Hold slack at FF in scan_shift of every endpoint under its target
set shift_file $build_dir/hold_eco_shift_ff.txt
if {$mode eq "scan_shift"} {
  set stream [open $shift_file w]
  set listed 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $listed_target -group_path_count 1000000 \
      -endpoint_path_count 1] {
    puts $stream "[get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
    incr listed
  }
  close $stream
  puts "wrote $listed endpoints under $listed_target ps of hold slack in scan_shift to $shift_file"
  set stream [open $build_dir/hold_eco_shift_cells_ff.txt w]
  foreach inst [get_cells -quiet -filter "ref_name =~ HB*"] {
    puts $stream "[get_full_name $inst] [get_property [get_pins -of_objects $inst -filter {direction == output}] slack_min]"
  }
  close $stream
  exit
}
if {![file exists $guard_file]} {
  error "hold_eco: $guard_file is missing, run the SS session first"
}
set setup_slack {}
set stream [open $guard_file]
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    error "hold_eco: unreadable line '$line' in $guard_file"
  }
  dict set setup_slack [lindex $line 0] [lindex $line 1]
}
close $stream

set shift_slack {}
if {![file exists $shift_file]} {
  error "hold_eco: $shift_file is missing, run the scan_shift session first"
}
set stream [open $shift_file]
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    error "hold_eco: unreadable line '$line' in $shift_file"
  }
  dict set shift_slack [lindex $line 0] [lindex $line 1]
}
close $stream

# Delay cells by their delay at FF under a light load
# The SS delay is up to 2.3 times as long, so an endpoint needs that much setup slack and 5 ps more.
set delay_cells {HB1xp67_ASAP7_75t_R 13 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 36}

# Choose a cell for every endpoint under the target in either mode
set hold_slack $shift_slack
foreach path_end [find_timing_paths -path_delay min -slack_max $listed_target -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set name [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $hold_slack $name] || $slack < [dict get $hold_slack $name]} {
    dict set hold_slack $name $slack
  }
}
# Endpoints behind lane outputs under their SS target (written by the SS session), with their SS slack
set ss_hold_slack {}
if {[info exists eco_block_output_hold_target_ss]} {
  if {![file exists $ss_hold_file]} {
    error "hold_eco: $ss_hold_file is missing, run the SS session first"
  }
  set stream [open $ss_hold_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "hold_eco: unreadable line '$line' in $ss_hold_file"
    }
    dict set ss_hold_slack [lindex $line 0] [lindex $line 1]
    if {![dict exists $hold_slack [lindex $line 0]]} {
      # Its FF slack is at or above the listed target, so only the SS need counts
      dict set hold_slack [lindex $line 0] [hold_target [lindex $line 0]]
    }
  }
  close $stream
  puts "[dict size $ss_hold_slack] endpoints behind lane outputs under $eco_block_output_hold_target_ss ps at SS"
}
# Delay cells by their delay at SS under a light load (the kit's SS tables at 10 ps of input slew and 0.36 fF, with
# the early cell derate of 0.95)
set delay_cells_ss {HB1xp67_ASAP7_75t_R 23 HB2xp67_ASAP7_75t_R 36 HB3xp67_ASAP7_75t_R 50 HB4xp67_ASAP7_75t_R 65}
set edits {}
set left {}
dict for {name slack} $hold_slack {
  set need [expr {[hold_target $name] - $slack + 2}]
  set need_ss [expr {[dict exists $ss_hold_slack $name] ? \
    $eco_block_output_hold_target_ss - [dict get $ss_hold_slack $name] + 2 : 0}]
  if {$slack >= [hold_target $name] && $need_ss <= 2} {
    continue
  }
  set chosen ""
  foreach {cell delay} $delay_cells {cell_ss delay_ss} $delay_cells_ss {
    if {$delay >= $need && $delay_ss >= $need_ss} {
      set chosen [list $cell]
      set chosen_delay $delay
      break
    }
  }
  # Where eco_delay_chain is set, an endpoint that one cell cannot mend gets the longest cell and the shortest one
  # that covers the rest, in series: on the top of trial 74, after the commit logic had moved next to the master
  # table's SRAMs, eight of their wd_in pins read -28.2 to -36.5 ps at FF against a target of 24 ps.
  if {$chosen eq "" && [info exists eco_delay_chain] && $eco_delay_chain} {
    lassign [lrange $delay_cells end-1 end] long long_delay
    lassign [lrange $delay_cells_ss end-1 end] long_ss long_delay_ss
    foreach {cell delay} $delay_cells {cell_ss delay_ss} $delay_cells_ss {
      if {$long_delay + $delay >= $need && $long_delay_ss + $delay_ss >= $need_ss} {
        set chosen [list $long $cell]
        set chosen_delay [expr {$long_delay + $delay}]
        break
      }
    }
  }
  set room [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $eco_setup_guard}]
  set pin [sta::find_pin $name]
  if {$chosen eq ""} {
    lappend left "$name: hold slack $slack ps needs more delay cells than the change places"
  } elseif {$pin eq "NULL" || $pin eq ""} {
    lappend left "$name: no such pin"
  } elseif {$room < 2.3 * $chosen_delay + 5} {
    lappend left "$name: hold slack $slack ps, setup slack $room ps at SS cannot carry $chosen"
  } else {
    lappend edits [list $name $pin $chosen $slack $room]
    if {[dict exists $ss_hold_slack $name]} {
      puts [format "%s: hold slack %.1f ps at SS against %s ps, %s" $name [dict get $ss_hold_slack $name] \
        $eco_block_output_hold_target_ss $chosen]
    }
  }
}
foreach line $left {
  puts "left: $line"
}

# Give back setup where a delay cell of the route change overshoots
# The route change repairs hold with the new nets estimated, and a delay cell behind a merge of two paths can
# then cost the other path its setup once routed (u_commit_path.write_data[70], -41.9 ps at SS in run 28). Each
# delay cell on a failing setup path is swapped for a smaller one as far as its hold slack at FF in both modes
# allows, until the path's estimated gain at SS covers the miss. Each candidate is tried in place and its hold
# slack read again on the extracted nets: run 36 judged the swaps by the table's light-load delays, took HB4 to
# HB1 on 33.2 ps of slack for a table saving of 23 ps, and sign-off read -2.9 ps at FF. Sign-off reads hold at FF
# up to about 10 ps below this session on such paths (runs 35 and 36), and unlike a new cell, whose table delay
# leaves it some room, a measured swap keeps none: a swap must leave the hold target plus giveback_hold_margin.
set giveback_hold_margin [expr {[info exists eco_giveback_hold_margin] ? $eco_giveback_hold_margin : 8}]
set giveback_floor [expr {$eco_hold_target + $giveback_hold_margin}]
global_route -start_incremental
set shift_cell_slack {}
set stream [open $build_dir/hold_eco_shift_cells_ff.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  if {[llength $line] == 2 && [string is double [lindex $line 1]]} {
    dict set shift_cell_slack [lindex $line 0] [lindex $line 1]
  } elseif {$line ne ""} {
    error "hold_eco: unreadable line '$line' in hold_eco_shift_cells_ff.txt"
  }
}
close $stream
set delay_of [dict create {*}$delay_cells]
proc output_hold_slack {name} {
  set slack [get_property [get_pins -of_objects [get_cells $name] -filter {direction == output}] slack_min]
  if {![string is double -strict $slack]} {
    error "hold_eco: no hold slack on the output of $name ('$slack')"
  }
  return $slack
}
set swapped {}
set stream [open $build_dir/hold_eco_setup_cells_ss.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} {
    continue
  }
  set endpoint [lindex $line 0]
  set deficit [expr {2 - [lindex $line 1]}]
  foreach name [lrange $line 2 end] {
    if {$deficit <= 0} {
      break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $swapped} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $delay_of $master]} {
      continue
    }
    set func_slack [output_hold_slack $name]
    set slack $func_slack
    if {[dict exists $shift_cell_slack $name]} {
      set slack [expr {min($slack, [dict get $shift_cell_slack $name])}]
    }
    # Smallest first; keep the first whose measured loss leaves the target in both modes
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay >= [dict get $delay_of $master]} {
        break
      }
      replace_cell [get_cells $name] [get_lib_cells $cell]
      set lost [expr {$func_slack - [output_hold_slack $name]}]
      if {$slack - $lost >= $giveback_floor} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell [get_cells $name] [get_lib_cells $master]
      puts "setup: $name ($master) on the path to $endpoint keeps its size, hold slack $slack ps at FF"
      continue
    }
    lappend swapped $name
    set deficit [expr {$deficit - 2.3 * $lost}]
    puts [format "setup: %s %s -> %s on the path to %s (hold slack %.1f ps at FF, %.1f ps after)" $name $master \
      $chosen $endpoint $slack [expr {$slack - $lost}]]
  }
  if {$deficit > 0} {
    puts [format "setup: %s still short by an estimated %.1f ps" $endpoint $deficit]
  }
}
close $stream

# Put each cell next to its load pin
set count 0
foreach edit $edits {
  lassign $edit name pin cells slack room
  # An output port takes the cell between its driver and the port, next to the port
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "hold_eco: $name is neither a cell pin nor a port"
    }
    set box [$bterm getBBox]
    lassign [list [expr {[$box xMin] + [$box xMax] >= 0}] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]] found x y
  }
  if {!$found} {
    error "hold_eco: pin $name has no shape"
  }
  set dbu [$block getDbUnitsPerMicron]
  # Each cell goes between the last one and the load pin
  foreach cell $cells {
    incr count
    unset_dont_use [get_lib_cells $cell]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_$count -net_name hold_eco_net_$count
    set_dont_use [get_lib_cells $cell]
    puts [format "hold_eco_%d: %s before %s (hold %.1f ps at FF, setup %.1f ps at SS)" $count $cell $name $slack $room]
  }
}
puts "$count delay cells, [llength $left] endpoints left, [llength $swapped] delay cells made smaller"
if {$count == 0 && [llength $swapped] == 0} {
  global_route -end_incremental
  save_stage route_hold
  exit
}

# Place the new cells; every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  if {![string match hold_eco_* [$inst getName]] && [$inst getName] ni $swapped && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
fix_row_orientation
check_placement -verbose
global_connect

# Route every signal net again on its guides
# With only the touched nets' wires stripped, the router's first pass found close to a million markers against
# the wires it kept (run 27), so every signal wire goes, as in the route change, and the guides stay.
global_route -end_incremental -congestion_report_file $report_dir/hold_eco_congestion.rpt
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "stripped the wires of $stripped nets"
set iterations [expr {[info exists droute_end_iter] ? [list -droute_end_iter $droute_end_iter] : {}}]
detailed_route -output_drc $report_dir/hold_eco_drc.rpt -output_maze $build_dir/logs/hold_eco_maze.log -verbose 1 \
  {*}$iterations
set antennas [check_antennas -report_file $report_dir/hold_eco_antennas.rpt]
puts "antenna violations after the change: $antennas"
# Top wires inside a lane's obstruction (flow/lane_obstructions.tcl), which the route repair takes up
if {[info exists lane_master]} {
  report_lane_obstruction_intrusions hold_eco [lane_obstruction_intrusions]
}

save_stage route_hold

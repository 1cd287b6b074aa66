# Engineering change on the routed database: slew and hold repair with extracted parasitics
#
# The routed lane of run 15 missed hold by 8.8 ps at FF on 6 scan-in pins and left 23 data pins over the 320 ps
# slew limit at SS, figures that only extraction shows. This stage extracts the routed database, reads the
# parasitics for each corner, repairs slew, setup and hold, places only the new and resized cells, and routes every
# signal net again: on the guides of the old global route and of the incremental one, or, where the settings set
# eco_fresh_global_route (the top), on a global route from scratch.

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage route {SS FF} func 1
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extract once and read the parasitics into each corner
# With several corners loaded, parasitics read without -corner serve one corner only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir route_eco.spef]
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_stage_sdc {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
file delete $spef
set_propagated_clock [all_clocks]
puts [format "extracted: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Balance the clock branches on the routed clock, where the settings ask for it
# The tree's branches were balanced on the placement estimate, which at the top left the SRAM taps 118 ps ahead of
# the registers once routed (run 16). Each early branch root gets delay buffers from the extracted arrivals, in
# one round, since an estimate for the new nets would replace the extracted parasitics of every net.
if {[info exists eco_clock_balance] && $eco_clock_balance} {
  source $flow_dir/clock_balance.tcl
  set register_mean [register_mean_arrival]
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists lane_master] && $master eq $lane_master} {
      set insertion [block_insertion_delay [string map {%corner% ss} [lindex $macro_libs end]]]
      # A block whose clk pin has a driver of its own (flow/cts.tcl) is delayed in front of that driver
      set driver [[[$inst findITerm clk] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match clock_block_drive_* [[$driver getInst] getName]]} {
        lappend branches [list [[$driver getInst] getName]/A [list lane [$inst getName]/clk] $insertion]
      } else {
        lappend branches [list [$inst getName]/clk lane $insertion]
      }
    } elseif {[string match ICG* $master]} {
      lappend branches [list [$inst getName]/CLK [branch_register_pins [[$inst findITerm GCLK] getNet]] 0.0]
    } elseif {$master in $sram_masters} {
      foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match clock_sram_tap_* [[$driver getInst] getName]]} {
          lappend branches [list [[$driver getInst] getName]/A [list [sta_pin $iterm]] 0.0]
        } else {
          lappend branches [list [get_full_name [sta_pin $iterm]] [list [sta_pin $iterm]] 0.0]
        }
      }
    }
  }
  set branches [lsort -unique -index 0 $branches]
  puts [format "register mean arrival %.1f ps at SS as routed, %d branches" $register_mean [llength $branches]]
  set inserted [balance_branches $branches $register_mean 1 {}]
  puts "inserted $inserted clock delay buffers"
}

# Note each cell's master and every net's pins before the edits
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# Repair
# Slew aims 20% under the limits, setup is repaired to zero on the extracted paths, and hold holds eco_hold_margin.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
# A load behind a hardened block's output pin that stays over the slew target gets a buffer beside that pin
# repair_design left u_lane2/commit_data[55], a weak lane output on 31.8 fF of routed wire, at 338.5 ps on
# _13889_/A2 at SS (limit 320 ps) from the route to sign-off (run 29).
if {[info exists block_output_slew_target]} {
  set buffered [buffer_block_outputs $block_output_slew_target $block_output_buffer]
  puts "buffered $buffered block output nets over $block_output_slew_target ps"
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_buffer_percent 2
# Hold at the lanes' input pins is left to the hold change (flow/common.tcl, repair_hold)
repair_hold -hold_margin $eco_hold_margin -max_buffer_percent 5
puts [format "after repair: setup WNS %.1f ps, hold WNS %.1f ps (parasitics of new nets estimated)" [sta::worst_slack -max] [sta::worst_slack -min]]

# The cells that the edits added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "[llength $changed] cells added or resized"

# Place the changed cells; every other cell stays where it is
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

# Count the nets that the edits touched
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [lsort $pins]} {
    incr touched
  }
}
puts "$touched nets changed their pins"

global_route -end_incremental -congestion_report_file $report_dir/route_eco_congestion.rpt

# Route every signal net again on its guides
# With only the touched nets' wires stripped, the router stopped on a broken net that the edits had not touched
# (checkConnectivity, run 15), so every signal wire goes and the guides stay.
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
eco_global_route route_eco
# The router stops after droute_eco_end_iter iterations where the settings give it, since the hold change strips
# every signal wire and routes the top again.
set end_iter [expr {[info exists droute_eco_end_iter] ? $droute_eco_end_iter :
  [info exists droute_end_iter] ? $droute_end_iter : ""}]
set iterations [expr {$end_iter ne "" ? [list -droute_end_iter $end_iter] : {}}]
detailed_route -output_drc $report_dir/route_eco_drc.rpt -output_maze $build_dir/logs/route_eco_maze.log -verbose 1 \
  {*}$iterations
set antennas [check_antennas -report_file $report_dir/route_eco_antennas.rpt]
puts "antenna violations after the change: $antennas"
# Top wires inside a lane's obstruction (flow/lane_obstructions.tcl), counted for the log: the hold change routes
# every signal net again
if {[info exists lane_master]} {
  report_lane_obstruction_intrusions route_eco [lane_obstruction_intrusions]
}

save_stage route

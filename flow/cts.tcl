# Clock tree and post-tree repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_balance.tcl
source $flow_dir/clock_leaves.tcl
load_stage place {SS FF}
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6 at about 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flip-flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "disconnected [llength $sram_clocks] SRAM clock pins"

# Build the tree
repair_clock_inverters
# Smaller leaf clusters where the settings ask for them: leaves of up to 19 flip-flops reached 64.9 ps of
# clock-pin slew at the typical corner in the lane (limit 60 ps).
set cluster_options {}
if {[info exists cts_cluster_size]} {
  lappend cluster_options -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
}
# A leaf buffer of its own size where the settings give one; the tree's other levels keep clock_buffer
if {[info exists cts_leaf_buffer]} {
  lappend cluster_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list $clock_buffer -root_buf $clock_buffer {*}$cluster_options
if {[info exists cts_leaf_max_span]} {
  split_wide_leaves $cts_leaf_max_span
}

# Find the nets below a net that clock flip-flops, through the tree's buffers only
proc leaf_nets {net} {
  set leaves {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      # Dummy loads from the tree builder have no output net.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend branches $output
      }
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set leaf 1
    }
  }
  if {[info exists leaf]} {
    lappend leaves $net
  }
  foreach branch $branches {
    lappend leaves {*}[leaf_nets $branch]
  }
  return $leaves
}

# The output net of the first buffer of the tree above a net, through the tree's buffers only
proc tree_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set above [[[$driver getInst] findITerm A] getNet]
    set above_driver [$above getFirstOutput]
    if {$above_driver eq "NULL" || ![string match BUF* [[[$above_driver getInst] getMaster] getName]]} {
      return $net
    }
    set net $above
  }
}

# Hang each SRAM clock pin on the nearest leaf of the register tree
set sram_taps {}
foreach entry $sram_clocks {
  lassign $entry iterm net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      lassign [list $x $y] leaf_x leaf_y
    } else {
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {[info exists sram_tap_distance] && $best_distance > $sram_tap_distance * [$block getDbUnitsPerMicron]} {
    # A far leaf carries the wire to the SRAM and is slowed with all its flip-flops: at the top, a leaf 101 um
    # away clocked a neighbor SRAM 170 ps after the registers' mean at the fast corner. Such a pin gets a buffer
    # of its own beside it, fed from the net above that leaf and delayed to the mean by the balancing below.
    # Fed from the tree's root, the top's taps needed 15 delay buffers each (333 ps) on the placement estimate and
    # were 118 ps early once routed (run 16), so they take the leaf buffer's own input, one level above the registers.
    set leaf_driver [$best getFirstOutput]
    if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      set root_net [[[$leaf_driver getInst] findITerm A] getNet]
    } else {
      set root_net [tree_root_net $best]
    }
    set name clock_sram_tap_[llength $sram_taps]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    set tap_net [odb::dbNet_create $block $name]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $root_net
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
    $tap setLocation [expr {$x - 2 * [$block getDbUnitsPerMicron]}] $y
    $tap setPlacementStatus PLACED
    lappend sram_taps [list $tap $iterm]
    puts [format "hung %s/%s on its own tap from %s; the nearest leaf was %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$root_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    continue
  }
  $iterm connect $best
  puts [format "hung %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Feed the leaves beyond the SRAM row from taps of their own
# The tree builder keeps its buffers off the SRAMs, so the lane's east strip hung on taps west of the SRAM row
# by 70 um wires and was clocked up to 60 ps after the registers' mean (the specification allows 47 ps at the
# port registers). Its leaf buffers are moved onto new taps in the strip, fed from the root's net, and the
# balancing below delays those taps to the mean.
set east_taps {}
if {[info exists east_clock_taps] && $east_clock_taps > 0} {
  set sram_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
    }
  }
  set east_leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [lindex [$inst getLocation] 0] > $sram_east} {
      lappend east_leaves [list [lindex [$inst getLocation] 1] $inst]
    }
  }
  set east_leaves [lmap entry [lsort -integer -index 0 $east_leaves] {lindex $entry 1}]
  set root_net [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
  set buffer_master [[ord::get_db] findMaster $clock_buffer]
  set per_tap [expr {int(ceil([llength $east_leaves] / double($east_clock_taps)))}]
  set strip_x [expr {($sram_east + [[$block getCoreArea] xMax]) / 2}]
  set parents {}
  for {set tap 0} {$tap < $east_clock_taps} {incr tap} {
    set group [lrange $east_leaves [expr {$tap * $per_tap}] [expr {($tap + 1) * $per_tap - 1}]]
    if {![llength $group]} {
      continue
    }
    set inst [odb::dbInst_create $block $buffer_master clock_east_tap_$tap]
    set net [odb::dbNet_create $block clock_east_$tap]
    $net setSigType CLOCK
    [$inst findITerm A] connect $root_net
    [$inst findITerm Y] connect $net
    set y 0
    foreach leaf $group {
      set iterm [$leaf findITerm A]
      lappend parents [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      set y [expr {$y + [lindex [$leaf getLocation] 1]}]
    }
    $inst setLocation [expr {round($strip_x)}] [expr {round($y / double([llength $group]))}]
    $inst setPlacementStatus PLACED
    lappend east_taps $inst
    puts "east tap $tap feeds [llength $group] leaves"
  }
  # Remove tree buffers left without loads, up the tree
  # The nets go by name, since a parent net can lose its last load and go in the same round as its child, and the
  # timer deletes the cells so that it keeps no pin of them (odb alone left one to crash repair_design).
  set parents [lsort -unique [lmap net $parents {$net getName}]]
  while {[llength $parents]} {
    set next {}
    foreach name $parents {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1 || ![[lindex [$net getITerms] 0] isOutputSignal]} {
        continue
      }
      set driver [[lindex [$net getITerms] 0] getInst]
      set driver_name [$driver getName]
      lappend next [[[$driver findITerm A] getNet] getName]
      puts "removed $driver_name, left without loads"
      delete_instance [get_cells $driver_name]
      delete_net [get_nets $name]
    }
    set parents [lsort -unique $next]
  }
}

# Drive each hardened block's clock pin from a clock buffer of its own beside the pin
# The balancing below puts its delay buffers (BUFx2) in front of the block's clk pin, so the last of them drove the
# block's clock wire, 26.4 fF from its pin to its root buffer in the lane's SPEF, alone. The timing view lumps that
# wire at the pin (27.56 fF at SS): in run 39 the top's sign-off on the views read the clock at u_lane1/clk 28 ps
# later than flat timing, which missed hold at SS by 4.2 ps behind nbr_req_data[16] where the views passed. A
# clock buffer at the pin drives the wire through a small resistance, so lumped and distributed load read alike,
# and the BUFx2 chain goes in front of it. Its arrival is still measured at the block's clk pin.
set block_drivers {}
if {[info exists lane_master]} {
  set clock_master [[ord::get_db] findMaster $clock_buffer]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set name clock_block_drive_[llength $block_drivers]
    set driver [odb::dbInst_create $block $clock_master $name]
    set driver_net [odb::dbNet_create $block $name]
    $driver_net setSigType CLOCK
    $iterm disconnect
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driver_net
    $iterm connect $driver_net
    # Beside the pin, outside the block: east of a pin on the block's east edge, west of one on its west edge
    set pin_box [$iterm getBBox]
    set block_box [$inst getBBox]
    set width [$clock_master getWidth]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$clock_master getHeight] / 2}]
    if {[$pin_box xMax] >= [$block_box xMax]} {
      set x [expr {[$block_box xMax] + round(0.5 * $dbu)}]
    } else {
      set x [expr {[$block_box xMin] - round(0.5 * $dbu) - $width}]
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend block_drivers [list $driver $inst]
    puts [format "%s drives %s/clk from %.3f, %.3f um" $name [$inst getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
  }
}

# Find the branches that the tree builder left off the registers' mean arrival
# It balances gated branches and hardened blocks coarsely, so each branch root is moved by a chain of buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [register_mean_arrival]
set branches {}
set port_taps {}
if {[info exists clock_port_tap_threshold]} {
  set port_taps [port_register_taps $clock_port_tap_levels $cts_leaf_max_span $register_mean $clock_port_tap_threshold \
    $clock_port_tap_skip_gates]
}
foreach entry $port_taps {
  lassign $entry inst iterms
  lappend branches [list [$inst getName]/A [lmap iterm $iterms {sta_pin $iterm}] 0.0]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists lane_master] && $master eq $lane_master} {
    # Allow for the routed clock wire to the block, which the placement estimate understates
    set insertion [block_insertion_delay [string map {%corner% ss} [lindex $macro_libs end]]]
    if {[info exists block_clock_allowance]} {
      set insertion [expr {$insertion + $block_clock_allowance}]
    }
    set root [$inst getName]/clk
    foreach entry $block_drivers {
      if {[lindex $entry 1] eq $inst} {
        set root [[lindex $entry 0] getName]/A
      }
    }
    lappend branches [list $root [list lane [$inst getName]/clk] $insertion]
  } elseif {[string match ICG* $master]} {
    lappend branches [list [$inst getName]/CLK [branch_register_pins [[$inst findITerm GCLK] getNet]] 0.0]
  }
}
foreach inst $east_taps {
  lappend branches [list [$inst getName]/A [branch_register_pins [[$inst findITerm Y] getNet]] 0.0]
}
foreach entry $sram_taps {
  lassign $entry inst iterm
  lappend branches [list [$inst getName]/A [list [sta_pin $iterm]] 0.0]
}
puts [format "register mean arrival %.1f ps at SS, %d branches" $register_mean [llength $branches]]

# Delay each early branch root by buffers, measuring every branch before each round of insertion
balance_branches $branches $register_mean 3 {estimate_parasitics -placement}

# Legalize the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

save_stage cts_tree

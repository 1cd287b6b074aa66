# daisy_rdo floorplan

source [file join [file dirname [info script]] .. common.tcl]
load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lanes and SRAMs
set lanes {}
foreach index {0 1 2 3} {
  lappend lanes [$block findInst u_lane$index]
}
set lane_master_db [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master_db getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master_db getHeight] / double($dbu)}]
set masters {}
set neighbors {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 {lappend masters $inst}
    fakeram7_2048x39 {lappend neighbors $inst}
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set masters [lsort -command $by_name $masters]
set neighbors [lsort -command $by_name $neighbors]

# Size the die from the lane stack and the outline's aspect ratio
# Lane origins sit on a 0.192 um grid in y and 0.576 um in x, so the lanes' M4 and M6 pins land on the top's tracks.
set lane_pitch [expr {ceil(($lane_height + $lane_channel) / 0.192) * 0.192}]
set lane_base [expr {ceil($core_margin / 0.192) * 0.192}]
set die_height [expr {ceil(($lane_base + 3 * $lane_pitch + $lane_height + $core_margin) / 0.54) * 0.54}]
set die_width [expr {ceil($die_height * $aspect_ratio / 0.432) * 0.432}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
puts [format "die %.2f x %.2f um, lane %.2f x %.2f um, lane pitch %.3f um" $die_width $die_height $lane_width $lane_height $lane_pitch]

# Build the track grid without the reserved M7 tracks
# Two M7 patterns of three tracks' pitch keep the first and second track of every three and drop the third.
source $platform_dir/openRoad/make_tracks.tcl
set m7 [[[ord::get_db] getTech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
foreach phase {0 1 2} {
  if {$phase != $m7_reserved_phase} {
    make_tracks M7 -x_offset [expr {$m7_offset + $phase * $m7_pitch}] -x_pitch [expr {3 * $m7_pitch}] \
      -y_offset $m7_offset -y_pitch $m7_pitch
  }
}

# Stack the lanes along the west edge, lane 0 at the north
set lane_x [expr {ceil(($core_x1 + $port_column) / 0.576) * 0.576}]
set index 0
foreach lane $lanes {
  set y [expr {$lane_base + (3 - $index) * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0 -exact
  puts [format "placed %s at %.3f %.3f" [$lane getName] $lane_x $y]
  incr index
}
set lanes_east [expr {$lane_x + $lane_width}]

# Place the master table SRAMs at mid-height beside the fork and commit registers, pins facing the lanes
set master_height [expr {[[[lindex $masters 0] getMaster] getHeight] / double($dbu)}]
set master_x [expr {ceil(($lanes_east + $fork_commit_width) / 0.432) * 0.432}]
set middle [expr {($core_y1 + $core_y2) / 2}]
set index 0
foreach sram $masters {
  set y [expr {$index == 0 ? $middle + $macro_halo : $middle - $macro_halo - $master_height}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name [$sram getName] -location [list $master_x $y] -orientation R0 -exact
  puts [format "placed %s at %.3f %.3f" [$sram getName] $master_x $y]
  incr index
}

# Place the neighbor SRAMs at the east edge, pins facing west, with the arbiter between them
set neighbor_width [expr {[[[lindex $neighbors 0] getMaster] getWidth] / double($dbu)}]
set neighbor_height [expr {[[[lindex $neighbors 0] getMaster] getHeight] / double($dbu)}]
set y [expr {floor(($core_y2 - $neighbor_height) / 2.16) * 2.16}]
set x [expr {$core_x2 - $neighbor_width}]
foreach sram [lreverse $neighbors] {
  set x [expr {floor($x / 0.432) * 0.432}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
  puts [format "placed %s at %.3f %.3f" [$sram getName] $x $y]
  set x [expr {$x - $neighbor_channel - $neighbor_width}]
}

# Block placement in the keep-out around each macro, so that global placement leaves it empty too
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Place each lane's stream and rate ports on the west edge, level with the lane pins that they feed
set count 0
foreach lane $lanes {
  set index [string index [$lane getName] end]
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(se|rate)_(.*)$} $pin -> group field]} {
      continue
    }
    set port $group$index\_$field
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.128 0.024} -force_to_die_boundary
    incr count
  }
}
puts "placed $count lane stream pins on the west edge"

# Place the command port in the middle channel on the west edge
set names {}
foreach pattern $command_pins {
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
}
set channel_top [expr {$lane_base + 2 * $lane_pitch}]
set channel_bottom [expr {$lane_base + $lane_pitch + $lane_height}]
set pitch [expr {($channel_top - $channel_bottom - 2 * $macro_halo) / [llength $names]}]
set index 0
foreach name $names {
  set y [expr {$channel_top - $macro_halo - ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.128 0.024} -force_to_die_boundary
  incr index
}
puts "placed $index command pins on the west edge"

# Place clock, reset, AXI and scan ports on the south edge of the top strip
set names {}
foreach pattern $south_pins {
  set group {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend group [list $bit $name]
  }
  foreach entry [lsort -integer -index 0 $group] {
    lappend names [lindex $entry 1]
  }
}
set south_start [expr {$lanes_east + $macro_halo}]
set pitch [expr {($core_x2 - $south_start) / [llength $names]}]
set index 0
foreach name $names {
  set x [expr {$south_start + ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.128} -force_to_die_boundary
  incr index
}
puts "placed $index pins on the south edge"

# Insert taps and endcaps, with the macro keep-out cut from the rows
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep the commit logic out of the channel between u_lane1 and u_lane2, and thin it out east of the lanes
# Global placement had put 424 cells of the commit multiplexers and registers (63 flip-flops) into the channel's
# east 20 um, whose nets to the lanes' east edges and the master table all leave through the channel's mouth. The
# top's detailed routes converged slowest there: all 20 markers that the hold change's routing left in trial 64
# stood at that mouth. Both blockages are soft: global placement keeps out of the channel's end and holds the strip
# between the lanes' east edges and the master table's SRAMs, level with the SRAMs, to strip_max_density percent of
# its target density; legalization and the repairs may still place cells there.
if {[info exists channel_keepout_length]} {
  set channel [list [expr {$lanes_east - $channel_keepout_length}] [expr {$lane_base + $lane_pitch + $lane_height + $macro_halo}] \
    $lanes_east [expr {$lane_base + 2 * $lane_pitch - $macro_halo}]]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $channel {expr {round($value * $dbu)}}]]
  $blockage setSoft
  puts [format "soft blockage over the channel's east end %.3f %.3f %.3f %.3f" {*}$channel]
}
if {[info exists strip_max_density]} {
  set strip_y1 1e9
  set strip_y2 -1e9
  foreach sram $masters {
    set box [$sram getBBox]
    set strip_y1 [expr {min($strip_y1, [$box yMin] / double($dbu) - $macro_halo)}]
    set strip_y2 [expr {max($strip_y2, [$box yMax] / double($dbu) + $macro_halo)}]
  }
  set strip [list [expr {$lanes_east + $macro_halo}] $strip_y1 [expr {$master_x - $macro_halo}] $strip_y2]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $strip {expr {round($value * $dbu)}}]]
  $blockage setMaxDensity $strip_max_density
  $blockage setSoft
  puts [format "soft blockage at most %.0f%% dense over %.3f %.3f %.3f %.3f" $strip_max_density {*}$strip]
}

save_stage floorplan

# rdo_lane floorplan

source [file join [file dirname [info script]] .. common.tcl]
load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the strip from the cell and SRAM area
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] in $sram_masters} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {($cell_area + $sram_area) / $target_utilization / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
puts [format "cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um" $cell_area $sram_area $core_width $core_height]

# Create the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAMs in one row at the east end, pins facing west
# The macro's M4 pins sit on a 0.144 um pitch from its origin, so the origin is kept on a 2.16 um grid to land the pins on M4 tracks.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_y [expr {ceil(($core_margin + $macro_halo) / 2.16) * 2.16}]
set sram_x [expr {$core_margin + $core_width - $east_logic_width - [llength $srams] * $sram_width - ([llength $srams] - 1) * $sram_channel}]
foreach sram $srams {
  set x [expr {floor($sram_x / 0.432) * 0.432}]
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0 -exact
  puts [format "placed %s at %.3f %.3f" [$sram getName] $x $sram_y]
  set sram_x [expr {$sram_x + $sram_width + $sram_channel}]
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

# Place the ports, west edge toward mode decision and east edge toward the top's strip
# Ports go in the order of their names and bits, so each bus lands as a contiguous ordered group.
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      regexp {\[(\d+)\]$} $name -> bit
      lappend group [list [expr {[info exists bit] ? $bit : 0}] $name]
      unset -nocomplain bit
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend names [lindex $entry 1]
    }
  }
  # The clock enters in the middle of its edge, so the trunk to the tree's root is short and the top's
  # pin access finds it clear of the outline's corners.
  set clock_index [lsearch -exact $names clk]
  if {$clock_index >= 0} {
    set names [lreplace $names $clock_index $clock_index]
    set names [linsert $names [expr {[llength $names] / 2}] clk]
  }
  # Each column keeps pin_inset clear at both ends of the core edge: a pin within one track of the corner
  # had no access point at the top, next to the edge of the lane's abstract obstruction.
  set layers [expr {[llength $names] > 150 ? {M4 M6} : {M4}}]
  set pitch [expr {($die_height - 2 * $core_margin - 2 * $pin_inset) / [llength $names]}]
  set x [expr {$side eq "west" ? 0 : $die_width}]
  set index 0
  foreach name $names {
    set y [expr {$die_height - $core_margin - $pin_inset - ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    # A pin is as tall as its layer's wire: a 0.032 um M4 pin is off M4's width table, and the top's pin access
    # found no access point on it.
    set pin_height [dict get {M4 0.024 M6 0.032} $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.128 $pin_height] -force_to_die_boundary
    incr index
  }
  puts "placed $index pins on the $side edge"
}

# Insert taps and endcaps, with the SRAM keep-out cut from the rows
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage floorplan

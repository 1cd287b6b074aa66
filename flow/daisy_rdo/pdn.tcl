# daisy_rdo power grid

source [file join [file dirname [info script]] .. common.tcl]
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5 and M6 in the top's own area
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Put minimum-width M7 straps on the first two tracks of a group of three, clear of the reserved third
# pdngen measures the offset from the core edge to the first strap's center, and the tracks start at the die origin.
set m7_width 0.032
set m7_strap_pitch [expr {24 * 3 * $m7_pitch}]
set core_x1 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_track [expr {$m7_offset + ceil(($core_x1 - $m7_offset) / (3 * $m7_pitch)) * 3 * $m7_pitch}]
set m7_strap_offset [expr {$first_track - $core_x1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch $m7_strap_pitch -offset $m7_strap_offset

# Cover the whole die with M8 and M9 straps, fed from M9
# Each lane draws about 70 mA through M7 down to its M6 pins, and sign-off takes that current in at the pins'
# centres. With M8 every 20 um and M9 every 20 um the drop reached 10.1% (run 26). M8 every 2.5 um and M9 every
# 10 um, with the denser M7 over the lanes below, estimate 1.5% on the placed grid.
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.45 -pitch 2.5 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.0 -offset 4.0

# Connect the layers, with cut pitches that meet the via spacing rules above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Connect the lanes' M6 pins and the SRAMs' M4 rails
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Put M7 straps over the lanes on the first two tracks of every third group of three
# The top routes almost no M7 over the lanes (27 um in run 23), so the straps cost no tracks that it uses. pdngen
# measures a macro grid's offset from the lane's edge to the first strap's centre, and all lanes share one x.
set lane_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set lane_x [lsort -unique -real $lane_x]
if {[llength $lane_x] != 1} {
  error "pdn: the lanes stand at x = $lane_x, so one macro grid offset cannot keep their M7 straps on free tracks"
}
set lane_strap_offset [expr {$m7_offset + ceil(($lane_x - $m7_offset) / (3 * $m7_pitch)) * 3 * $m7_pitch - $lane_x}]
add_pdn_stripe -grid lanes -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [expr {3 * 3 * $m7_pitch}] -offset $lane_strap_offset
add_pdn_connect -grid lanes -layers {M7 M8}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Extend every M7 strap end that stops inside one of its V7 vias
# pdngen cuts the M7 straps at the lanes' grids and still puts a V7 where such an end lies under an M8 strap, and
# the deck wants 11 nm of M7 beyond the cut (V7.M7.EN.1, 71 markers in run 29).
set v7_enclosure [expr {round(0.011 * $dbu)}]
set extended 0
foreach net {VDD VSS} {
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M7"} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps $box
      }
    }
  }
  foreach strap $straps {
    set low [$strap yMin]
    set high [$strap yMax]
    foreach via $vias {
      if {[$via xMax] < [$strap xMin] || [$via xMin] > [$strap xMax] || [$via yMax] < $low || [$via yMin] > $high} {
        continue
      }
      set definition [$via getTechVia]
      if {$definition eq "NULL"} {
        set definition [$via getBlockVia]
      }
      set origin_y [lindex [$via getViaXY] 1]
      foreach cut [$definition getBoxes] {
        if {[[$cut getTechLayer] getName] ne "V7"} {
          continue
        }
        set low [expr {min($low, $origin_y + [$cut yMin] - $v7_enclosure)}]
        set high [expr {max($high, $origin_y + [$cut yMax] + $v7_enclosure)}]
      }
    }
    if {$low != [$strap yMin] || $high != [$strap yMax]} {
      odb::dbSBox_create [$strap getSWire] [$strap getTechLayer] [$strap xMin] $low [$strap xMax] $high STRIPE
      odb::dbSBox_destroy $strap
      incr extended
    }
  }
}
puts "extended $extended M7 strap ends over their V7 vias"

# Check that every M7 strap of the grid lies on a free track
set off_track 0
set straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      incr straps
      set track [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $m7_offset) / $m7_pitch}]
      if {abs($track - round($track)) > 1e-3 || round($track) % 3 == $m7_reserved_phase} {
        incr off_track
      }
    }
  }
}
if {$straps == 0 || $off_track} {
  error "pdn: $off_track of $straps M7 straps lie off the free tracks"
}
puts "all $straps M7 straps lie on free tracks"

save_stage pdn

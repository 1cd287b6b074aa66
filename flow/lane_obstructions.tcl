# Top wires inside the lanes' obstructions
#
# Sourced by flow/common.tcl for the top's routing stages, and by scripts/signoff/lane_obstructions.tcl, which checks
# the routed top. Needs lane_master from the top's settings.

# The shapes of a net's wire as {layer x1 y1 x2 y2} in database units; a via gives each of its layers' boxes
proc net_wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "net_wire_boxes: [$net getName] has a via that is not a technology via"
        }
        # The via's origin from its outline, which is the union of its boxes about the origin
        set vx1 {}
        set vy1 {}
        foreach vbox [$via getBoxes] {
          lappend vx1 [$vbox xMin]
          lappend vy1 [$vbox yMin]
        }
        set cx [expr {[$shape xMin] - [tcl::mathfunc::min {*}$vx1]}]
        set cy [expr {[$shape yMin] - [tcl::mathfunc::min {*}$vy1]}]
        foreach vbox [$via getBoxes] {
          lappend boxes [list [[$vbox getTechLayer] getName] [expr {$cx + [$vbox xMin]}] [expr {$cy + [$vbox yMin]}] \
            [expr {$cx + [$vbox xMax]}] [expr {$cy + [$vbox yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $iterator -delete
  $path -delete
  $path_shape -delete
  return $boxes
}

# Signal nets with a wire shape on any layer within reach (database units) of one of the boxes {x1 y1 x2 y2}
proc nets_near_boxes {boxes reach} {
  set block [ord::get_db_block]
  set names {}
  if {[llength $boxes] == 0} {
    return $names
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach shape [net_wire_boxes $net] {
      lassign $shape - x1 y1 x2 y2
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 + $reach && $bx1 - $reach < $x2 && $y1 < $by2 + $reach && $by1 - $reach < $y2} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Top wires inside a lane's obstruction
# A top wire or via shape that overlaps an obstruction of a placed lane (lane_master in the settings) on the same
# layer is a short with the lane's own wiring; the router reports it as a marker only where it gives up on it. The
# lane's abstract has its pins cut out of its obstructions (flow/abstract_pin_cutouts.py), so no wire that reaches a
# pin needs to overlap one. The SRAMs' views are the platform's, whose obstructions reach into their pins, so a wire
# that ends on an SRAM pin overlaps them by design and they are not read. Each intrusion is
# {net instance layer x1 y1 x2 y2}, the overlap in database units; names, when given, limit the nets read. Lanes are
# taken as placed R0, as the floorplan places them; any other orientation is an error.
proc lane_obstruction_intrusions {{names {}}} {
  global lane_master
  set block [ord::get_db_block]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  # Obstruction boxes by layer and 2 um row of y, in the top's coordinates
  set obstructions [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $lane_master} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "lane_obstruction_intrusions: [$inst getName] is placed [$inst getOrient]; the check is written for R0"
    }
    lassign [$inst getLocation] ox oy
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set name [$layer getName]
      set rect [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] [expr {$ox + [$box xMax]}] \
        [expr {$oy + [$box yMax]}] [$inst getName]]
      for {set row [expr {[lindex $rect 1] / $bin}]} {$row <= [lindex $rect 3] / $bin} {incr row} {
        dict lappend obstructions $name,$row $rect
      }
    }
  }
  if {[dict size $obstructions] == 0} {
    error "lane_obstruction_intrusions: no placed $lane_master with obstructions in the design"
  }
  set layers [dict create]
  foreach key [dict keys $obstructions] {
    dict set layers [lindex [split $key ,] 0] 1
  }
  set nets {}
  if {[llength $names] > 0} {
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  } else {
    set nets [$block getNets]
  }
  set intrusions {}
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes [net_wire_boxes $net]
    set seen {}
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {![dict exists $layers $layer]} {
        continue
      }
      for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
        if {![dict exists $obstructions $layer,$row]} {
          continue
        }
        foreach rect [dict get $obstructions $layer,$row] {
          lassign $rect rx1 ry1 rx2 ry2 inst
          if {$x1 < $rx2 && $rx1 < $x2 && $y1 < $ry2 && $ry1 < $y2} {
            set overlap [list [$net getName] $inst $layer [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}] \
              [expr {min($x2, $rx2)}] [expr {min($y2, $ry2)}]]
            if {$overlap ni $seen} {
              lappend seen $overlap
              lappend intrusions $overlap
            }
          }
        }
      }
    }
  }
  return $intrusions
}

# Report intrusions, one line each under the label, and return their count
proc report_lane_obstruction_intrusions {label intrusions} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach intrusion $intrusions {
    lassign $intrusion net inst layer x1 y1 x2 y2
    puts [format "%s: top wire inside a lane obstruction: %s in %s on %s at %.3f %.3f %.3f %.3f um" $label $net $inst \
      $layer [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
  }
  puts "$label: [llength $intrusions] top wire shapes inside lane obstructions"
  return [llength $intrusions]
}

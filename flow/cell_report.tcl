# Cell count and flavor share

source [file join [file dirname [info script]] common.tcl]
set stage $::env(FLOW_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Count cells by kind and flavor
set cells 0
set macros 0
set flops 0
set physical 0
set area 0.0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
}

# Write the report
set report [open $report_dir/${stage}_cells.rpt w]
foreach channel [list stdout $report] {
  puts $channel "level $level stage $stage"
  puts $channel "cells $cells"
  puts $channel "flip_flops $flops"
  puts $channel "macros $macros"
  puts $channel "physical_cells $physical"
  puts $channel [format "cell_area_um2 %.1f" $area]
  dict for {flavor count} $flavors {
    puts $channel [format "share_%s %.3f" $flavor [expr {$cells ? double($count) / $cells : 0}]]
  }
}
close $report

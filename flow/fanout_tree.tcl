# Buffer tree of the scan enable, built from the scan cells' positions ahead of repair_design
# scan_en reaches the SE pin of every scan cell (4,904 in the lane). The repair in timing-driven global placement
# gave the net 391 buffers on run 42's placement, and 361 of them stood in run 42's final lane, 220 of those BUFx16f
# (101.8 um2), while scan_en is held constant in both modes and only its slew and capacitance are checked. Here the pins are split in halves across the longer side of their
# box until each part has at most max_loads pins, and each part gets one buffer at its centre; the buffers' inputs
# are split the same way, level by level, until the driver has at most max_loads loads.

# Split {pin x y} entries across the longer side of their box until each part has at most max_loads entries
proc split_loads {entries max_loads} {
  if {[llength $entries] <= $max_loads} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -real -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_loads [lrange $sorted $half end] $max_loads]]
}

# Build the tree below a driver's output pin
proc build_fanout_tree {block driver buffer_cell max_loads name} {
  set dbu [$block getDbUnitsPerMicron]
  set db_net [$driver getNet]
  set level 0
  set added 0
  while {1} {
    set entries {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend entries [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $entries] <= $max_loads} {
      break
    }
    if {$level >= 8} {
      error "build_fanout_tree: $name still has [llength $entries] loads after 8 levels"
    }
    set net [get_nets -of_objects [sta_pin $driver]]
    set parts [split_loads $entries $max_loads]
    foreach part $parts {
      set x 0.0
      set y 0.0
      foreach entry $part {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      set x [expr {$x / [llength $part]}]
      set y [expr {$y / [llength $part]}]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [lmap entry $part {sta_pin [lindex $entry 0]}] \
        -location [list $x $y] -buffer_name ${name}_l$level -net_name ${name}_l$level
      incr added
    }
    puts "build_fanout_tree: $name level $level: [llength $entries] loads in [llength $parts] parts"
    incr level
    set db_net [$driver getNet]
  }
  return $added
}

# Build the scan enable's tree below its port buffer, in place of the buffers that global placement gave it
proc build_scan_enable_tree {buffer_cell max_loads} {
  if {[info commands sta_pin] eq ""} {
    source $::flow_dir/clock_balance.tcl
  }
  set block [ord::get_db_block]
  set port_loads {}
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "build_scan_enable_tree: scan_en has [llength $port_loads] loads, not one port buffer"
  }
  set driver [[[lindex $port_loads 0] getInst] findITerm Y]
  # Global placement's timing-driven repair already buffered the net; those buffers go first
  set old_buffers {}
  set nets [list [$driver getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  # remove_buffers with no names removes every buffer of the design
  if {[llength $old_buffers]} {
    remove_buffers {*}$old_buffers
  }
  set added [build_fanout_tree $block $driver $buffer_cell $max_loads scan_en_tree]
  puts "build_scan_enable_tree: $added buffers in place of [llength $old_buffers] from global placement"
  return $added
}

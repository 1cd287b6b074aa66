# Placed-lane checks for continuous integration

source [file join [file dirname [info script]] common.tcl]
set failures {}

# Record every SDC query that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  proc ::$command {args} [format {
    set found [::sta::%s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%s $args"
    }
    return $found
  } $command $command]
}
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
load_stage global_place SS $mode
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_en]
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
puts "checked SDC queries: [llength $unmatched] match nothing"

# Look for unconstrained endpoints and unclocked registers
set setup_report $report_dir/ci_check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -generated_clocks -loops > $setup_report
set stream [open $setup_report]
set setup_lines [split [string trim [read $stream]] "\n"]
close $stream
if {[llength [lsearch -all -not -exact $setup_lines ""]]} {
  lappend failures "check_setup reports [llength $setup_lines] lines (see $setup_report)"
}
puts "checked timing setup: [llength $setup_lines] lines in $setup_report"

# Check that every macro is fixed, inside the core, on the grid and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY])
      || ($orient ni {R0 MX MY R180} && ![$master getSymmetryR90])} {
    lappend failures "macro $name has orientation $orient, which its LEF does not allow"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# Check that every supply pin is on its net and that each grid reaches its pins
set supply_nets [dict create POWER VDD GROUND VSS]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {[dict exists $supply_nets $type]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
        incr loose
        if {$loose <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $type]"
        }
      }
    }
  }
}
# Cells are not on their rows yet at global placement, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/ci_check_$net.rpt} message] || $message eq "0"} {
    lappend failures "power grid check of $net failed: $message"
  }
}
puts "checked supply connections: $loose pins off their nets"

# Report the result
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "ci_check ($mode): [llength $failures] failures"
  exit 1
}
puts "ci_check ($mode): passed"

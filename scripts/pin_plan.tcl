# Pin plan of both levels

set project_root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set top_input [setting PIN_PLAN_TOP $project_root/build/flow/daisy_rdo/final.odb]
set lane_input [setting PIN_PLAN_LANE $project_root/build/flow/rdo_lane/final.odb]
set budget_table [setting PIN_PLAN_BUDGETS $project_root/constraints/lane_budgets.csv]
set top_sdc [setting PIN_PLAN_SDC $project_root/constraints/daisy_rdo.func.sdc]
set output [setting PIN_PLAN_OUTPUT $project_root/doc/pin_plan.csv]
set failures 0

# Report a pin that cannot go into the plan
proc fail {message} {
  incr ::failures
  if {$::failures <= 40} {
    puts "FAIL: $message"
  }
}

# Stop on an input that cannot be read
proc stop {message} {
  puts "FAIL: $message"
  puts "pin_plan: no plan written"
  exit 1
}

# Name a file from the repository root where it lies there
proc shown {path} {
  set prefix $::project_root/
  expr {[string first $prefix $path] == 0 ? [string range $path [string length $prefix] end] : $path}
}

foreach file [list $top_input $lane_input $budget_table $top_sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Turn a port pattern of the budget table into a regular expression
proc pattern_regexp {pattern} {
  set marked [string map {{[*]} \x01} $pattern]
  regsub -all {[][\\.+?^$(){}|]} $marked {\\&} escaped
  return "^[string map [list * .* \x01 {\[[0-9]+\]}] $escaped]\$"
}

# Read the lane's port groups and budgets
set stream [open $budget_table]
set header [split [string trim [gets $stream]] ,]
set lane_groups {}
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    close $stream
    stop "[shown $budget_table]: cannot read the line '$line'"
  }
  set row {}
  foreach key $header value $fields {
    dict set row $key $value
  }
  foreach key {group ports lane_max_ps lane_min_ps top_setup_ps lane_setup_ps} {
    if {![dict exists $row $key]} {
      close $stream
      stop "[shown $budget_table] has no column $key"
    }
  }
  foreach pattern [dict get $row ports] {
    lappend lane_groups [list [pattern_regexp $pattern] $row]
  }
}
close $stream
puts "pin_plan: [llength $lane_groups] port patterns from [shown $budget_table]"

# Read the die ports' budgets from the top's functional constraints
set stream [open $top_sdc]
set sdc [read $stream]
close $stream
set die_budgets {}
foreach {key expression} {
  axi_max {set axi_budget (-?[0-9.]+)}
  axi_input_min {set_input_delay \{\*\}\$axi_outside -min (-?[0-9.]+) \$axi_inputs}
  axi_output_min {set_output_delay \{\*\}\$axi_outside -min (-?[0-9.]+) \$axi_outputs}
  core_input_max {set_input_delay \{\*\}\$outside -max (-?[0-9.]+) \$core_inputs}
  core_input_min {set_input_delay \{\*\}\$outside -min (-?[0-9.]+) \$core_inputs}
  core_output_max {set_output_delay \{\*\}\$outside -max (-?[0-9.]+) \$core_outputs}
  core_output_min {set_output_delay \{\*\}\$outside -min (-?[0-9.]+) \$core_outputs}
} {
  if {![regexp $expression $sdc -> value]} {
    stop "cannot read the $key budget from [shown $top_sdc]"
  }
  dict set die_budgets $key $value
}
puts "pin_plan: die port budgets from [shown $top_sdc]: $die_budgets"

# Die port groups by interface, first match wins
set die_groups {
  {^(clk|axi_phase)$} clock
  {^(rst_n|s_axi_aresetn)$} reset
  {^s_axi_} axi4_lite
  {^se[0-9]+_} element_stream
  {^rate[0-9]+_} rate
  {^cmd_} command
  {^scan_(en|in|out)} scan
}
set clock_ports {clk}

# Read a database, or a technology LEF and an abstract
proc read_level {path} {
  set db [odb::dbDatabase_create]
  if {[string match *.lef $path]} {
    odb::read_lef $db $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    set lib [odb::read_lef $db $path]
    set masters [$lib getMasters]
    if {[llength $masters] != 1} {
      stop "$path holds [llength $masters] macros, not one"
    }
    return [list $db [lindex $masters 0]]
  }
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    stop "$path holds no design"
  }
  return [list $db [$chip getBlock]]
}

# Collect each pin's name, direction, signal type and shapes in um, with the outline
proc pins_of {object dbu} {
  set pins {}
  if {[string match *dbMaster* $object]} {
    set outline [list 0 0 [expr {[$object getWidth] / double($dbu)}] [expr {[$object getHeight] / double($dbu)}]]
    foreach term [$object getMTerms] {
      set shapes {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend shapes [list [[$box getTechLayer] getName] \
              {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
          }
        }
      }
      lappend pins [list [$term getName] [$term getIoType] [$term getSigType] $shapes]
    }
    return [list $outline $pins]
  }
  set die [$object getDieArea]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  foreach term [$object getBTerms] {
    set shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
      }
    }
    lappend pins [list [$term getName] [$term getIoType] [$term getSigType] $shapes]
  }
  return [list $outline $pins]
}

# Give a pin its side, layers, center and shape count
proc place_of {outline shapes supply} {
  lassign $outline die_x1 die_y1 die_x2 die_y2
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set x1 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
  set y1 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
  set x2 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
  set y2 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
  set tolerance 0.0005
  if {$supply} {
    set side area
  } elseif {abs($x1 - $die_x1) < $tolerance} {
    set side west
  } elseif {abs($x2 - $die_x2) < $tolerance} {
    set side east
  } elseif {abs($y1 - $die_y1) < $tolerance} {
    set side south
  } elseif {abs($y2 - $die_y2) < $tolerance} {
    set side north
  } else {
    set side none
  }
  list $side [join $layers " "] [format %.3f [expr {($x1 + $x2) / 2}]] [format %.3f [expr {($y1 + $y2) / 2}]] [llength $shapes]
}

# Order pins along their edge: west and east from north to south, south and north from west to east
proc edge_order {row} {
  lassign $row level name direction group side layer x y
  set along [expr {$side in {west east} ? -$y : $x}]
  list [lsearch {west north east south area} $side] $along
}

# Read the top and the lane
puts "pin_plan: reading the top from [shown $top_input]"
lassign [read_level $top_input] top_db top_block
set top_dbu [$top_block getDbUnitsPerMicron]
lassign [pins_of $top_block $top_dbu] top_outline top_pins
puts "pin_plan: reading the lane from [shown $lane_input]"
lassign [read_level $lane_input] lane_db lane_object
set lane_dbu [[$lane_db getTech] getDbUnitsPerMicron]
lassign [pins_of $lane_object $lane_dbu] lane_outline lane_pins
puts [format "pin_plan: die %.2f x %.2f um with %d ports, lane %.2f x %.2f um with %d pins" \
  [lindex $top_outline 2] [lindex $top_outline 3] [llength $top_pins] \
  [lindex $lane_outline 2] [lindex $lane_outline 3] [llength $lane_pins]]

# Die ports
set rows {}
foreach pin $top_pins {
  lassign $pin name direction type shapes
  set supply [expr {$type in {POWER GROUND}}]
  set group ""
  if {$supply} {
    set group supply
  } else {
    foreach {expression candidate} $die_groups {
      if {[regexp $expression $name]} {
        set group $candidate
        break
      }
    }
  }
  if {$group eq ""} {
    fail "die port $name belongs to no interface group"
    continue
  }
  if {![llength $shapes]} {
    fail "die port $name has no shape"
    continue
  }
  lassign [place_of $top_outline $shapes $supply] side layer x y count
  if {$side eq "none"} {
    fail "die port $name at ($x, $y) lies on no edge of the die"
    continue
  }
  set budget {"" ""}
  if {!$supply && $name ni $clock_ports} {
    set interface [expr {[string match s_axi_* $name] ? "axi" : "core"}]
    set kind [expr {$direction eq "OUTPUT" ? "output" : "input"}]
    if {$interface eq "axi"} {
      set budget [list [dict get $die_budgets axi_max] [dict get $die_budgets axi_${kind}_min]]
    } else {
      set budget [list [dict get $die_budgets core_${kind}_max] [dict get $die_budgets core_${kind}_min]]
    }
  }
  lappend rows [list daisy_rdo $name [string tolower $direction] $group $side $layer $x $y $count {*}$budget "" ""]
}
set die_count [llength $rows]

# Lane pins, in the lane's own frame
set lane_master_pins {}
set lane_master [$top_db findMaster rdo_lane]
if {$lane_master eq "NULL"} {
  fail "the top database has no rdo_lane master"
} else {
  foreach term [$lane_master getMTerms] {
    dict set lane_master_pins [$term getName] 1
  }
}
foreach pin $lane_pins {
  lassign $pin name direction type shapes
  set supply [expr {$type in {POWER GROUND}}]
  set group ""
  set budget {"" "" "" ""}
  if {$supply} {
    set group supply
  } elseif {$name in $clock_ports} {
    set group clock
  } else {
    foreach entry $lane_groups {
      lassign $entry expression row
      if {[regexp $expression $name]} {
        set group [dict get $row group]
        set budget [lmap key {lane_max_ps lane_min_ps top_setup_ps lane_setup_ps} {dict get $row $key}]
        break
      }
    }
  }
  if {$group eq ""} {
    fail "lane pin $name belongs to no port group of [shown $budget_table]"
    continue
  }
  if {![llength $shapes]} {
    fail "lane pin $name has no shape"
    continue
  }
  if {[dict size $lane_master_pins] && ![dict exists $lane_master_pins $name]} {
    fail "lane pin $name is not a pin of the rdo_lane master in the top database"
  }
  lassign [place_of $lane_outline $shapes $supply] side layer x y count
  if {$side eq "none"} {
    fail "lane pin $name at ($x, $y) lies on no edge of the lane"
    continue
  }
  lappend rows [list rdo_lane $name [string tolower $direction] $group $side $layer $x $y $count {*}$budget]
}
puts "pin_plan: $die_count die ports and [expr {[llength $rows] - $die_count}] lane pins placed in groups"

# Stop before writing anything if a pin could not be placed
if {$failures} {
  puts "pin_plan: $failures pins without a group, a shape or an edge; no plan written"
  exit 1
}

# Write the table, each level along its edges
set sorted {}
foreach level {daisy_rdo rdo_lane} {
  set level_rows [lsearch -all -inline -index 0 $rows $level]
  set keyed [lmap row $level_rows {list {*}[edge_order $row] [lindex $row 1] $row}]
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 -dictionary $keyed]]] {
    lappend sorted [lindex $entry 3]
  }
}
set stream [open $output w]
puts $stream "# Generated by scripts/pin_plan.tcl (make -f flow/flow.mk pin-plan) from [shown $top_input] and [shown $lane_input], with budgets from [shown $budget_table] and [shown $top_sdc]; do not edit."
puts $stream "# Positions are pin centers in um, die ports in the die's frame and lane pins in the lane's own frame. delay_max_ps and delay_min_ps are the func mode's port delays at the pin; top_ps and lane_ps are a lane pin's setup budget shares."
puts $stream "level,pin,direction,group,side,layer,x_um,y_um,shapes,delay_max_ps,delay_min_ps,top_ps,lane_ps"
foreach row $sorted {
  puts $stream [join $row ,]
}
close $stream
puts "pin_plan: wrote [llength $sorted] pins to [shown $output]"

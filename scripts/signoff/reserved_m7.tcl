# Reserved M7 track check

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $project_root/flow/daisy_rdo/settings.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$project_root/build/flow/daisy_rdo/final.odb"}]
set failures 0

# Report a failed item, the first few of each kind in full
proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL: $message"
  }
}

# Compare the phase of the flow with the one the specification states
set specification [open $project_root/doc/specification.rst]
set text [read $specification]
close $specification
if {![regexp {reserved when i (?:is a multiple of 3|mod 3 is [0-2]) \(x = ([0-9.]+) \+ ([0-9.]+) k um\)} $text -> spec_first spec_step]} {
  puts "FAIL: doc/specification.rst states no reserved M7 track position"
  puts "reserved_m7: check could not run"
  exit 1
}
set spec_phase [expr {round(($spec_first - $m7_offset) / $m7_pitch) % 3}]
puts "reserved tracks: phase $m7_reserved_phase in the flow settings, phase $spec_phase in the specification"
if {abs($spec_step - 3 * $m7_pitch) > 1e-6} {
  fail "the specification spaces reserved tracks by $spec_step um, not [expr {3 * $m7_pitch}] um"
}
if {$spec_phase != $m7_reserved_phase} {
  fail "the flow reserves phase $m7_reserved_phase but the specification reserves phase $spec_phase"
}

# Read the routed top
if {![file readable $database]} {
  puts "FAIL: cannot read $database"
  puts "reserved_m7: check could not run"
  exit 1
}
puts "reserved_m7: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
if {$m7 eq "NULL" || [$m7 getDirection] ne "VERTICAL"} {
  puts "FAIL: the technology has no vertical M7"
  puts "reserved_m7: check could not run"
  exit 1
}
set pitch [expr {round($m7_pitch * $dbu)}]
set offset [expr {round($m7_offset * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set tracks [expr {([$die xMax] - $offset) / $pitch + 1}]
puts "M7: pitch $m7_pitch um, first track at $m7_offset um, $tracks tracks over the die, every third reserved"

# Check one M7 box against the reserved tracks under it
proc check_box {what x1 y1 x2 y2} {
  global pitch offset half_width dbu m7_reserved_phase
  incr ::checked
  set first [expr {int(ceil(double($x1 - $half_width - $offset) / $pitch))}]
  set last [expr {int(floor(double($x2 + $half_width - $offset) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    set center [expr {$offset + $track * $pitch}]
    if {$track % 3 == $m7_reserved_phase && $x2 > $center - $half_width && $x1 < $center + $half_width} {
      fail [format "%s (%.3f %.3f) to (%.3f %.3f) lies on reserved track %d at x = %.3f um" $what \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
        [expr {$y2 / double($dbu)}] $track [expr {$center / double($dbu)}]]
      return
    }
  }
}

# Check the M7 boxes of a via master placed at x, y
proc check_via {what via x y} {
  global m7
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      check_box $what [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# Special wires and vias of every net
set checked 0
set special 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        check_via "special via of [$net getName]" $via $x $y
      } elseif {[$box getTechLayer] eq $m7} {
        incr special
        check_box "special wire of [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "checked $special special M7 wires and every special via"

# Regular wires and vias of every net
set regular 0
set routed 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set outline [$via getBBox]
        set x [expr {[$shape xMin] - [$outline xMin]}]
        set y [expr {[$shape yMin] - [$outline yMin]}]
        check_via "via of [$net getName]" $via $x $y
      } elseif {[$shape getTechLayer] eq $m7} {
        incr regular
        check_box "wire of [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
puts "checked $regular regular M7 wires on $routed routed nets"

# Port shapes
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        check_box "pin of [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Verdict
if {$routed == 0} {
  puts "note: $database holds no routed signal wires, so only supply shapes and pins were checked"
}
puts "checked $checked M7 shapes"
if {$failures} {
  puts "reserved_m7: FAILED, $failures shapes or settings"
  exit 1
}
puts "reserved_m7: passed"

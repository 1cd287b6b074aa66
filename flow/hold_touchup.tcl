# Hold touch-up on the routed database: threshold-voltage swaps only, no new cell and no routing
#
# The port budgets time every port from a register's clock pin (set_input_delay and set_output_delay with
# -reference_pin, from at_mean_arrival). Sign-off derates that reference latency like any clock path (-early 0.95
# at FF for a hold launch), and OpenROAD's timer does not, so sign-off reads the hold of every lane port path
# about 5% of the reference latency worse than the flow: 10.4 ps at FF in run 37, where the hold change met its
# 10 ps target and sign-off read -0.3 ps on fork_data[80] into fork_data_in[80]. This stage reads hold at FF in
# func on the extracted route, takes that share off every path from an input port and into an output port, and
# swaps cells of each such path that still misses touchup_hold_target to a slower threshold voltage of the same
# footprint, nearest the endpoint first, until it meets it.

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage route_setup FF func 1
set block [ord::get_db_block]

# Extraction rewrites the database's wires (flow/setup_eco.tcl): saved after it, a trial of this stage on run 37's
# lane lost the router's patches and sign-off read 8,106 Min_Area markers on M2. So the extraction runs in a session
# of its own (FLOW_STEP=extract) that saves nothing, and the touch-up reads its SPEF.
set spef [file join $build_dir hold_touchup_ff.spef]
if {[info exists ::env(FLOW_STEP)] && $::env(FLOW_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "wrote $spef; the database is not saved"
  exit
}
if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/route_setup.odb]} {
  error "hold_touchup: $spef is missing or older than route_setup.odb, run the extract step first"
}
read_spef $spef
read_stage_sdc {read_spef $spef}
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# The share that sign-off adds: the early derate's cut of the latest reference pin's latency
# constraints/<level>.func.sdc sets -early 0.95 on cell and net delays.
set early_derate [expr {[info exists touchup_early_derate] ? $touchup_early_derate : 0.95}]
set target [expr {[info exists touchup_hold_target] ? $touchup_hold_target : 2.0}]
set reference_ps 0.0
sta::worst_slack_cmd max
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    dict for {corner time} $corners {
      set reference_ps [expr {max($reference_ps, $time * 1e12)}]
    }
  }
  puts [format "reference pin %s: %.1f ps" [get_full_name $pin] $reference_ps]
}
if {$reference_ps <= 0} {
  error "hold_touchup: no reference pin of the port budgets was found"
}
set share [expr {(1 - $early_derate) * $reference_ps}]
puts [format "port paths: %.1f ps of hold taken off for the derated reference latency (%.1f ps, early %.2f)" \
  $share $reference_ps $early_derate]

# Endpoints that a port path reaches
set port_endpoints {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_endpoints [get_full_name $pin] 1
}
foreach port [all_outputs] {
  dict set port_endpoints [get_full_name $port] 1
}
puts "[dict size $port_endpoints] endpoints behind input ports or at output ports"

proc endpoint_slack {endpoint} {
  set name [get_full_name $endpoint]
  set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "hold_touchup: no hold path to $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {[dict exists $::port_endpoints $name]} {
    set slack [expr {$slack - $::share}]
  }
  return [list $slack [lindex $paths 0]]
}

# Setup slack at SS of the endpoints under eco_setup_guard, from the hold change's SS session on the route
set guard_file $build_dir/hold_eco_setup_ss.txt
if {![file exists $guard_file]} {
  error "hold_touchup: $guard_file is missing, run the hold change first"
}
set setup_slack {}
set stream [open $guard_file]
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    error "hold_touchup: unreadable line '$line' in $guard_file"
  }
  dict set setup_slack [lindex $line 0] [lindex $line 1]
}
close $stream

# Slower flavors of the same footprint, in order
set slower {SL {L R} L {R}}
set swapped 0
set left {}
set fixed 0
set under 0
# Path ends go stale once a cell is swapped, so the endpoints are listed first
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$target + $share}] -group_path_count 100000 \
    -endpoint_path_count 1] {
  lappend endpoints [get_property $path_end endpoint]
}
puts "[llength $endpoints] endpoints under [format %.1f [expr {$target + $share}]] ps before the share is taken off"
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  lassign [endpoint_slack $endpoint] slack path_end
  if {$slack >= $target} {
    continue
  }
  incr under
  # A swap costs the path about 5 ps at SS
  set room [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $eco_setup_guard}]
  if {$room < 15} {
    lappend left [format "%s: %.1f ps, setup slack %.1f ps at SS" $name $slack $room]
    continue
  }
  set before $slack
  set start [get_property $path_end startpoint]
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$pin instance]
    if {$inst eq "NULL" || ![$pin is_driver] || $pin eq $start} {
      continue
    }
    lappend cells [get_full_name $inst]
  }
  foreach cell $cells {
    if {$slack >= $target} {
      break
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavor]} {
      continue
    }
    # Only a cell that drives this path alone, so that no other endpoint's setup pays for it
    set output [get_pins -of_objects [get_cells $cell] -filter {direction == output}]
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter {direction == input}]] != 1} {
      continue
    }
    foreach flavor [dict get $slower $flavor] {
      set lib_cell [get_lib_cells -quiet */$base$flavor]
      if {$lib_cell eq ""} {
        continue
      }
      replace_cell [get_cells $cell] $lib_cell
      incr swapped
      set slack [lindex [endpoint_slack $endpoint] 0]
      puts [format "touchup: %s %s -> %s%s, %s at %.1f ps" $cell $master $base $flavor $name $slack]
      set master $base$flavor
      if {$slack >= $target} {
        break
      }
    }
  }
  if {$slack >= $target} {
    incr fixed
  } else {
    lappend left [format "%s: %.1f ps (%.1f ps before)" $name $slack $before]
  }
}
foreach line $left {
  puts "left: $line"
}
puts [format "touchup: %d endpoints under %.1f ps, %d met, %d swaps, %d left" $under $target $fixed $swapped \
  [llength $left]]
save_stage route_touchup

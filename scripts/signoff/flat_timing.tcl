# Flat timing of the top with its four lanes

source [file join [file dirname [info script]] flat_load.tcl]

# Parasitic annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation

# Sort the unannotated drivers by whether they have a net
# A driver pin without a net (the output of a clock tree's dummy load, or an unused top input)
# has no wire to extract, so it is counted apart. Every other driver must be annotated.
set listed {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend listed $name
  }
}
set counts [dict create no_net 0 on_net 0 unknown 0]
foreach name $listed {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    dict incr counts unknown
    puts "unannotated driver not found in the netlist: $name"
  } elseif {[$pin net] eq "NULL"} {
    dict incr counts no_net
  } else {
    dict incr counts on_net
    puts "unannotated driver on a net with [llength [sta::net_load_pins [$pin net]]] loads: $name"
  }
}
puts [format "ANNOTATION listed %d no_net %d on_net %d unknown %d" [llength $listed] \
  [dict get $counts no_net] [dict get $counts on_net] [dict get $counts unknown]]

# Every register's clock pin must see both edges of a clock
# A clock gate that passes no rising edge (the kit's ICG view with SE held at 1) leaves the registers behind it with
# the falling edge alone, and their paths untimed, while the slack below still reads as met.
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr registers
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked "[get_full_name $pin] ($property $arrival)"
      break
    }
  }
}
foreach entry [lrange $unclocked 0 9] {
  puts "unclocked register: $entry"
}
puts [format "CLOCKING registers %d unclocked %d" $registers [llength $unclocked]]

# Slack
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/hold_${mode}_${corner}.rpt
report_check_types -violators > $report_dir/violators_${mode}_${corner}.rpt
puts [format "RESULT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $mode $corner \
  [expr {$setup_slack * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_slack * 1e12}] [expr {$hold_tns * 1e12}]]

# Flat design loader

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef [string map [list %corner% [string tolower $corner]] $::env(FLAT_TOP_SPEF)]
set lane_spef [string map [list %corner% [string tolower $corner]] $::env(FLAT_LANE_SPEF)]
set report_dir $::env(FLAT_REPORTS)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $report_dir
puts "flat design: mode $mode, corner $corner"

# Stop on any file that is missing
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $project_root/constraints/daisy_rdo.$mode.sdc] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

# Cells of the corner and the SRAM views, but not the lane's own view
# The kit's suppression list is written for openroad, so sta prints the Liberty warnings. The sequential views are
# read with the clock gates held open (flow/held_open_gate.tcl), as the flow and sign-off read them: with the kit's
# view as it is, scan_en at 1 stops the rising edge at every clock gate in scan_shift and the registers behind the
# gates go untimed. FLAT_GATE_VIEW=kit reads the kit's view as it is, for the check's bad case only.
source $project_root/flow/held_open_gate.tcl
set gate_view [expr {[info exists ::env(FLAT_GATE_VIEW)] ? $::env(FLAT_GATE_VIEW) : "held_open"}]
if {$gate_view ni {held_open kit}} {
  puts "FAIL: FLAT_GATE_VIEW is '$gate_view', neither held_open nor kit"
  exit 1
}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set view [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
    if {$gate_view eq "held_open"} {
      set view [held_open_gate_copy $view $report_dir/liberty]
    }
    read_liberty $view
  }
}
puts "clock gate view: $gate_view"
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram7_2048x39} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Link the top with the lane's netlist in each of its four places
read_verilog $lane_netlist
read_verilog $top_netlist
link_design daisy_rdo
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq "" || [get_property [get_cells $lane] ref_name] ne "rdo_lane"} {
    puts "FAIL: $lane is not an instance of the lane netlist"
    exit 1
  }
}
set lane_cells [llength [get_cells u_lane0/*]]
puts "linked daisy_rdo with the rdo_lane netlist ($lane_cells cells) in [llength $lanes] places"

# Parasitics of the top and of each lane
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
puts "read $top_spef, and $lane_spef under each lane"

# Constraints of the top for the mode
if {$propagated} {
  set clock_tree_built 1
}
read_sdc $project_root/constraints/daisy_rdo.$mode.sdc
# The lane's SRAMs have only a typical view, so they take the doubled derate that the lane's own constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
if {$propagated} {
  set_propagated_clock [all_clocks]
  puts "clocks propagated"
} else {
  puts "note: clocks ideal, since this layout has no clock tree"
}


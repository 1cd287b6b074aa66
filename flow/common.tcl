# Stage setup

set flow_dir [file normalize [file dirname [info script]]]
set project_root [file dirname $flow_dir]
set level $::env(FLOW_LEVEL)
set build_dir $project_root/build/flow/$level
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir
source $flow_dir/$level/settings.tcl

# Read a stage database with the libraries of one or more corners, the SDC of one mode and the wire model
proc load_stage {stage {corners SS} {mode func}} {
  global build_dir platform_dir macro_libs project_root level
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavor {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        # Take the oldest release where the kit ships two, as the platform does.
        read_liberty {*}$options [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
      }
    }
    # The SRAMs have only a typical view, which serves every corner.
    foreach lib $macro_libs {
      read_liberty {*}$options [string map [list %corner% [string tolower $corner]] $lib]
    }
  }
  read_db $build_dir/$stage.odb
  # With several corners loaded, OpenSTA gives a generated clock one corner's latency up to its source at every
  # corner, which showed 220 ps of false setup and hold misses in the AXI domain, so the SDC leaves it out.
  set ::flow_core_clock_only [expr {[llength $corners] > 1}]
  read_sdc $project_root/constraints/$level.$mode.sdc
  # Free scan_en again, so that its net is buffered and the shift paths are repaired with the functional ones.
  unset_case_analysis [get_ports scan_en]
  # scan_en is constant in every mode, so its own buffer tree is left out of setup and hold repair.
  set_false_path -from [get_ports scan_en]
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* DFFL* DHL* DLL*}
}

# Write a stage database
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "wrote $build_dir/$stage.odb"
}

# Give every placed cell its row's orientation, and report how many were turned
proc fix_row_orientation {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
  }
  set flipped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" || ![dict exists $rows [lindex [$inst getLocation] 1]]} {
      continue
    }
    set row_orient [dict get $rows [lindex [$inst getLocation] 1]]
    set orient [$inst getOrient]
    set fixed [dict get {R0 {R0 R0 MY MY MX R0 R180 MY} MX {R0 MX MY R180 MX MX R180 R180}} $row_orient]
    set fixed [dict get $fixed $orient]
    if {$fixed ne $orient} {
      set location [$inst getLocation]
      $inst setOrient $fixed
      $inst setLocation {*}$location
      incr flipped
    }
  }
  puts "gave $flipped cells their row's orientation"
  return $flipped
}

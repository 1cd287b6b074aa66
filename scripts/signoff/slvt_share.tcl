# SLVT share check

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 0.25}]
set databases {}
if {[info exists ::env(CHECK_ODB)]} {
  set databases $::env(CHECK_ODB)
} else {
  foreach level {rdo_lane daisy_rdo} {
    foreach stage {place final} {
      lappend databases $project_root/build/flow/$level/$stage.odb
    }
  }
}
set failures 0

# Count logic cells of each database, leaving out macros, taps, fill and decaps
puts "slvt_share: limit [expr {round($limit * 100)}]% of standard cells"
puts [format "%-60s %8s %8s %7s" database cells SLVT share]
foreach database $databases {
  if {![file readable $database]} {
    puts "FAIL: cannot read $database"
    incr failures
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    puts "FAIL: $database holds no standard cells"
    incr failures
    odb::dbDatabase_destroy $db
    continue
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "%-60s %8d %8d %6.2f%%" [file tail [file dirname $database]]/[file tail $database] $cells $slvt [expr {100 * $share}]]
  if {$share > $limit} {
    puts [format "FAIL: %s has %.2f%% SLVT cells" $database [expr {100 * $share}]]
    incr failures
  }
  odb::dbDatabase_destroy $db
}

# Verdict
if {$failures} {
  puts "slvt_share: FAILED, $failures databases"
  exit 1
}
puts "slvt_share: passed"

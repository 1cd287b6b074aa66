# Scan flip-flop swap

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every DFFHQN by the SDFH of the same drive and flavor
# SDFH has no Q output, so the chain runs through QN and inverts at every stage.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      lappend left "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flip-flops to SDFH"

# Stop on flip-flops that have no scan twin
if {[llength $left]} {
  puts "error: [llength $left] sequential cells were not swapped:"
  foreach entry [lrange $left 0 19] {
    puts "  $entry"
  }
  exit 1
}

save_stage scan

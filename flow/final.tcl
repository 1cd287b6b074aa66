# Fill, final database and netlist

source [file join [file dirname [info script]] common.tcl]
# The lane's last routed stage is the hold touch-up (flow/hold_touchup.tcl), the top's the setup change
load_stage [expr {[info exists final_from_stage] ? $final_from_stage : "route_setup"}]
set block [ord::get_db_block]

# Remove the pin-cutout blockages, which guided the router only and are not drawn
# The router reads them as wide metal against the pins they stand beside, 416 spacing markers in all (run 21).
if {[info exists pin_cutout_keepout] && $pin_cutout_keepout} {
  set removed 0
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  puts "removed $removed routing blockages of the pin cutouts"
}

# Fill every gap in the rows
# Decap cells carry M1 shapes that can break spacing to routed wires, so only plain fillers go in.
# Each gap takes a filler of its neighbours' threshold voltage, so every flavor is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "wrote $build_dir/final.def and $build_dir/final.v"

# Check that no signal wire lies on a reserved M7 track
if {[info exists m7_reserved_phase]} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round(3 * $m7_pitch * $dbu)}]
  set reserved [expr {round(($m7_offset + $m7_reserved_phase * $m7_pitch) * $dbu) % $pitch}]
  set stream [open $build_dir/final.def]
  set def [read $stream]
  close $stream
  set nets [string range $def [string first "\nNETS " $def] end]
  set on_reserved 0
  set checked 0
  foreach statement [regexp -all -inline {(?:ROUTED|NEW) M7 [^\n;]*} $nets] {
    foreach {all x y} [regexp -all -inline {\( (\S+) (\S+)[^)]*\)} $statement] {
      if {$x ne "*"} {
        set last_x $x
      }
      incr checked
      if {$last_x % $pitch == $reserved} {
        incr on_reserved
      }
    }
  }
  puts "checked $checked M7 wire points: $on_reserved on reserved tracks"
  if {$on_reserved} {
    error "$on_reserved M7 wire points lie on reserved tracks"
  }
}

# A run-time copy of a kit Liberty file whose clock gates pass the rising edge when held open
# The kit's ICG cells give their falling arc the condition (ENA) + (!ENA * SE). Where SE is held at 1, as scan_en
# holds the top's clock gates in scan_shift, the condition is true, and OpenSTA then drops the gate's unconditional
# arc and passes no rising edge: the registers behind the gates lose their clock, and the mean clock arrival that the
# SDC's port delays count from is taken without them. Sign-off reads the same copy (the condition removed). The flow
# (flow/common.tcl) and the own timing checks (scripts/signoff/flat_load.tcl) read the kit's views through it.
# Files without an ICG cell are read as they are. The copy is written to dir, under the file's own name.
proc held_open_gate_copy {path dir} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {cell \(ICG} $text]} {
    return $path
  }
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "held_open_gate_copy: $path has ICG cells but no held-open condition on a falling arc"
  }
  file mkdir $dir
  set copy $dir/[file tail $path]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}

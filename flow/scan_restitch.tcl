# Scan chains stitched again by clock leaf, once the tree is built
# The lane's chains are stitched by location at global placement, before the tree exists, and in run 42 only 536
# of the lane's 4,902 shift paths joined two flip-flops on one clock leaf. None of those 536 took a delay cell; 1,128
# of the 4,366 paths between leaves did (1,086 delay cells on scan inputs, about 111 um2). Each chain keeps its
# flip-flops, its scan_in and scan_out pins and their port buffers; only the order changes: the chain's leaves are
# visited west along the north half of the chain's cells and back east along the south half, as at global
# placement, and each leaf's flip-flops are taken in turn along the direction of travel.

# The instance behind an input pin's net that leads on to a scan input, through buffers and delay cells only
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst {}]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [scan_next $output] found buffers
      if {$found ne ""} {
        return [list $found [concat [list $inst] $buffers]]
      }
    }
  }
  return [list "" {}]
}

# The flip-flops of one chain in order from its scan_in pin, with the buffers that feed only scan inputs
proc scan_chain_cells {block chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  # Past the input port buffer
  set net $head
  set cells {}
  set buffers {}
  set head_net ""
  while {1} {
    lassign [scan_next $net] inst path
    if {$inst eq ""} {
      break
    }
    if {$head_net eq ""} {
      # The net that feeds the first scan input, after any buffers that also feed other loads
      set head_net $net
      foreach buffer $path {
        set head_net [[$buffer findITerm Y] getNet]
      }
      set path {}
    }
    lappend cells $inst
    # Only the buffers at the end of the path that drive nothing else go; a buffer that also drives other loads
    # stays, and so do the ones before it.
    set exclusive {}
    foreach buffer [lreverse $path] {
      set output [[$buffer findITerm Y] getNet]
      set loads [llength [lsearch -all -inline -not -exact [lmap iterm [$output getITerms] {$iterm isInputSignal}] 0]]
      if {$loads != 1 || [llength [$output getBTerms]] > 0} {
        break
      }
      lappend exclusive $buffer
    }
    lappend buffers {*}$exclusive
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $cells] == 0} {
    error "scan_restitch: chain $chain reaches no scan input from scan_in\[$chain\]"
  }
  return [list $cells $buffers $head_net]
}

# The load on a net that leads to a port, directly or through one port buffer
proc port_load {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [port_load $output $port]]} {
      return [list iterm $iterm]
    }
  }
  return {}
}

# Center of an instance
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_by_leaf {block chains} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_chain_cells $block $chain] cells buffers head_net
    set old_last [lindex $cells end]
    set tail [port_load [[$old_last findITerm QN] getNet] "scan_out\[$chain\]"]
    if {$tail eq ""} {
      error "scan_restitch: the last cell of chain $chain, [$old_last getName], does not reach scan_out\[$chain\]"
    }

    # Leaves and their centres
    set leaves {}
    foreach inst $cells {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ys [lmap inst $cells {lindex [inst_center $inst] 1}]
    set y_split [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set north {}
    set south {}
    dict for {leaf insts} $leaves {
      set x 0.0
      set y 0.0
      foreach inst $insts {
        lassign [inst_center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
      }
      set x [expr {$x / [llength $insts]}]
      set y [expr {$y / [llength $insts]}]
      if {$y >= $y_split} {
        lappend north [list $insts $x]
      } else {
        lappend south [list $insts $x]
      }
    }
    # West along the north half, then east along the south half, each leaf's cells along the way
    set order {}
    foreach {band sense} [list $north -decreasing $south -increasing] {
      foreach entry [lsort -real $sense -index 1 $band] {
        set keyed [lmap inst [lindex $entry 0] {list $inst [lindex [inst_center $inst] 0]}]
        foreach item [lsort -integer $sense -index 1 $keyed] {
          lappend order [lindex $item 0]
        }
      }
    }
    if {[llength $order] != [llength $cells]} {
      error "scan_restitch: chain $chain has [llength $cells] cells but [llength $order] were ordered"
    }

    # Take the chain apart: scan inputs off their nets, the buffers that fed only scan inputs removed
    foreach inst $cells {
      [$inst findITerm SI] disconnect
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lassign $tail kind term
    $term disconnect

    # Thread the new order
    set net $head_net
    set same 0
    set previous ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $net
      }
      if {$previous ne "" && [[[$inst findITerm CLK] getNet] getName] eq [[[$previous findITerm CLK] getNet] getName]} {
        incr same
      }
      set previous $inst
    }
    $term connect $net
    puts "scan_restitch: chain $chain: [llength $order] cells on [dict size $leaves] leaves, $same of\
      [expr {[llength $order] - 1}] shift paths inside a leaf, [llength $buffers] scan-input buffers removed"
  }
}

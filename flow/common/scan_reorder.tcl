# Scan chains put in leaf order after the clock tree, on top of the procedures of scan_insert.tcl

# Scan inputs that a net reaches directly or through buffers
proc scan_next_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_next_inputs $out]
      }
    }
  }
  return $found
}

# The flops of one chain in shift order, traced from its input port
proc scan_trace {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  set flops {}
  while {1} {
    set inputs [scan_next_inputs $net]
    if {[llength $inputs] > 1} {
      error "scan_trace: [$net getName] feeds [llength $inputs] scan inputs"
    }
    if {![llength $inputs]} {
      return $flops
    }
    set inst [[lindex $inputs 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan_trace: $port_name does not end"
    }
  }
}

# The input of the buffer that drives an output port from the flop side
proc scan_port_input {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  set input ""
  while {1} {
    set driver [scan_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $input
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

# Chains reordered after the clock tree is built, so that neighbours share a leaf buffer: each
# chain keeps its flops, and the flops of one leaf follow each other in the order that they had.
# The clock paths of neighbours then part only at the leaf, and their shift paths need no hold
# buffers. The list of the chains is written again, in the same format.
proc scan_reorder {scan_in scan_out chains report} {
  set block [ord::get_db_block]
  set file [open $report w]
  puts $file "# Written by flow/common/scan_insert.tcl after the clock tree"
  puts $file "# position, parity of the shift inversions from scan_in to the cell's QN, instance"
  set moved 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port "$scan_in\[$chain\]"
    set out_port "$scan_out\[$chain\]"
    set flops [scan_trace $block $in_port]
    set port_input [scan_port_input $block $out_port]
    if {![llength $flops] || $port_input eq ""} {
      error "scan_reorder: chain $chain has no flops or no buffer at $out_port"
    }

    # leaf of each flop, and each leaf's middle position in the old order
    set positions [dict create]
    set leaves {}
    set position 0
    foreach inst $flops {
      set driver [scan_net_driver [[$inst findITerm CLK] getNet]]
      set leaf [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
      dict lappend positions $leaf $position
      lappend leaves $leaf
      incr position
    }
    set keyed {}
    set position 0
    foreach inst $flops leaf $leaves {
      set spots [dict get $positions $leaf]
      lappend keyed [list [lindex $spots [expr {[llength $spots] / 2}]] $position $inst]
      incr position
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # the first scan input keeps its net and every other one takes the QN of the flop before it
    set net [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
        incr moved
      }
      set net [[$inst findITerm QN] getNet]
    }
    $port_input disconnect
    $port_input connect $net

    set clock [scan_clock_port [lindex $order 0]]
    puts $file "chain $chain $in_port $out_port clock $clock flops [llength $order]\
      scan_out_inverted [expr {[llength $order] % 2}]"
    set position 0
    foreach inst $order {
      puts $file "$position [expr {($position + 1) % 2}] [string map {\\ {}} [$inst getName]]"
      incr position
    }
  }
  close $file

  # buffers that fed a scan input and now drive nothing
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
      }
    }
  }
  puts "scan_reorder: $moved scan inputs moved, $removed idle buffers removed, chains listed in $report"
}

# Scan insertion on the database: flop swap after the floorplan, chains by location after
# global placement. ASAP7's scan flop has only QN, and its QN follows D as the plain flop's does
# (QN = !D), so the swap keeps the function. Shifting inverts at every cell instead, and the
# chain file gives that parity for each cell.

proc scan_swap {scan_cell enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_cell]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$scan_master eq "NULL" || $enable eq "NULL"} {
    error "scan_swap: no cell $scan_cell or no net on port $enable_port"
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master]} {
      # flops without a scan twin, such as the reset synchronizers' asynchronous ones, stay
      if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE] connect $enable
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
    incr swapped
  }
  puts "scan_swap: $swapped flops now $scan_cell, [llength $kept] sequential cells left as they are"
  foreach name $kept {
    puts "scan_swap: not scanned: $name"
  }
}

# The net's driving instance terminal, or "" for a port or no driver
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input port that a flop's clock comes from, through clock gates and buffers
proc scan_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan_stitch: no clock port found for [$flop getName]"
}

# A port buffer for a chain end that the flow left unbuffered, in the core next to its pin
proc scan_port_buffer {block port buffer_cell name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that a chain starts from, behind the port's buffer
proc scan_input_net {block port_name buffer_cell} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] != 0} {
    error "scan_stitch: $port_name already drives [llength $loads] pins"
  }
  set name [regsub -all {[][]} $port_name _]
  set buffer [scan_port_buffer $block $port $buffer_cell "${name}buffer"]
  [$buffer findITerm A] connect $net
  set chain_net [odb::dbNet_create $block "${name}chain"]
  [$buffer findITerm Y] connect $chain_net
  return $chain_net
}

# Hand the port from the constant that the RTL ties it to over to the chain, through a port buffer
proc scan_output_connect {block port_name chain_net buffer_cell} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set driver [scan_net_driver $net]
  set sink ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
    set driver [scan_net_driver $net]
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: $port_name is not driven by a constant"
  }

  if {$sink eq ""} {
    # the port keeps its net, and a new buffer drives it
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
    set name [regsub -all {[][]} $port_name _]
    set buffer [scan_port_buffer $block $port $buffer_cell "${name}buffer"]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $net
  } else {
    $sink disconnect
    $sink connect $chain_net
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

# Chains by location. Each clock port gets chains in proportion to its flops, and each chain a
# vertical stripe of equal flop count. A chain runs down the west half of its stripe and back up
# the east half in bands, so that both ends are near the pins on the north edge.
proc scan_stitch {scan_in scan_out chains report buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(2.16 * $dbu)}]

  set domains [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domains [scan_clock_port $inst] [list $x $y $inst]
    incr total
  }
  if {[dict size $domains] > $chains} {
    error "scan_stitch: [dict size $domains] clock domains for $chains chains"
  }

  # chains per domain, at least one each
  set shares [dict create]
  set given 0
  dict for {clock flops} $domains {
    set share [expr {max(1, int(double($chains) * [llength $flops] / $total))}]
    dict set shares $clock $share
    incr given $share
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest [expr {$chains - $given}]

  set file [open $report w]
  puts $file "# Written by flow/common/scan_insert.tcl after global placement"
  puts $file "# position, parity of the shift inversions from scan_in to the cell's QN, instance"

  set chain 0
  dict for {clock flops} $domains {
    set stripes [dict get $shares $clock]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set first [expr {$stripe * $count / $stripes}]
      set last [expr {($stripe + 1) * $count / $stripes - 1}]
      set members [lrange $flops $first $last]
      set middle [expr {[llength $members] / 2}]

      # down the west half, up the east half, alternating direction band by band
      set order {}
      foreach half [list [lrange $members 0 [expr {$middle - 1}]] [lrange $members $middle end]] \
        downward {1 0} {
        set keyed {}
        foreach flop $half {
          lassign $flop x y inst
          set row [expr {$y / $band}]
          set rank [expr {$downward ? -$row : $row}]
          set along [expr {($rank % 2 == 0) ? $x : -$x}]
          lappend keyed [list $rank $along $inst]
        }
        foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
          lappend order [lindex $flop 2]
        }
      }

      set in_port "$scan_in\[$chain\]"
      set out_port "$scan_out\[$chain\]"
      puts $file "chain $chain $in_port $out_port clock $clock flops [llength $order]\
        scan_out_inverted [expr {[llength $order] % 2}]"
      set net [scan_input_net $block $in_port $buffer_cell]
      set position 0
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $net
        }
        puts $file "$position [expr {($position + 1) % 2}] [string map {\\ {}} [$inst getName]]"
        incr position
      }
      scan_output_connect $block $out_port $net $buffer_cell
      incr chain
    }
  }
  close $file
  puts "scan_stitch: $total flops in $chains chains, listed in $report"
}

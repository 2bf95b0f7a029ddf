# Scan chains of the top, stitched by location after global placement

source $::env(SCAN_INSERT_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains 0 to 2 take the clk flops, each from scan_in on the west edge to scan_out on the east
# edge. The flops go west to east in slices of 24: each slice is split by height into one part
# per chain, so the three chains advance side by side without long jumps. Chain 3 takes the hclk
# flops of the AHB slave at the west end, out along the lower half and back along the upper
# half, so both its ports are on the west edge. The SDC of the scan ports and the pin script
# follow the same plan.
set plan {clk {0 1 2} hclk {3}}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains [scan_clock_port $inst] [list $x $y $inst]
}
foreach clock [dict keys $domains] {
  if {![dict exists $plan $clock]} {
    error "forcepipe scan: flops on clock $clock, which has no chain"
  }
}

# Along x in columns of 2.16 um, up one column and down the next
proc chain_order {flops reverse column} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set slot [expr {$x / $column}]
    set rank [expr {$reverse ? -$slot : $slot}]
    lappend keyed [list $rank [expr {$rank % 2 ? -$y : $y}] $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
}

set column [expr {round(2.16 * $dbu)}]
set chains [dict create]
dict for {clock numbers} $plan {
  set flops [dict get $domains $clock]
  set count [llength $numbers]
  if {$count > 1} {
    set orders [lrepeat $count {}]
    set slice [expr {24 / $count * $count}]
    set flops [lsort -integer -index 0 $flops]
    for {set first 0} {$first < [llength $flops]} {incr first $slice} {
      set part [lsort -integer -index 1 [lrange $flops $first [expr {$first + $slice - 1}]]]
      set size [llength $part]
      for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $part [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
        if {($first / $slice) % 2} {
          set members [lreverse $members]
        }
        lset orders $chain [concat [lindex $orders $chain] [lmap flop $members {lindex $flop 2}]]
      }
    }
    foreach number $numbers order $orders {
      dict set chains $number [list $clock $order]
    }
  } else {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set order [concat [chain_order [lrange $flops 0 [expr {$half - 1}]] 0 $column] \
      [chain_order [lrange $flops $half end] 1 $column]]
    dict set chains [lindex $numbers 0] [list $clock $order]
  }
}

# Stitch, and list each chain's cells with the parity of the shift inversions for the shift test
set file [open $::env(SCAN_CHAINS_FILE) w]
puts $file "# Written by flow/forcepipe/post_global_place.tcl after global placement"
puts $file "# position, parity of the shift inversions from scan_in to the cell's QN, instance"
set total 0
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  puts $file "chain $chain $in_port $out_port clock $clock flops [llength $order] scan_out_inverted [expr {[llength $order] % 2}]"
  set net [scan_input_net $block $in_port BUFx2_ASAP7_75t_R]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    puts $file "$position [expr {($position + 1) % 2}] [$inst getName]"
    incr position
  }
  scan_output_connect $block $out_port $net BUFx2_ASAP7_75t_R
  puts "forcepipe scan: chain $chain on $clock, [llength $order] flops"
  incr total [llength $order]
}
close $file
puts "forcepipe scan: $total flops in [dict size $chains] chains, listed in $::env(SCAN_CHAINS_FILE)"

# test_mode is held at 0 in the flow, so repair skips its net, which runs from the west edge to
# every reset synchronizer in the spine (1,233 ps of slew at global route in run rebuild-1). It is
# repaired here once with the case released, and the case is set again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# The port, scan and repair buffers join the supply nets
global_connect

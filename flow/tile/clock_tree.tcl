# Tile clock tree, built level by level from the placed sinks

# Every register is four stages from the clk pin. A free register hangs on the root, a trunk, a
# branch and a leaf buffer. A gated register hangs on the root, a trunk, its clock gate and a leaf
# buffer, so the gate stands in for the branch buffer and both kinds arrive together. The stock
# builder put the 52 gates on a tree of their own and delayed the free registers to match, which
# by the same placement estimate left every register about 110 ps later at SS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $name"
  }
  return $master
}

proc tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y object} split at the median of the longer side, until every part has at most $count
# items and a half perimeter of at most $span
proc tree_split {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || [llength $items] <= $count && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [tree_split [lrange $sorted $half end] $count $span]]
}

# A buffer at the centre of its loads {x y iterm}, which move onto its output net. The net takes a
# name of its own, since a netlist cannot give a net and an instance the same name. Returns the
# buffer as an item {x y input}.
proc tree_buffer {master name loads} {
  set block [ord::get_db_block]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]

  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list {*}[tree_centre $buffer] [$buffer findITerm A]]
}

# Leaf buffers over the clock pins that a net drives, in clusters of nearby pins
proc tree_leaves {net master prefix count span} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend pins [list {*}[tree_centre [$iterm getInst]] $iterm]
    }
  }
  set leaves {}
  foreach cluster [tree_split $pins $count $span] {
    lappend leaves [tree_buffer $master "${prefix}_[llength $leaves]" $cluster]
  }
  foreach leaf $leaves {
    [lindex $leaf 2] connect $net
  }
  return $leaves
}

# Mean arrival at a leaf buffer's output, midway between the slow and the fast corner. Leaf
# buffers have plain names, so the timer finds them by name.
proc tree_arrival {inst} {
  set pin [get_pins [$inst getName]/Y]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Each entry {cell leaves} is sized one step at a time towards the target, by default the mean of
# all entries. A cell that would step back is as close as its sizes allow and stays.
proc tree_balance {entries sizes tolerance {target ""}} {
  set ladders [dict create]
  foreach entry $entries {
    set inst [lindex $entry 0]
    set names [dict get $sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]]
    dict set ladders $inst [lmap name $names {tree_master $name}]
  }
  set moves [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set means {}
    foreach entry $entries {
      set arrivals [lmap leaf [lindex $entry 1] {tree_arrival $leaf}]
      lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    if {$target eq ""} {
      set target [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    }
    set resized 0
    foreach entry $entries mean $means {
      set inst [lindex $entry 0]
      set ladder [dict get $ladders $inst]
      set step [lsearch $ladder [$inst getMaster]]
      set move 0
      if {$mean > $target + $tolerance && $step < [llength $ladder] - 1} {
        set move 1
      } elseif {$mean < $target - $tolerance && $step > 0} {
        set move -1
      }
      if {$move == 0 || [dict exists $moves $inst] && [dict get $moves $inst] != $move} {
        continue
      }
      dict set moves $inst $move
      $inst swapMaster [lindex $ladder [expr {$step + $move}]]
      incr resized
    }
    puts [format "Clock tree balance: target %.1f ps, %.1f to %.1f ps, %d of %d resized" $target \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $resized [llength $entries]]
    if {!$resized} {
      break
    }
  }
  return $target
}

set root_master [tree_master $::env(CLOCK_ROOT_BUFFER)]
set trunk_master [tree_master $::env(CLOCK_TRUNK_BUFFER)]
set branch_master [tree_master $::env(CLOCK_BRANCH_BUFFER)]
set leaf_master [tree_master $::env(CLOCK_LEAF_BUFFER)]
set gate_master [tree_master $::env(CLOCK_GATE_CELL)]
set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN) * $dbu)}]

# Sinks of the clk net: register clock pins and clock gates
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set free {}
set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free [list {*}[tree_centre $inst] $iterm]
  }
}

# Gated branches. Placement leaves the register-file gates at the edge of the array, away from
# their rows, so each gate moves to the centre of its leaves and its output net stays short.
set upper {}
set middle {}
foreach gate $gates {
  $gate swapMaster $gate_master
  set net [[$gate findITerm GCLK] getNet]
  set prefix "clkleaf_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]"
  set leaves [tree_leaves $net $leaf_master $prefix $::env(CLOCK_LEAF_SINKS) $leaf_span]
  lappend middle [list $gate [lmap leaf $leaves {[lindex $leaf 2] getInst}]]
  set x [expr {round([tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 0}]] / double([llength $leaves]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / double([llength $leaves]))}]
  $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
  lappend upper [list {*}[tree_centre $gate] [$gate findITerm CLK]]
}

# Free branches
set leaves {}
foreach cluster [tree_split $free $::env(CLOCK_LEAF_SINKS) $leaf_span] {
  lappend leaves [tree_buffer $leaf_master "clkleaf_free_[llength $leaves]" $cluster]
}
set branches 0
foreach cluster [tree_split $leaves $::env(CLOCK_BRANCH_LEAVES) [expr {round($::env(CLOCK_BRANCH_SPAN) * $dbu)}]] {
  set branch [tree_buffer $branch_master "clkbranch_$branches" $cluster]
  lappend upper $branch
  lappend middle [list [[lindex $branch 2] getInst] [lmap leaf $cluster {[lindex $leaf 2] getInst}]]
  incr branches
}

# Trunks over gates and branch buffers, and the root beside the pin
set trunks {}
set count [expr {([llength $upper] + $::env(CLOCK_TRUNKS) - 1) / $::env(CLOCK_TRUNKS)}]
foreach cluster [tree_split $upper $count [expr {1000 * $dbu}]] {
  lappend trunks [tree_buffer $trunk_master "clktrunk_[llength $trunks]" $cluster]
}
set pin [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set root [tree_buffer $root_master clkroot [lmap trunk $trunks {list $pin_x $pin_y [lindex $trunk 2]}]]
[lindex $root 2] connect $root_net
puts [format "Clock tree: %d free registers on %d leaves and %d branches, %d gates, %d trunks" \
  [llength $free] [llength $leaves] $branches [llength $gates] [llength $trunks]]

# Balance. Wire and load differ between the branches and the gates, so these are sized first,
# and the leaf buffers then take up what is left.
set_propagated_clock [all_clocks]
set target [tree_balance $middle [dict create \
  buffer {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
  gate {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R
    ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}] 3]
set entries {}
foreach entry $middle {
  foreach leaf [lindex $entry 1] {
    lappend entries [list $leaf [list $leaf]]
  }
}
tree_balance $entries [dict create buffer {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}] 3 $target

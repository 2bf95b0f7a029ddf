# Clock trees of the top, built level by level from the placed sinks of clk and hclk

# Every register is the same number of stages from its clock pin. A free register hangs on a leaf
# buffer, a branch buffer and a trunk. A gated register hangs on a leaf buffer, its clock gate and
# a trunk, so the gate stands in for the branch buffer and both kinds arrive together. A gate whose
# leaves spread further than CLOCK_GATE_LEAVES within CLOCK_GATE_SPAN is copied, one copy for each
# group, because one gate driving a result FIFO entry across the east end was 60 ps later than its
# neighbours. Above the trunks an H-tree spans the loads and a median tree in each of its boxes
# keeps the trunks' loads even, and the root stands beside the clock pin. The tiles' and SRAMs'
# clock pins are held off the net here (pre_cts.tcl) and hang on taps of this tree afterwards
# (post_cts.tcl).
#
# The stock builder's own long-wire repair put SLVT buffers on the root, so every clock cell here
# is RVT and of a fixed size, and the gates are sized with the buffers.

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

# Items {x y object} split in two at the median of the longer side
proc tree_halves {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Items split at the median until every part has at most $count items and a half perimeter of at
# most $span
proc tree_split {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || [llength $items] <= $count && $extent <= $span} {
    return [list $items]
  }
  lassign [tree_halves $items] low high
  return [concat [tree_split $low $count $span] [tree_split $high $count $span]]
}

# A buffer at the centre of its loads {x y iterm}, or at the location given, and the loads move
# onto its output net. The net takes a
# name of its own, since a netlist cannot give a net and an instance the same name. Returns the
# buffer as an item {x y input}.
proc tree_buffer {master name loads {location ""}} {
  set block [ord::get_db_block]
  if {[llength $location]} {
    lassign $location x y
  } else {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  }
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

# The items of a box {x0 y0 x1 y1} in the two halves of its longer side, with the halves' boxes
proc tree_box_halves {items box} {
  lassign $box x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set middle [expr {$axis ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  set low [lmap item $items {expr {[lindex $item $axis] < $middle ? $item : [continue]}}]
  set high [lmap item $items {expr {[lindex $item $axis] >= $middle ? $item : [continue]}}]
  if {$axis} {
    return [list $low [list $x0 $y0 $x1 $middle] $high [list $x0 $middle $x1 $y1]]
  }
  return [list $low [list $x0 $y0 $middle $y1] $high [list $middle $y0 $x1 $y1]]
}

# The items of every non-empty box after $depth halvings
proc tree_boxes {items box depth} {
  if {$depth == 0} {
    return [list $items]
  }
  set found {}
  foreach {part part_box} [tree_box_halves $items $box] {
    if {[llength $part]} {
      lappend found {*}[tree_boxes $part $part_box [expr {$depth - 1}]]
    }
  }
  return $found
}

# Binary tree of exactly $depth levels over the items, split at the median of the longer side so
# that the buffers of one level drive equal numbers of loads
proc tree_median {items depth master name} {
  if {$depth == 0} {
    return [tree_buffer $master $name $items]
  }
  set children {}
  if {[llength $items] < 2} {
    lappend children [tree_median $items [expr {$depth - 1}] $master ${name}_0]
  } else {
    foreach part [tree_halves $items] suffix {0 1} {
      lappend children [tree_median $part [expr {$depth - 1}] $master ${name}_$suffix]
    }
  }
  return [tree_buffer $master $name $children]
}

# H-tree over the items: a box halved along its longer side $depth times, with a buffer at the
# centre of every box that holds items, so that boxes of one level are one length of wire from
# the top. Each box of the last level then takes a median tree of $levels levels.
proc tree_bisect {items box depth levels master name} {
  lassign $box x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {$depth == 0} {
    return [tree_median $items $levels $master $name]
  }
  set children {}
  foreach {part part_box} [tree_box_halves $items $box] suffix {0 1} {
    if {[llength $part]} {
      lappend children [tree_bisect $part $part_box [expr {$depth - 1}] $levels $master ${name}_$suffix]
    }
  }
  return [tree_buffer $master $name $children $centre]
}

# Mean arrival at a buffer's output, midway between the slow and the fast corner. Tree cells have
# plain names, so the timer finds them by name.
proc tree_arrival {inst} {
  set pin [get_pins [$inst getName]/Y]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Each entry {cell leaves} is sized one step at a time towards the target, by default the mean of
# all entries. A cell that would step back is as close as its sizes allow and stays.
proc tree_balance {label entries sizes tolerance {target ""}} {
  set ladders [dict create]
  foreach entry $entries {
    set inst [lindex $entry 0]
    set names [dict get $sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]]
    set ladder [lmap name $names {tree_master $name}]
    if {[lsearch $ladder [$inst getMaster]] < 0} {
      error "clock tree: [$inst getName] is a [[$inst getMaster] getName], not one of $names"
    }
    dict set ladders $inst $ladder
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
    puts [format "Clock tree %s balance: target %.1f ps, %.1f to %.1f ps, %d of %d resized" $label $target \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $resized [llength $entries]]
    if {!$resized} {
      break
    }
  }
  return $target
}

# Entries that sizing leaves early by more than half a stage get a delay buffer at their input,
# one stage a pass, since a cell at its smallest size can't slow down any further. Returns the
# number of stages added.
proc tree_delay {label entries target step} {
  set master [tree_master $::env(CLOCK_DELAY_BUFFER)]
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set early {}
    foreach entry $entries {
      set arrivals [lmap leaf [lindex $entry 1] {tree_arrival $leaf}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$mean < $target - $step / 2.0} {
        lappend early [lindex $entry 0]
      }
    }
    foreach inst $early {
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set input [$inst findITerm $pin]
      set net [$input getNet]
      set name "clkdelay_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$pass"
      set delay [tree_buffer $master $name [list [list {*}[tree_centre $inst] $input]] [tree_centre $inst]]
      [lindex $delay 2] connect $net
    }
    incr added [llength $early]
    puts [format "Clock tree %s delay: %d stages added before entries earlier than %.1f ps" $label \
      [llength $early] [expr {$target - $step / 2.0}]]
    if {![llength $early]} {
      break
    }
  }
  return $added
}

# One clock's tree from the sinks on its port's net. Returns the entries {cell leaves} of the
# middle level, gates and branch buffers, for the balance.
proc tree_build {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_master [tree_master $::env(CLOCK_LEAF_BUFFER)]
  set gate_master [tree_master $::env(CLOCK_GATE_CELL)]
  set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN) * $dbu)}]
  set leaf_sinks $::env(CLOCK_LEAF_SINKS)

  # Register clock pins and clock gates. A gate behind another gate, or any other cell on the
  # net, would get no leaf level of its own, so it stops the build.
  set clock_port [$block findBTerm $port]
  set root_net [$clock_port getNet]
  set free {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "clock tree: $port reaches [$inst getName] ([$master getName]), neither a register nor a clock gate"
    } else {
      lappend free [list {*}[tree_centre $inst] $iterm]
    }
  }
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK")} {
        error "clock tree: gate [$gate getName] drives [[$iterm getInst] getName] ([$master getName])"
      }
    }
  }

  # Gated branches. The leaves of a gate are grouped, at most CLOCK_GATE_LEAVES within
  # CLOCK_GATE_SPAN, and every group after the first gets its own copy of the gate, with the same
  # enable and test enable. Each gate moves to the centre of its leaves, so that its output net
  # stays short.
  set gate_span [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]
  set upper {}
  set middle {}
  set clones 0
  foreach gate $gates {
    $gate swapMaster $gate_master
    set net [[$gate findITerm GCLK] getNet]
    set prefix [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
    set leaves [tree_leaves $net $leaf_master "clkleaf_$prefix" $leaf_sinks $leaf_span]
    set groups [tree_split $leaves $::env(CLOCK_GATE_LEAVES) $gate_span]
    foreach group $groups {
      if {$group eq [lindex $groups 0]} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $gate_master "clkgate_${prefix}_[llength $upper]"]
        $copy setPlacementStatus PLACED
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "clkgate_${prefix}_[llength $upper]_net"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach leaf $group {
          set input [lindex $leaf 2]
          $input disconnect
          $input connect $copy_net
        }
        incr clones
      }
      lappend middle [list $copy [lmap leaf $group {[lindex $leaf 2] getInst}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 1}]] / double([llength $group]))}]
      $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
      lappend upper [list {*}[tree_centre $copy] [$copy findITerm CLK]]
    }
  }

  # Free branches
  set leaves {}
  foreach cluster [tree_split $free $leaf_sinks $leaf_span] {
    lappend leaves [tree_buffer $leaf_master "clkleaf_${port}_free_[llength $leaves]" $cluster]
  }
  set branch_master [tree_master $::env(CLOCK_BRANCH_BUFFER)]
  set branch_span [expr {round($::env(CLOCK_BRANCH_SPAN) * $dbu)}]
  set branches 0
  foreach cluster [tree_split $leaves $::env(CLOCK_BRANCH_LEAVES) $branch_span] {
    set branch [tree_buffer $branch_master "clkbranch_${port}_$branches" $cluster]
    lappend upper $branch
    lappend middle [list [[lindex $branch 2] getInst] [lmap leaf $cluster {[lindex $leaf 2] getInst}]]
    incr branches
  }

  # Trunks over the gates and branch buffers. An H-tree spans boxes of at most CLOCK_TRUNK_SPAN
  # on a side, and in each box a median tree leaves at most CLOCK_TRUNK_LOADS to a trunk, with as
  # many levels in every box as the fullest one needs.
  set xs [lmap item $upper {lindex $item 0}]
  set ys [lmap item $upper {lindex $item 1}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]]
  set width [expr {[lindex $box 2] - [lindex $box 0]}]
  set height [expr {[lindex $box 3] - [lindex $box 1]}]
  set span [expr {$::env(CLOCK_TRUNK_SPAN) * $dbu}]
  set depth 0
  while {max($width, $height) > $span} {
    if {$width >= $height} {
      set width [expr {$width / 2}]
    } else {
      set height [expr {$height / 2}]
    }
    incr depth
  }
  set fullest [tcl::mathfunc::max {*}[lmap part [tree_boxes $upper $box $depth] {llength $part}]]
  set levels 0
  while {$fullest > $::env(CLOCK_TRUNK_LOADS) << $levels} {
    incr levels
  }
  set top [tree_bisect $upper $box $depth $levels [tree_master $::env(CLOCK_TRUNK_BUFFER)] clktrunk_$port]
  set trunks [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clktrunk_${port}*]]

  # Root beside the pin
  set pin [[lindex [$clock_port getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set root [tree_buffer [tree_master $::env(CLOCK_ROOT_BUFFER)] clkroot_$port [list [list $pin_x $pin_y [lindex $top 2]]]]
  [lindex $root 2] connect $root_net
  puts [format "Clock tree %s: %d free registers on %d leaves and %d branches, %d gates and %d copies, %d trunk buffers in %d levels" \
    $port [llength $free] [llength $leaves] $branches [llength $gates] $clones $trunks [expr {$depth + $levels + 1}]]
  return $middle
}

# Balance, from the trunks down. The trunks differ in load and in the wire above them, the
# branches and the gates in wire and load, so each level is sized in turn, and the leaf buffers
# then take up what is left.
proc tree_balance_clock {port middle} {
  set buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  set trunks [dict create]
  foreach entry $middle {
    set inst [lindex $entry 0]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set trunks [$iterm getInst] 1
      }
    }
  }
  tree_balance "$port trunks" [lmap trunk [dict keys $trunks] {list $trunk [list $trunk]}] [dict create buffer $buffers] 3
  set gates {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R
    ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
  set target [tree_balance "$port middle" $middle [dict create buffer $buffers gate $gates] 3]

  # Sizing alone left the gates and branch buffers 95 ps apart (run top-route-2): the late ones
  # at the largest size, the early ones at the smallest. The early ones take delay stages up to
  # the late end, and sizing then evens out the rest.
  set means [lsort -real [lmap entry $middle {
    set arrivals [lmap leaf [lindex $entry 1] {tree_arrival $leaf}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
  }]]
  set target [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
  if {[tree_delay "$port middle" $middle $target $::env(CLOCK_DELAY_STEP)]} {
    tree_balance "$port middle" $middle [dict create buffer $buffers gate $gates] 3 $target
  }
  set entries {}
  foreach entry $middle {
    foreach leaf [lindex $entry 1] {
      lappend entries [list $leaf [list $leaf]]
    }
  }
  set leaf_sizes {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  tree_balance "$port leaves" $entries [dict create buffer $leaf_sizes] 3 $target
  if {[tree_delay "$port leaves" $entries $target $::env(CLOCK_DELAY_STEP)]} {
    tree_balance "$port leaves" $entries [dict create buffer $leaf_sizes] 3 $target
  }

  # Register arrivals as built, in ps
  set late {}
  set early {}
  foreach entry $entries {
    set leaf [lindex $entry 0]
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
      }
    }
  }
  puts [format "Clock tree %s: %d registers at %.1f to %.1f ps at SS (late), %.1f to %.1f ps at FF (early)" $port \
    [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

set middles [dict create]
foreach port {clk hclk} {
  dict set middles $port [tree_build $port]
}
set_propagated_clock [all_clocks]
dict for {port middle} $middles {
  tree_balance_clock $port $middle
}

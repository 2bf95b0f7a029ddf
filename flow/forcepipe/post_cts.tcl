# SRAM clocks from earlier taps of the register tree, port budgets against the built tree, repair

set block [ord::get_db_block]

# The tree as built, before the SRAMs join it
write_db $::env(RESULTS_DIR)/4_1_tree.odb

set report [open $::env(REPORTS_DIR)/forcepipe_cts.txt w]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival in ps at one corner, midway between early and late, from the helper that the SDC
# sources for its port budgets
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# Nets of the ungated tree from a clock pin up to the root buffer, each with the pin that drives
# it. Whatever lies below a clock gate is left out, since an SRAM must not hang on a gated clock.
proc clock_taps {iterm} {
  set taps {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set taps {}
      set next [$inst findITerm CLK]
    } else {
      lappend taps [list [$net getName] $inst [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      error "post_cts: clock cell [$inst getName] has no input A or CLK"
    }
    set net [$next getNet]
  }
  return $taps
}

# Each SRAM hangs on the tap of its input registers' branch whose arrival at FF comes nearest to
# 60 ps before the earliest of them, so its flat 50 ps hold needs few buffers. A buffer of its own
# beside the macro's clock pin drives it (about 20 ps at FF, taken off the target), because the
# tap's driver saw a long wire to the pin take 120 ps. A tap far from the macro pays 0.5 ps a micron.
set lead 60.0
set buffer_delay 20.0
set penalty 0.5
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
puts $report "SRAM clock taps (ps at FF; inputs: earliest arrival at the SRAM's input registers)"
set placed {}
foreach entry $::forcepipe_sram_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set arrivals {}
  set candidates [dict create]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set arrival [clock_arrival_ps $pin fast]
    if {$arrival eq ""} {
      continue
    }
    lappend arrivals $arrival
    foreach tap [clock_taps [sta::sta_to_db_pin $pin]] {
      dict set candidates [lindex $tap 0] [lrange $tap 1 2]
    }
  }
  if {![llength $arrivals]} {
    error "post_cts: no clk register drives $name"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set target [expr {$earliest - $lead - $buffer_delay}]

  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {tap_name tap} $candidates {
    lassign $tap driver_inst driver
    set arrival [clock_arrival_ps $driver fast]
    if {$arrival eq ""} {
      continue
    }
    set location [$driver_inst getLocation]
    set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $penalty * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $tap_name $arrival $distance]
    }
  }
  if {$best eq ""} {
    error "post_cts: no tap found for $name"
  }
  lassign $best cost tap_name arrival distance
  set buffer_name "[string map {/ _} $name]_clock_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $tap_name]
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm clk] connect $buffer_net
  lappend placed $name $earliest $buffer
  puts $report [format "  %-22s inputs %3d at %6.1f, target %6.1f, tap %s at %6.1f, %5.1f um away" \
    $name [llength $arrivals] $earliest $target $tap_name $arrival $distance]
}

detailed_placement
estimate_parasitics -placement

# The buffer and its wire can take more than estimated. A buffer whose SRAM is clocked less than
# 50 ps ahead of its earliest input register moves one level up the tree, up to three times.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach {name earliest buffer} $placed {
    if {[clock_arrival_ps [get_pins $name/clk] fast] <= $earliest - $lead + 10} {
      continue
    }
    set input [$buffer findITerm A]
    set driver ""
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
foreach {name earliest buffer} $placed {
  set input [$buffer findITerm A]
  puts $report [format "  %-22s clock pin at %6.1f ps at FF, %5.1f ahead of its earliest input register, from %s" $name \
    [clock_arrival_ps [get_pins $name/clk] fast] [expr {$earliest - [clock_arrival_ps [get_pins $name/clk] fast]}] \
    [[$input getNet] getName]]
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_SCAN_SDC)
estimate_parasitics -placement

# Input or clock pins of every instance of a macro
proc macro_pins {master kind} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set clock [expr {[[$iterm getMTerm] getName] in {clk}}]
      if {($kind eq "clock") == $clock} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Hold at the SRAM pins and the tiles' pins, and the tree's arrivals, before and after repair
proc boundary_report {handle title} {
  puts $handle "\n$title"
  foreach master {fakeram_256x128 fakeram_256x64 tile} {
    set worst ""
    set failing 0
    foreach pin [macro_pins $master input] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
      }
    }
    puts $handle [format "  %-16s worst hold slack at its inputs %s ps, %d inputs below 0" $master $worst $failing]
  }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {slow fast} {
    set registers [lmap {pin corners} $latencies {expr {[dict get $corners $corner] * 1e12}}]
    set tiles [lmap pin [macro_pins tile clock] {clock_arrival_ps $pin $corner}]
    puts $handle [format "  %-5s clk registers %d, arrival %.1f to %.1f, mean %.1f; tile clock pins %.1f to %.1f" $corner \
      [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
      [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
  }
  puts $handle [format "  worst setup slack %.1f ps at SS, worst hold slack %.1f ps at FF" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
boundary_report $report "Before repair"
flush $report

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

boundary_report $report "After repair"
close $report
puts [exec cat $::env(REPORTS_DIR)/forcepipe_cts.txt]

# Repair buffers join the supply nets
global_connect

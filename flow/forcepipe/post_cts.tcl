# Macro clock pins on taps of the built tree, port budgets against the tree, repair

set block [ord::get_db_block]

# The tree as built, before the macros join it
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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Nets of the ungated tree from a clock pin up to the root buffer, each with the cell and the pin
# that drive it. Whatever lies below a clock gate is left out, since a macro must not hang on a
# gated clock.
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

# Clock pins of the clk registers that drive a macro's inputs and, for a tile, that its outputs
# reach
proc macro_registers {name kind} {
  set inputs {}
  set outputs {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend clocks $pin
    }
  }
  if {$kind eq "tile" && [llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {[llength $clock]} {
        lappend clocks $clock
      }
    }
  }
  set found {}
  foreach pin [lsort -unique $clocks] {
    if {[clock_arrival_ps $pin fast] ne ""} {
      lappend found $pin
    }
  }
  return $found
}

# The tile's own insertion delay in ps at one corner, midway between the shortest and the longest
# clock tree path of its Liberty view
proc tile_latency_ps {corner} {
  set library [lsearch -inline [set ::env([string toupper $corner]_LIB_FILES)] */$::env(TILE_MASTER)_$corner.lib]
  if {$library eq ""} {
    error "post_cts: no tile view for the $corner corner"
  }
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "post_cts: $library is not in ps"
  }
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "post_cts: no scalar ${kind}_clock_tree_path in $library"
    }
    lappend values $value
  }
  return [mean $values]
}

# Each macro hangs on a tap of its registers' ungated clock paths, through a buffer of its own
# beside the macro's clock pin, because a tap's driver saw a long wire to the pin take 120 ps. An
# SRAM's pin is clocked 60 ps before the earliest of its input registers, so its flat 50 ps hold
# needs few buffers. A tile's pin is clocked earlier than the mean of the registers that it talks
# to by its own insertion delay, so that its registers and the spine's arrive together. A tile's
# buffer is a BUFx24, because a view written before the tile's own tree puts the whole clock net
# on its pin (812 fF). The pin is first expected 20 ps after the tap for the buffer and 0.25 ps
# for each micron from the tap's nearest pin at FF, and a tap that far away pays that again, since
# its wire is the weak part. Once placed, each macro takes its tap again with its buffer's own
# delay. Taps further than CLOCK_TAP_REACH from the pin are not taken: the placed tile's 812 fF
# once sent every tile to the root, whose added load then delayed the whole tree by 400 ps. A tile
# reaches further (CLOCK_TILE_TAP_REACH), because within 60 um one tile found only leaf nets and
# was clocked 188 ps after its goal.
set sram_lead 60.0
set buffer_delay 20.0
set wire_delay 0.25
set buffer_masters [dict create fakeram [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] tile [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]]
set dbu [$block getDbUnitsPerMicron]
set latency [dict create fast [tile_latency_ps fast] slow [tile_latency_ps slow]]
puts $report [format "Tile insertion delay from its views: %.1f ps at SS, %.1f ps at FF" \
  [dict get $latency slow] [dict get $latency fast]]

# Taps {cost net arrival distance} for a pin at x y that should be clocked at goal, best first
proc tap_ranked {candidates goal x y buffer_delay wire_delay reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  dict for {tap_name driver} $candidates {
    set arrival [clock_arrival_ps $driver fast]
    if {$arrival eq ""} {
      continue
    }
    set distance ""
    foreach iterm [[[ord::get_db_block] findNet $tap_name] getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$found} {
        set length [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
        if {$distance eq "" || $length < $distance} {
          set distance $length
        }
      }
    }
    if {$distance > $reach} {
      continue
    }
    set expected [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    set cost [expr {abs($expected - $goal) + $wire_delay * $distance}]
    lappend ranked [list $cost $tap_name $expected $distance]
  }
  return [lsort -real -index 0 $ranked]
}

# The best tap {cost net arrival distance}, or nothing
proc tap_choose {candidates goal x y buffer_delay wire_delay reach} {
  return [lindex [tap_ranked $candidates $goal $x $y $buffer_delay $wire_delay $reach] 0]
}

# With CLOCK_TILE_BUFFER_AT_TAP = 1 a tile's buffer stands at the tap's pin nearest the tile and
# drives the long wire itself. The derivative's tiles lead the spine by 164 ps at FF, so they hang
# on the first trunk levels up to 100 um away, and the wires to their buffers slowed the whole
# tree by 88 ps at FF after the goals were set (run forcepipe_dual-cts-1).
set buffer_at_tap [expr {[info exists ::env(CLOCK_TILE_BUFFER_AT_TAP)] && $::env(CLOCK_TILE_BUFFER_AT_TAP)}]
proc tap_point {tap_name x y} {
  set best ""
  foreach iterm [[[ord::get_db_block] findNet $tap_name] getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $pin_x $pin_y]
      }
    }
  }
  return [lrange $best 1 2]
}
proc tile_buffer_move {buffer tap_name pin_x pin_y} {
  lassign [tap_point $tap_name $pin_x $pin_y] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
}

set macros {}
puts $report "Macro clock taps (ps at FF)"
foreach entry $::forcepipe_macro_clocks {
  lassign $entry name kind
  set inst [$block findInst $name]
  set registers [macro_registers $name $kind]
  if {![llength $registers]} {
    error "post_cts: no clk register drives $name"
  }
  set arrivals [lmap pin $registers {clock_arrival_ps $pin fast}]
  if {$kind eq "tile"} {
    set reference [mean $arrivals]
    set goal [expr {$reference - [dict get $latency fast]}]
  } else {
    set reference [tcl::mathfunc::min {*}$arrivals]
    set goal [expr {$reference - $sram_lead}]
  }
  set candidates [dict create]
  foreach pin $registers {
    foreach tap [clock_taps [sta::sta_to_db_pin $pin]] {
      dict set candidates [lindex $tap 0] [lindex $tap 2]
    }
  }

  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {$kind eq "tile" ? $::env(CLOCK_TILE_TAP_REACH) : $::env(CLOCK_TAP_REACH)}]
  set best [tap_choose $candidates $goal $pin_x $pin_y $buffer_delay $wire_delay $reach]
  if {$best eq ""} {
    error "post_cts: no tap found for $name"
  }
  lassign $best cost tap_name expected distance
  set buffer_name "[string map {/ _} $name]_clock_buffer"
  set buffer_master [dict get $buffer_masters $kind]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $tap_name]
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm clk] connect $buffer_net
  if {$buffer_at_tap && $kind eq "tile"} {
    tile_buffer_move $buffer $tap_name $pin_x $pin_y
  }
  lappend macros [list $name $goal $buffer $candidates $pin_x $pin_y $distance $reach $kind $registers]
  puts $report [format "  %-22s %3d registers at %6.1f, pin goal %6.1f, tap %s, expected %6.1f, %5.1f um away" \
    $name [llength $registers] $reference $goal $tap_name $expected $distance]
}

detailed_placement
estimate_parasitics -placement

# With the buffers at their taps, each goal is taken again from the registers' arrivals as the
# macros now load the tree
set moved 0
set retaken {}
foreach entry $macros {
  lassign $entry name goal buffer candidates pin_x pin_y distance reach kind registers
  if {$buffer_at_tap} {
    set arrivals [lmap pin $registers {clock_arrival_ps $pin fast}]
    if {$kind eq "tile"} {
      set reference [mean $arrivals]
      set goal [expr {$reference - [dict get $latency fast]}]
    } else {
      set reference [tcl::mathfunc::min {*}$arrivals]
      set goal [expr {$reference - $sram_lead}]
    }
    puts $report [format "  %-22s registers again at %6.1f, pin goal %6.1f" $name $reference $goal]
  }
  lappend retaken [lreplace $entry 1 1 $goal]
  set input [$buffer findITerm A]
  set delay [expr {[clock_arrival_ps [get_pins $name/clk] fast] - [clock_arrival_ps [get_pins [$buffer getName]/A] fast]
    - $wire_delay * $distance}]
  set best [tap_choose $candidates $goal $pin_x $pin_y $delay $wire_delay $reach]
  if {[lindex $best 1] ne [[$input getNet] getName]} {
    $input disconnect
    $input connect [$block findNet [lindex $best 1]]
    if {$buffer_at_tap && $kind eq "tile"} {
      tile_buffer_move $buffer [lindex $best 1] $pin_x $pin_y
    }
    incr moved
  }
}
set macros $retaken
if {$moved} {
  detailed_placement
  estimate_parasitics -placement
}
# A tile's pin must not be clocked after its goal. The tile's control inputs are budgeted to
# arrive at least 25 ps after its mean clock arrival at FF (its SDC), and the estimate above left
# u_tile_6 36.8 ps after its goal in run top-final-1, so its jword inputs came 3.2 ps after the
# tile's clock. A tile that lands after an aim CLOCK_TILE_LEAD ps before its goal therefore tries
# its CLOCK_TILE_TAP_TRIES best taps by the timer and keeps the one that lands nearest to the aim
# without passing it; then every tile takes CLOCK_TILE_TRIM_BUFFER stages before its buffer as
# long as one more stage still lands at or before the aim. The pin so ends within about one stage
# before the aim.
proc tile_pin_error {name aim} {
  estimate_parasitics -placement
  return [expr {[clock_arrival_ps [get_pins $name/clk] fast] - $aim}]
}

# A tap that lands at or before the aim beats every tap that lands after it
proc tile_tap_score {error} {
  return [expr {$error > 0 ? 1000.0 + $error : -$error}]
}

set trim_master [[ord::get_db] findMaster $::env(CLOCK_TILE_TRIM_BUFFER)]
if {$trim_master eq "NULL"} {
  error "post_cts: no cell $::env(CLOCK_TILE_TRIM_BUFFER)"
}
set trimmed 0
foreach entry $macros {
  lassign $entry name goal buffer candidates pin_x pin_y distance reach
  if {[[[$block findInst $name] getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  set aim [expr {$goal - $::env(CLOCK_TILE_LEAD)}]
  set input [$buffer findITerm A]
  set delay [expr {[clock_arrival_ps [get_pins $name/clk] fast] - [clock_arrival_ps [get_pins [$buffer getName]/A] fast]
    - $wire_delay * $distance}]
  set best_net [[$input getNet] getName]
  set best_error [tile_pin_error $name $aim]
  set first_error $best_error
  set tries {}
  if {$best_error > 0} {
    set tries [lrange [tap_ranked $candidates $aim $pin_x $pin_y $delay $wire_delay $reach] 0 \
      [expr {$::env(CLOCK_TILE_TAP_TRIES) - 1}]]
  }
  foreach try $tries {
    set tap_name [lindex $try 1]
    if {$tap_name eq $best_net} {
      continue
    }
    $input disconnect
    $input connect [$block findNet $tap_name]
    if {$buffer_at_tap} {
      tile_buffer_move $buffer $tap_name $pin_x $pin_y
    }
    set error [tile_pin_error $name $aim]
    if {[tile_tap_score $error] < [tile_tap_score $best_error]} {
      set best_net $tap_name
      set best_error $error
    }
  }
  if {[[$input getNet] getName] ne $best_net} {
    $input disconnect
    $input connect [$block findNet $best_net]
    if {$buffer_at_tap} {
      tile_buffer_move $buffer $best_net $pin_x $pin_y
    }
    set best_error [tile_pin_error $name $aim]
  }
  set tap [$block findNet $best_net]
  set head $buffer
  set stages 0
  lassign [$buffer getLocation] buffer_x buffer_y
  while {$best_error < 0 && $stages < $::env(CLOCK_TILE_TRIM_STAGES)} {
    set trim_name "[$buffer getName]_trim_$stages"
    set trim [odb::dbInst_create $block $trim_master $trim_name]
    $trim setLocation $buffer_x $buffer_y
    $trim setPlacementStatus PLACED
    set trim_net [odb::dbNet_create $block "${trim_name}_net"]
    $trim_net setSigType CLOCK
    [$head findITerm A] disconnect
    [$trim findITerm A] connect $tap
    [$trim findITerm Y] connect $trim_net
    [$head findITerm A] connect $trim_net
    set error [tile_pin_error $name $aim]
    if {$error > 0} {
      [$head findITerm A] disconnect
      [$trim findITerm A] disconnect
      [$trim findITerm Y] disconnect
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $trim_net
      [$head findITerm A] connect $tap
      set best_error [tile_pin_error $name $aim]
      break
    }
    set best_error $error
    set head $trim
    incr stages
  }
  incr trimmed $stages
  puts $report [format "  %-22s aim %6.1f: %+6.1f from it by the estimate's tap, %+6.1f from %s with %d trim stages" \
    $name $aim $first_error $best_error $best_net $stages]
}
detailed_placement
estimate_parasitics -placement

foreach entry $macros {
  lassign $entry name goal buffer
  set arrival [clock_arrival_ps [get_pins $name/clk] fast]
  puts $report [format "  %-22s clock pin at %6.1f ps at FF, %6.1f from its goal, from %s" $name $arrival \
    [expr {$arrival - $goal}] [[[$buffer findITerm A] getNet] getName]]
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

# Whether a register's clock passes a clock gate on its way from the port
proc behind_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Clock pins of the registers that a net reaches through at most $depth cells of logic and hold
# buffers, forwards to the registers it feeds or backwards to those that drive it
proc register_clocks {nets direction depth} {
  set found [dict create]
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          dict set found [$inst getName]/CLK 1
          continue
        }
        foreach other [$inst getITerms] {
          if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Hold at the SRAM and tile pins, and the tree's arrivals, gated and free, before and after repair.
# Two groups of the clk registers are listed on their own: the port registers of host_, res_ and
# ahb_, and the spine registers whose outputs reach the tiles' control inputs.
proc boundary_report {handle title latency} {
  puts $handle "\n$title"
  foreach master [list fakeram_256x128 fakeram_256x64 $::env(TILE_MASTER)] {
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
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups [dict create]
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(host|res|ahb)_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs [$bterm getNet]
      } else {
        lappend outputs [$bterm getNet]
      }
    }
  }
  dict set groups port [dict merge [register_clocks $inputs forward 12] [register_clocks $outputs backward 12]]
  set feed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^(ucode|jword|rst_n)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend feed [$iterm getNet]
      }
    }
  }
  dict set groups "tile feed" [register_clocks $feed backward 12]
  foreach clock {clk hclk} {
    set latencies [dict get $all $clock]
    set kinds [dict create]
    dict for {pin corners} $latencies {
      dict lappend kinds [expr {[behind_gate $pin] ? "gated" : "free"}] $pin
    }
    foreach corner {slow fast} {
      set line [format "  %-5s %-4s" $corner $clock]
      foreach kind {free gated} {
        if {![dict exists $kinds $kind]} {
          continue
        }
        set times [lmap pin [dict get $kinds $kind] {expr {[dict get $latencies $pin $corner] * 1e12}}]
        append line [format ", %s %d at %.1f to %.1f, mean %.1f" $kind [llength $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
      }
      if {$clock eq "clk"} {
        set tiles [lmap pin [macro_pins $::env(TILE_MASTER) clock] {expr {[clock_arrival_ps $pin $corner] + [dict get $latency $corner]}}]
        append line [format ", tile registers %.1f to %.1f" [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
        dict for {group members} $groups {
          set times {}
          dict for {pin corners} $latencies {
            if {[dict exists $members "[[[sta::sta_to_db_pin $pin] getInst] getName]/CLK"]} {
              lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
          }
          if {[llength $times]} {
            append line [format ", %s %d at %.1f to %.1f" $group [llength $times] \
              [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
          }
        }
      }
      puts $handle $line
    }
  }
  puts $handle [format "  worst setup slack %.1f ps at SS, worst hold slack %.1f ps at FF" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5 -sort_by_slack] {
    puts $handle [format "    %7.1f  %s  ->  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
boundary_report $report "Before repair" $latency
flush $report

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

boundary_report $report "After repair" $latency
close $report
puts [exec cat $::env(REPORTS_DIR)/forcepipe_cts.txt]

# Repair buffers join the supply nets
global_connect

# Timing ECO on the routed top, against its extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
# A second round starts from the first round's database (ECO_START)
set start [expr {[info exists ::env(ECO_START)] && $::env(ECO_START) ne "" ? $::env(ECO_START) : "5_3_fillcell"}]

# Extraction runs in a session of its own, because it drops the detailed router's patches from the
# database that a session writes, and the timer takes its result only from a SPEF
set spef $::env(RESULTS_DIR)/$start.spef
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/$start.odb
set ::env(EXTRACT_SPEF) $spef

# With ECO_PORT_SDC = 1 the port budgets count from the register at the mean arrival of the
# extracted tree, as in sign-off (flow/forcepipe/eco_ports.tcl): the extraction runs first, and a
# session of its own reads the flow's SDC on it and writes the SDC that this session loads.
# Without it the routed database's SDC is loaded, as release 1.2's top was built.
set port_sdc [expr {[info exists ::env(ECO_PORT_SDC)] && $::env(ECO_PORT_SDC) eq "1"}]
if {$port_sdc} {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(EXTRACT_TCL) >@ stdout 2>@ stderr
  set empty [open $::env(RESULTS_DIR)/${start}_no_ports.sdc w]
  puts $empty "# Written by flow/forcepipe/eco.tcl: no constraints, for the session that reads the flow's SDC after the extraction"
  close $empty
  set ::env(ECO_PORTS_DB) $start.odb
  set ::env(ECO_PORTS_EMPTY) ${start}_no_ports.sdc
  set ::env(ECO_PORTS_SPEF) $spef
  set ::env(ECO_PORTS_SDC) ${start}_ports.sdc
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [file join [file dirname [file normalize [info script]]] eco_ports.tcl] \
    >@ stdout 2>@ stderr
  load_design $start.odb ${start}_ports.sdc
} else {
  load_design $start.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {!$port_sdc} {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(EXTRACT_TCL) >@ stdout 2>@ stderr
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/forcepipe_eco.txt w]
proc eco_slack {handle title} {
  puts $handle [format "%s: worst setup %.1f ps at SS, worst hold %.1f ps at FF" $title \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  flush $handle
}
eco_slack $report "routed"

# Cells as routed, so that only new, resized or moved cells lose their wires
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Port registers that the tree clocked too far from the port registers' mean move to a free leaf
# beside them (ECO_CLOCK_MOVES, register and leaf net in pairs). In run top-eco-1 res_data[61]
# hung on a leaf of the late quadrant, 64 ps after the mean at SS, and moved to the leaf that
# clocked most of res_data, 20 um away. Leaf names change with every tree, so the list belongs
# to one build.
set clock_moves $::env(ECO_CLOCK_MOVES)
foreach {name leaf} $clock_moves {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set net [$block findNet $leaf]
  if {$net eq "NULL"} {
    error "eco: no clock leaf $leaf"
  }
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  foreach changed [list $old $net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  puts $report "$name: clock from [$old getName] to $leaf"
}

# Outputs driven from afar. The placer pulls a port's output buffer toward its register: in run
# rebuild-2 eleven outputs were driven from 65 to 125 um away over one wire (res_data[47], [61]
# and [63], and eight scan_out), and res_data[47] came to 307 ps of slew at SS, where the top's
# view, with one table an output, missed its netlist by 5.0 ps at FF. Such an output gets a
# buffer beside its pin, and another midway when its driver is more than twice ECO_PORT_REACH away.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set reach [expr {$::env(ECO_PORT_REACH) * $dbu}]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [eco_driver [$bterm getNet]]
  if {$driver eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$driver getAvgXY] found x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {!$found || $distance <= $reach} {
    continue
  }
  # beside the pin, inside the core, on the pin's edge
  set inward [expr {$pin_x - [$die xMin] < [$die xMax] - $pin_x ? 2 * $dbu : -2 * $dbu}]
  set inner_x [expr {$pin_x + $inward}]
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [[$bterm getNet] getName] \
    -location [list [expr {double($inner_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name eco_port_${buffered}_pin -net_name eco_port_${buffered}_pin
  set stages 1
  if {$distance > 2 * $reach} {
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [[$driver getNet] getName] \
      -location [list [expr {($x + $inner_x) / 2.0 / $dbu}] [expr {($y + $pin_y) / 2.0 / $dbu}]] \
      -buffer_name eco_port_${buffered}_mid -net_name eco_port_${buffered}_mid
    incr stages
  }
  puts $report [format "output %s: driven from %.1f um away, %d buffers" [$bterm getName] \
    [expr {double($distance) / $dbu}] $stages]
  incr buffered
}
puts $report "$buffered outputs buffered beside their pins"

# Tile control inputs. The tile's SDC lets ucode, jword and rst_n arrive no earlier than 25 ps after
# the tile's mean clock arrival, and the tile's hold is repaired only to that. The top's tree puts
# a tile's clock pin up to about 13 ps after its goal (run rebuild-2: ucode came 18.3 ps after the
# mean of u_tile_4), so where a pin gets its data sooner than ECO_TILE_INPUT_MIN after the tile's
# mean, a BUFx2 stage goes in front of that pin, one a round, and the round is timed again. The
# tile's mean is its clock pin's arrival here plus its own mean insertion delay from its view
# session (tile_CORNER.clock), both midway between early and late as the SDC takes them.
proc eco_corner_arrivals {pin side} {
  # {corner ps}: the earliest (min) or latest (max) data arrival at a pin, rise or fall
  set found {}
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
        error "eco: no corner in the path tag '[$path tag]' at $pin"
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $corner] || ($side eq "min" ? $time < [dict get $found $corner] : $time > [dict get $found $corner])} {
        dict set found $corner $time
      }
    }
    $paths finish
  }
  return $found
}
source /opt/signoff/sdc.tcl
set tile_means {}
foreach corner [sta::scenes] {
  set channel [open $::env(ECO_TILE_VIEWS)/$::env(TILE_MASTER)_$corner.clock]
  set value ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([0-9.]+)\s*$} $line -> value]} {
      break
    }
  }
  close $channel
  if {$value eq ""} {
    error "eco: no mean clock arrival in $::env(ECO_TILE_VIEWS)/$::env(TILE_MASTER)_$corner.clock"
  }
  dict set tile_means $corner $value
}
proc eco_tile_input_margins {} {
  # {pin {margin corner}} of every tile control pin: data arrival after the tile's mean clock
  global tile_means
  # arrivals searched again after the last round's buffers
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set margins {}
  foreach tile [get_cells -filter "ref_name == $::env(TILE_MASTER)" *] {
    set clock_pin [sta::find_pin [get_full_name $tile]/clk]
    set clock [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] clk]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      if {![regexp {/(ucode|jword)\[\d+\]$|/rst_n$} [get_full_name $pin]]} {
        continue
      }
      dict for {corner arrival} [eco_corner_arrivals [get_full_name $pin] min] {
        set mean [expr {[sta::time_sta_ui [dict get $clock $corner]] + [dict get $tile_means $corner]}]
        set margin [expr {$arrival - $mean}]
        if {![dict exists $margins [get_full_name $pin]] || $margin < [lindex [dict get $margins [get_full_name $pin]] 0]} {
          dict set margins [get_full_name $pin] [list $margin $corner]
        }
      }
    }
  }
  return $margins
}
for {set round 1} {$round <= $::env(ECO_TILE_INPUT_ROUNDS)} {incr round} {
  set short {}
  set worst ""
  dict for {pin entry} [eco_tile_input_margins] {
    lassign $entry margin corner
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $corner $pin]
    }
    if {$margin < $::env(ECO_TILE_INPUT_MIN)} {
      lappend short $pin
    }
  }
  puts $report [format "tile control inputs, round %d: earliest %.1f ps after the tile's mean at %s (%s), %d pins under %s ps" \
    $round {*}$worst [llength $short] $::env(ECO_TILE_INPUT_MIN)]
  if {![llength $short]} {
    break
  }
  flush $report
  if {$round == $::env(ECO_TILE_INPUT_ROUNDS)} {
    error "eco: [llength $short] tile control pins still under $::env(ECO_TILE_INPUT_MIN) ps after $round rounds"
  }
  set count 0
  foreach pin $short {
    incr count
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    insert_buffer -buffer_cell $::env(ECO_TILE_INPUT_BUFFER) -net [$net getName] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_tile_input_${round}_$count -net_name eco_tile_input_${round}_$count
  }
}

# Tile scan inputs (ECO_TILE_SCAN_HOLD, ps; unset or empty leaves them to the repair below). The
# tile's views carry nominal arcs, and the top's derates do not reach a hold check inside them: at
# FF, flat timing adds 5% of the tile's own clock insertion (164 ps in tile_dual, so 8 ps) to the
# capture side of every path into a tile's scan flop. In run forcepipe_dual-layout-1, scan_in[6]
# into u_tile_0 read +8.9 ps at the top on the tile's views and -1.3 ps in flat timing. Each tile
# scan input whose hold slack at the top stays under ECO_TILE_SCAN_HOLD gets a BUFx2 stage a
# round, as long as its setup slack keeps room for the stage.
if {[info exists ::env(ECO_TILE_SCAN_HOLD)] && $::env(ECO_TILE_SCAN_HOLD) ne ""} {
  set scan_hold $::env(ECO_TILE_SCAN_HOLD)
  set scan_setup_room 40.0
  for {set round 1} {$round <= 4} {incr round} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set short {}
    set tight {}
    set worst ""
    foreach tile [get_cells -filter "ref_name == $::env(TILE_MASTER)" *] {
      foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        if {![regexp {/scan_in\[\d+\]$} [get_full_name $pin]]} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF"} {
          continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name $pin]]
        }
        if {$slack < $scan_hold} {
          if {[get_property $pin slack_max] > $scan_setup_room} {
            lappend short [get_full_name $pin]
          } else {
            lappend tight [get_full_name $pin]
          }
        }
      }
    }
    if {$worst eq ""} {
      error "eco: no timed scan input on any $::env(TILE_MASTER)"
    }
    puts $report [format "tile scan inputs, round %d: worst hold %.1f ps at FF (%s), %d pins under %s ps, %d without setup room" \
      $round {*}$worst [llength $short] $scan_hold [llength $tight]]
    flush $report
    if {![llength $short]} {
      break
    }
    set count 0
    foreach pin $short {
      incr count
      set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_tile_scan_${round}_$count -net_name eco_tile_scan_${round}_$count
    }
  }
}

# Timing repair on the extraction. Every net that the routed database has keeps its extracted
# wires, and a net that this ECO adds has none until it is routed, so the repair takes a wire load
# model for it (EST-0027). The repair runs before any
# placement estimate: in a first try of run top-eco-2 it ran after estimate_parasitics and
# repair_design, read a psum net of u_tile_2 with its placement estimate (15.9 fF, 10.3 fF of it
# wire) where sign-off extracts 12.3 fF, passed a hold path there that sign-off then found at
# +0.4 ps, and left it unbuffered.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
eco_slack $report "repaired, wires of the routed cells"

# Slew and load last, on the placement estimate of every net with the flow's margins, because a
# buffer that this ECO adds has no extracted wire. The net of test_mode, which the flow holds at
# 0, is repaired with the case released. The report after it reads the extraction again, where a
# routed net has one.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
eco_slack $report "slew and load repaired"

# Cells that move to a free place near a point (ECO_CELL_MOVES, cell and x y in um), where the
# router keeps putting back a via that sign-off's DRC rejects. The legaliser takes each to the
# nearest gap, and its nets are routed again.
set moving [dict create]
set cell_moves [expr {[info exists ::env(ECO_CELL_MOVES)] ? $::env(ECO_CELL_MOVES) : ""}]
foreach {name x y} $cell_moves {
  set inst NULL
  foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $name} {
      set inst $candidate
      break
    }
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name to move"
  }
  set from [$inst getLocation]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  dict set moving [$inst getName] $from
}

# Only new and resized cells move while the rest stay locked
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moving $name]} {
    continue
  }
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
dict for {name from} $moving {
  set inst [$block findInst $name]
  set to [$inst getLocation]
  if {$to eq $from} {
    error "eco: $name did not move from its place at $from"
  }
  puts $report [format "moved %s from (%.3f, %.3f) to (%.3f, %.3f) um, %s" $name \
    [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
    [expr {[lindex $to 0] / double($dbu)}] [expr {[lindex $to 1] / double($dbu)}] [$inst getOrient]]
}

# Nets whose pins changed or moved are routed again, and so are the nets that the detailed
# router left in a violation and the nets of the cells under each marker of sign-off's DRC
# (ECO_DRC_MARKERS, x y in um)
set touched [dict create]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $name $net
          puts $report "router violation: net $name"
        }
      }
    }
  }
  close $channel
}
foreach {x y} $::env(ECO_DRC_MARKERS) {
  set marker [list $x $y]
  set x [expr {round($x * [$block getDbUnitsPerMicron])}]
  set y [expr {round($y * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
        puts $report "DRC marker at $marker: net [$net getName] of [$inst getName]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "[dict size $touched] nets routed again"
global_route -end_incremental

# The router can stop with DRT-1231 (a pin without access point) on a net that the ECO did not
# touch, as on a scan enable of the derivative's top. That net loses its wires too and the router
# starts again, up to three times.
set log $::env(LOG_DIR)/5_4_eco.log
for {set attempt 1} {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {incr attempt} {
  set lines [lsearch -all -inline [split [exec cat $log] \n] {*DRT-1231*}]
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} [lindex $lines end] -> pin]} {
    error "eco: detailed route failed: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $pin, which the router found without access point"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "pin without access point: $pin, net [$net getName] routed again"
  flush $report
}
set left [llength [lsearch -all [split [exec cat $::env(REPORTS_DIR)/5_4_eco_drc.rpt] \n] "violation type:*"]]
puts $report "detailed route after the ECO: $left violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
puts [exec cat $::env(REPORTS_DIR)/forcepipe_eco.txt]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

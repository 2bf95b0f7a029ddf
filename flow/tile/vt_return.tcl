# Vt return on the routed tile, ahead of fill

# Every LVT or SLVT cell with setup slack to spare takes its RVT twin. The twins have the same
# footprint and pins, so the routing stands. Slack comes from the routed wires, extracted as
# sign-off extracts them, in a session of its own because extraction drops the router's patches
# from the database that this stage writes. The cells go back in rounds, those with the
# most slack first. A cell qualifies when the paths through it and through the drivers of its
# inputs have that slack and its output slew leaves room for a weaker drive. A cell of the round
# that leaves a path below the margin returns to its old flavour, and so does the driver of any
# pin over its slew limit.

set_propagated_clock [all_clocks]

# Slack of the functional mode, as sign-off holds the test controls. The flow's own constraints
# leave them free, and the shift mode has eight times the period.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set spef $::env(RESULTS_DIR)/5_2_route.spef
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(EXTRACT_TCL) >@ stdout 2>@ stderr

# A swapped cell loses the annotation of its nets, so the parasitics are read again after changes
proc vt_refresh {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc vt_worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# Worst setup slack of a list of pins, over both corners
proc vt_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Cells that drive a pin over its slew or capacitance limit
proc vt_overloaded {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] &&
        ![string match TAPCELL* [[$inst getMaster] getName]]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

vt_refresh $spef
set db [ord::get_db]

# Cells that have an RVT twin: old and new master, outputs, and the drivers of their inputs. Clock
# cells are RVT already.
set twins [dict create]
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_R} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    continue
  }
  set drivers {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  dict set twins $inst [list [$inst getMaster] $master \
    [get_pins -of_objects $cell -filter "direction == output"] $drivers]
}

# A tile that arrives with less than the margin keeps what it has
set margin [expr {min($::env(VT_RETURN_SETUP_MARGIN), [vt_worst max])}]
set hold [vt_worst min]
puts [format "Vt return: %d LVT and SLVT cells, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [dict size $twins] [vt_worst max] [vt_worst min]]

# Drivers over a limit before any swap. With VT_RETURN_LEAVE_OVERLOADED = 1 they are left to the
# ECO stage after fill, which repairs slew and load on the extracted wires and routes its buffers;
# the check at the end then fails only on a driver that this stage overloaded. In run
# dual-release-1 the routed tile_dual came to this stage with 46 scan-enable pins of lane 1's
# accumulators and psum registers at 323 to 360 ps of slew at SS against the kit's 320 ps: the
# repair at global route had read that net on its global route, and the detailed route lengthened it.
set overloaded_before [vt_overloaded]
set leave_overloaded [expr {[info exists ::env(VT_RETURN_LEAVE_OVERLOADED)] && $::env(VT_RETURN_LEAVE_OVERLOADED) eq "1"}]
if {$leave_overloaded} {
  puts "Vt return: [llength $overloaded_before] drivers over their slew or load limit before the return, left to the ECO stage"
}

foreach threshold $::env(VT_RETURN_ROUNDS) {
  set round {}
  dict for {inst entry} $twins {
    if {[vt_slack [lindex $entry 2]] >= $threshold && [vt_slack [lindex $entry 3]] >= $threshold &&
        [vt_slew [lindex $entry 2]] <= $::env(VT_RETURN_MAX_SLEW)} {
      lappend round $inst
    }
  }
  foreach inst $round {
    $inst swapMaster [lindex [dict get $twins $inst] 1]
  }
  set returned [llength $round]
  vt_refresh $spef
  for {set pass 0} {$pass < 10 && [vt_worst max] < $margin} {incr pass} {
    set back {}
    set kept {}
    foreach inst $round {
      set entry [dict get $twins $inst]
      if {[vt_slack [lindex $entry 2]] < $margin || [vt_slack [lindex $entry 3]] < $margin} {
        lappend back $inst
      } else {
        lappend kept $inst
      }
    }
    foreach inst $back {
      $inst swapMaster [lindex [dict get $twins $inst] 0]
    }
    set round $kept
    vt_refresh $spef
  }
  set overloaded [vt_overloaded]
  set kept {}
  foreach inst $round {
    if {$inst in $overloaded} {
      $inst swapMaster [lindex [dict get $twins $inst] 0]
    } else {
      lappend kept $inst
    }
  }
  if {[llength $kept] < [llength $round]} {
    set round $kept
    vt_refresh $spef
  }
  foreach inst $round {
    dict unset twins $inst
  }
  puts [format "Vt return: round at %s ps: %d cells to RVT, %d kept, worst setup slack %.1f ps" \
    $threshold $returned [llength $round] [vt_worst max]]
}

puts [format "Vt return: worst setup slack %.1f ps, worst hold slack %.1f ps, flavours after %s" \
  [vt_worst max] [vt_worst min] [vt_counts]]
set overloaded_after [vt_overloaded]
if {$leave_overloaded} {
  set new_overloaded {}
  foreach inst $overloaded_after {
    if {$inst ni $overloaded_before} {
      lappend new_overloaded $inst
    }
  }
  set overloaded_after $new_overloaded
}
if {[vt_worst max] < $margin || [vt_worst min] < min($hold, 0) || [llength $overloaded_after]} {
  error "Vt return left setup slack below the margin, a hold violation or an overloaded driver"
}

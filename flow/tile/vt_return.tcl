# Vt return on the routed tile, ahead of fill

# Every LVT or SLVT cell with setup slack to spare takes its RVT twin. The twins have the same
# footprint and pins, so the routing stands. Slack comes from the routed wires, extracted as
# sign-off extracts them, and again after every change, because a swapped cell loses the
# parasitics of its nets. The cells go back in rounds, those with the most slack first. A cell
# qualifies when the paths through it and through the drivers of its inputs have that slack, and
# a cell of the round that leaves a path below the margin returns to its old flavour.

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Slack of the functional mode, as sign-off holds the test controls. The flow's own constraints
# leave them free, and the shift mode has eight times the period.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

proc vt_refresh {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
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

vt_refresh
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

foreach threshold $::env(VT_RETURN_ROUNDS) {
  set round {}
  dict for {inst entry} $twins {
    if {[vt_slack [lindex $entry 2]] >= $threshold && [vt_slack [lindex $entry 3]] >= $threshold} {
      lappend round $inst
    }
  }
  foreach inst $round {
    $inst swapMaster [lindex [dict get $twins $inst] 1]
  }
  set returned [llength $round]
  vt_refresh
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
    vt_refresh
  }
  foreach inst $round {
    dict unset twins $inst
  }
  puts [format "Vt return: round at %s ps: %d cells to RVT, %d kept, worst setup slack %.1f ps" \
    $threshold $returned [llength $round] [vt_worst max]]
}

puts [format "Vt return: worst setup slack %.1f ps, worst hold slack %.1f ps, flavours after %s" \
  [vt_worst max] [vt_worst min] [vt_counts]]
if {[vt_worst max] < $margin || [vt_worst min] < min($hold, 0)} {
  error "Vt return left setup slack below the margin or a hold violation"
}

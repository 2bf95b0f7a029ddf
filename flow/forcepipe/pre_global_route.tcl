# Hold on the scan chains, mended in one pass before global routing

# The chains were stitched by location before the tree, so neighbours on a chain can sit on clock
# branches 100 ps apart, and a thousand scan inputs (SI) miss hold at FF. The resizer mends them
# one buffer at a time with a full timing update each, which took over half an hour here, so
# every such SI gets its chain of BUFx2 at once: one buffer for each 12 ps missing, counted
# against the hold margin. The functional paths are left to the repair after global routing.
# insert_buffer crashes in its own naming (signal 11), so each buffer and net gets a name here.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set margin $::env(HOLD_SLACK_MARGIN)
set step 12.0
set buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set short {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/SI]
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
    lappend short [list $inst $slack]
  }
}

set inserted 0
foreach entry $short {
  lassign $entry inst slack
  set count [expr {int(ceil(($margin - $slack) / $step))}]
  set location [$inst getLocation]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/SI] \
      -buffer_name scan_hold_$inserted -net_name scan_hold_net_$inserted \
      -location [list [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
        [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]]
    incr inserted
  }
}
puts "forcepipe hold: [llength $short] scan inputs below $margin ps, $inserted buffers inserted"

detailed_placement
global_connect
estimate_parasitics -placement
puts "forcepipe hold: worst hold at FF now [format %.1f [worst_slack -min -corner fast]] ps"

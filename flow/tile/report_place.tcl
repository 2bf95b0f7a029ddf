# Figures of the placed tile: outline, utilization, cells and slack with ideal clocks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set die [$block getDieArea]
set core [$block getCoreArea]
set name [file join $::env(REPORTS_DIR) $::env(DESIGN_NAME)_place]
set report [open $name.txt w]

puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Cells by kind
set cells 0
set flops 0
set scan 0
set gates 0
set taps 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match ICG* [$master getName]]} {
    incr gates
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    incr flops
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
puts $report [format "cells %d of %.1f um2 (taps left out), flops %d of which %d scan, clock gates %d, taps %d of %.1f um2" \
  $cells $cell_area $flops $scan $gates $taps $tap_area]
puts $report [format "utilization %.2f%% of the core with taps, %.2f%% without" \
  [expr {100 * ($cell_area + $tap_area) / $core_area}] [expr {100 * $cell_area / $core_area}]]

# Slack with ideal clocks
set registers [all_registers]
puts $report [format "worst setup slack at SS: %.1f ps" [worst_slack -max -corner slow]]
puts $report [format "worst register-to-register setup slack at SS: %.1f ps" \
  [get_property [lindex [find_timing_paths -path_delay max -scenes slow -from $registers -to $registers] 0] slack]]
puts $report [format "total negative setup slack at SS: %.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "worst hold slack at FF (before the clock tree): %.1f ps" [worst_slack -min -corner fast]]

# Worst endpoints of every group, then the ten worst of all
set paths {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts $report "\nten worst setup endpoints at SS (slack ps, startpoint, endpoint)"
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  puts $report [format "%8.1f  %s  ->  %s" {*}$path]
}
close $report

# Full reports of the five worst paths, and of the worst between registers
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $name.paths.txt
report_checks -path_delay max -scenes slow -from $registers -to $registers \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $name.paths.txt
puts "report_place: $name.txt and $name.paths.txt"

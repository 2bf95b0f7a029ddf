# Figures of the placed top: outline, utilization, cells, slack at SS, and a picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $::env(REPORTS_DIR)/forcepipe_place.txt w]
set failures {}

# Every endpoint constrained and every input timed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock \
  -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  lappend failures "check_setup:\n$findings"
}

# Every supply pin on its net, and each supply net connected through the grid
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  lappend failures "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

set core [$block getCoreArea]
set um2 [expr {double($dbu) * $dbu}]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# the top's own cells: every standard cell but taps
set cells 0
set flops 0
set scan 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      incr flops
      if {[$inst findITerm SI] ne "NULL"} {
        incr scan
      }
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $um2}]
}
puts $report "macros $macros, standard cells $cells (taps left out), flops $flops of which $scan scan"
puts $report [format "utilization %.1f%% of the core (cells, taps and macros), %.1f%% of the rows (cells and taps)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / ([$core dx] * double([$core dy]) / $um2)}] \
  [expr {100 * ($cell_area + $tap_area) / $row_area}]]

puts $report "worst setup slack at SS: [format %.1f [worst_slack -max -corner slow]] ps"
puts $report "total negative setup slack at SS: [format %.1f [total_negative_slack -max -corner slow]] ps"
puts $report "worst hold slack at FF (before the clock tree): [format %.1f [worst_slack -min -corner fast]] ps"

# the worst endpoints of every path group, then the ten worst of all
set paths {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts $report "\nten worst setup paths at SS (slack ps, startpoint, endpoint)"
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  puts $report [format "%8.1f  %s  ->  %s" {*}$path]
}
foreach failure $failures {
  puts $report "\nFAIL: $failure"
}
close $report

# Placement picture in the offscreen GUI: cells and macros, without wiring and obstructions
set picture [file join $::env(WORK_HOME) place.png]
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Shape Types/Routing/*" visible false} \
  {gui::set_display_controls "Misc/Detailed view" visible true} \
  {gui::set_display_controls "Misc/Instances/Names" visible true} \
  {gui::fit} \
  "save_image -width 1600 $picture"] "\n"] false
if {![file exists $picture]} {
  error "report_place: no picture written to $picture"
}

if {[llength $failures]} {
  error "report_place: [llength $failures] checks failed, listed in $::env(REPORTS_DIR)/forcepipe_place.txt"
}

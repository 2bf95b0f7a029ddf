# Slack of the control word and the j-stream into each tile at SS, on the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/forcepipe_control.txt w]
puts $report "worst setup slack at SS into each tile's inputs, with placement parasitics (ps)"
puts $report [format "%-10s %10s %10s %10s  %s" tile ucode jword rst_n "worst ucode path"]

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(TILE_MASTER)" *] {get_full_name $cell}]]
foreach tile $tiles {
  set row [list $tile]
  foreach bus {ucode jword rst_n} {
    set pins [get_pins $tile/$bus*]
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -corner slow] 0]
    if {$path eq ""} {
      error "report_control: no path into $tile/$bus"
    }
    lappend row [format %.1f [get_property $path slack]]
    if {$bus eq "ucode"} {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  puts $report [format "%-10s %10s %10s %10s  %s -> %s" {*}$row $start $end]
}

# Each hop of the control word between spine columns, a column pitch a cycle
puts $report "\nworst setup slack at SS of the control word's hop from column to column (ps)"
for {set column 1} {$column < 4} {incr column} {
  set path [lindex [find_timing_paths -from [get_pins u_column_[expr {$column - 1}]/word_out*/CLK] \
    -to [get_pins u_column_$column/word_out*/D] -path_delay max -group_path_count 1 -corner slow] 0]
  if {$path eq ""} {
    error "report_control: no path from column [expr {$column - 1}] to column $column"
  }
  puts $report [format "u_column_%d -> u_column_%d %10.1f  %s -> %s" [expr {$column - 1}] $column \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $report "\nworst path into a tile's ucode pins"
close $report
report_checks -path_delay max -to [get_pins -filter "direction == input" */ucode*] -corner slow \
  -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS_DIR)/forcepipe_control.txt
puts [exec cat $::env(REPORTS_DIR)/forcepipe_control.txt]

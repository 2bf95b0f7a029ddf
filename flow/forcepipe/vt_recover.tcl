# Vt recovery on the routed top: cells with enough slack go back to RVT

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Parasitics from the routed wires, as the final report extracts them. A swap between flavours
# keeps the footprint and the pins, so the wires stay as they are.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set margin [expr {[info exists ::env(VT_RECOVER_MARGIN)] ? $::env(VT_RECOVER_MARGIN) : 25.0}]
set bulk [expr {[info exists ::env(VT_RECOVER_BULK)] ? $::env(VT_RECOVER_BULK) : 300.0}]
set minutes [expr {[info exists ::env(VT_RECOVER_MINUTES)] ? $::env(VT_RECOVER_MINUTES) : 20}]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/forcepipe_vt_recover.txt w]

proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match FILLER* $master] \
        && ![string match TAPCELL* $master] && ![string match DECAP* $master]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Worst setup slack in ps over the output pins of an instance
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts $report "before: flavours [flavour_counts], worst setup [format %.1f $setup_before] ps, worst hold [format %.1f $hold_before] ps"

# LVT and SLVT cells with an RVT twin, by their slack
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} {
    continue
  }
  if {[$inst isDoNotTouch] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set twin [get_lib_cells -quiet */${stem}R]
  if {$twin eq ""} {
    continue
  }
  set slack [output_slack $inst]
  if {$slack >= $margin} {
    lappend candidates [list $slack $inst [$master getName] [lindex $twin 0]]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts $report "[llength $candidates] LVT and SLVT cells with at least $margin ps of setup slack at SS"

# Cells far from critical go in one step
set swapped 0
set remaining {}
foreach candidate $candidates {
  lassign $candidate slack inst old twin
  if {$slack >= $bulk} {
    if {![replace_cell [$inst getName] $twin]} {
      error "vt_recover: [$inst getName] cannot become [get_name $twin]"
    }
    incr swapped
  } else {
    lappend remaining $candidate
  }
}
set after_bulk [worst_slack -max]
puts $report "$swapped cells with at least $bulk ps swapped at once, worst setup now [format %.1f $after_bulk] ps"

# The rest one at a time, each kept only while its own paths keep the margin
set deadline [expr {[clock seconds] + 60 * $minutes}]
set kept 0
set undone 0
foreach candidate $remaining {
  if {[clock seconds] > $deadline} {
    puts $report "time limit of $minutes minutes reached with cells left to try"
    break
  }
  lassign $candidate slack inst old twin
  if {[output_slack $inst] < $margin} {
    continue
  }
  if {![replace_cell [$inst getName] $twin]} {
    error "vt_recover: [$inst getName] cannot become [get_name $twin]"
  }
  if {[output_slack $inst] < $margin} {
    replace_cell [$inst getName] [lindex [get_lib_cells */$old] 0]
    incr undone
  } else {
    incr kept
  }
}
puts $report "$kept more cells swapped one at a time, $undone put back"

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts $report "after: flavours [flavour_counts], worst setup [format %.1f $setup_after] ps, worst hold [format %.1f $hold_after] ps"
close $report
puts [exec cat $::env(REPORTS_DIR)/forcepipe_vt_recover.txt]

if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
  error "vt_recover: slack fell below what routing left"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_vt_recover.odb

# Timing ECO on the routed top, against its extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction runs in a session of its own, because it drops the detailed router's patches from the
# database that a session writes, and the timer takes its result only from a SPEF
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(EXTRACT_TCL) >@ stdout 2>@ stderr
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

# A buffer that the repair adds has no extracted wire, so slew and load are repaired on the
# placement estimate of every net, with the flow's margins. The timing repair then reads the
# extraction again, and only the new nets keep their estimate.
# The net of test_mode, which the flow holds at 0, is repaired with the case released.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
eco_slack $report "repaired, wires of the routed cells"

# Only new and resized cells move while the rest stay locked
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set left [llength [lsearch -all [split [exec cat $::env(REPORTS_DIR)/5_4_eco_drc.rpt] \n] "violation type:*"]]
puts $report "detailed route after the ECO: $left violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
puts [exec cat $::env(REPORTS_DIR)/forcepipe_eco.txt]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Hold ECO on the routed tile, against its extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction runs in a session of its own, because it drops the detailed router's patches from the
# database that a session writes
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(EXTRACT_TCL) >@ stdout 2>@ stderr
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/tile_eco.txt w]
# Slack of the functional mode, with the test controls held as sign-off holds them
proc eco_slack {handle title} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  puts $handle [format "%s: worst setup %.1f ps at SS, worst hold %.1f ps at FF, in func" $title \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  unset_case_analysis [get_ports {test_mode scan_en}]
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

# Slew and load on the extracted wires, with the scan controls free as in the flow, where
# TILE_ECO_REPAIR_DESIGN = 1: the Vt return leaves to this stage the drivers that the detailed
# route overloaded (flow/tile/vt_return.tcl). A net that this ECO adds has no extracted wire and is
# taken by its wire load until it is routed (EST-0027).
if {[info exists ::env(TILE_ECO_REPAIR_DESIGN)] && $::env(TILE_ECO_REPAIR_DESIGN) eq "1"} {
  repair_design -slew_margin 10 -cap_margin 10
  eco_slack $report "slew and load repaired, wires of the routed cells"
}

# Hold to the ECO's margin, with the scan controls free as in the flow. The margin covers the
# 4 to 6 ps by which flat timing at the top reads hold inside a block worse than the block alone.
repair_timing -hold -hold_margin $::env(TILE_ECO_HOLD_MARGIN) -setup_margin 0
eco_slack $report "hold repaired, wires of the routed cells"

# Only new and resized cells move while the rest stay locked. A new cell keeps TILE_ECO_PADDING
# sites free on each side: with none or one, two hold buffers in the adder's crowded rows of
# tile_dual left the router five or six M2 violations that 60 iterations did not clear.
set kept {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } elseif {![dict exists $routed $name]} {
    lappend added $name
  }
}
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left $::env(TILE_ECO_PADDING) -right $::env(TILE_ECO_PADDING)
}
detailed_placement
puts $report "[llength $added] cells added: $added"
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved are routed again
set touched [dict create]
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

# The detailed router can stop with DRT-1231 (a pin without access point) on a net that the ECO
# did not touch. That net loses its wires too and the router starts again. After two such tries
# every signal net loses its wires and keeps its guide.
set log $::env(LOG_DIR)/5_4_eco.log
for {set attempt 1} {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1} message]} {incr attempt} {
  set lines [lsearch -all -inline [split [exec cat $log] \n] {*DRT-1231*}]
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} [lindex $lines end] -> pin]} {
    error "tile eco: detailed route failed: $message"
  }
  if {$attempt == 3} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $report "pin without access point: $pin again, every signal net routed again"
    continue
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "tile eco: no net on $pin, which the router found without access point"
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

# Violations that the router leaves between a new net and its neighbours: every net that the report
# names loses its wires and is routed again, at most twice
for {set round 1} {$left > 0 && $round <= 2} {incr round} {
  set named [dict create]
  foreach line [split [exec cat $::env(REPORTS_DIR)/5_4_eco_drc.rpt] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set named [$net getName] $net
          }
        }
      }
    }
  }
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "round $round: [dict size $named] nets of the violations routed again: [dict keys $named]"
  flush $report
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1
  set left [llength [lsearch -all [split [exec cat $::env(REPORTS_DIR)/5_4_eco_drc.rpt] \n] "violation type:*"]]
  puts $report "detailed route, round $round: $left violations"
  flush $report
}
if {$left > 0} {
  error "tile eco: $left routing violations left, listed in $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
puts [exec cat $::env(REPORTS_DIR)/tile_eco.txt]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Functional ECO of the top on its released routed database (release 1.2)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/forcepipe_functional_eco.txt w]

# The incremental global route follows every edit from here on
global_route -start_incremental

# Cells as released, so that the round can say what it added, removed and moved
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# Cones of the changed endpoints (eco/cone_patch.py)
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    leaf {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: no register pin $name/$pin in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
  }
  return $net
}

proc eco_leaf {name pin} {
  eco_net leaf:$name:$pin
}

set new_cells {}
set old_drivers {}
proc eco_cell {master name connections} {
  set block [ord::get_db_block]
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $found $name]
  foreach {pin reference} $connections {
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_cells $inst
}

# The endpoint's net in the database is the one before the flow's port and repair buffers. Its old
# driver gives way to the cone's root.
proc endpoint_net {endpoint} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $endpoint]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set net [[[$block findInst [file dirname $endpoint]] findITerm [file tail $endpoint]] getNet]
  }
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: endpoint $endpoint has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc eco_root {endpoint reference} {
  lassign [endpoint_net $endpoint] net driver
  set root [eco_net $reference]
  puts $::report "endpoint $endpoint: [$net getName], driven by [[$driver getInst] getName] before"
  lappend ::old_drivers [$driver getInst]
  $driver disconnect
  touch $net
  touch $root
  if {[string match net:* $reference]} {
    set root_driver [$root getFirstOutput]
    $root_driver disconnect
    $root_driver connect $net
    odb::dbNet_destroy $root
  } else {
    # a register or port straight to the endpoint: its loads join that net
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $root
    }
  }
}

source $::env(ECO_CONES)

# Logic that drives nothing any more, swept back from the old drivers toward registers and ports.
# The sweep starts only there, since the clock tree's dummy loads also drive nothing.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [lsearch -exact $::new_cells $inst] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set removed {}
set candidates $old_drivers
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || ![dead $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    touch $net
    if {![$iterm isOutputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts $report "cells of the old cones removed: [join $removed {, }]"

# Buffers beside the far scan inputs
# scan_in[8] to [11] ran 110 um from their pins to their first buffer, so the hand-off views'
# lumped pins and sign-off's extraction differed by up to 4.9 ps on them (record handoff-1.1)
set pin_buffer [$db findMaster $::env(ECO_PIN_BUFFER)]
set pin_buffers {}
foreach port $::env(ECO_PIN_BUFFER_PORTS) {
  set bterm [$block findBTerm $port]
  set outer [$bterm getNet]
  set suffix [regsub -all {[^A-Za-z0-9]+} [string trimright $port \]] _]
  set inst [odb::dbInst_create $block $pin_buffer eco_pin_buffer_$suffix]
  set inner [odb::dbNet_create $block eco_pin_net_$suffix]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $outer
  [$inst findITerm Y] connect $inner
  touch $outer
  touch $inner
  lappend new_cells $inst
  lappend pin_buffers $inst
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $report "$port: [$inst getName] added beside the pin"
}

# Starting places: a pin buffer at its pin (above), a cone cell at the mean of the cells it joins
set die [$block getDieArea]
foreach inst $new_cells {
  if {[lsearch -exact $pin_buffers $inst] >= 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      break
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [lsearch -exact $new_cells [$other getInst]] < 0} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {max([$die xMin], round([tcl::mathop::+ {*}$xs] / double([llength $xs])))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Room for the new cells: the fill cells in a window around each start are taken out, and only
# new cells move while every other cell is locked. The input buffers, flops and clock roots by
# the west pins leave no fill within 3 um of them, so a pin buffer's window reaches 8 um in.
foreach inst $new_cells {
  if {[lsearch -exact $pin_buffers $inst] >= 0} {
    dict set window $inst [list [expr {round(8.0 * $dbu)}] [expr {round(1.5 * $dbu)}]]
  } else {
    dict set window $inst [list [expr {round(3.0 * $dbu)}] [expr {round(1.0 * $dbu)}]]
  }
}
set fill_removed {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $window $inst] reach_x reach_y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x || [$box yMax] < $y - $reach_y || [$box yMin] > $y + $reach_y} {
      continue
    }
    lappend fill_removed [$other getName]
    odb::dbInst_destroy $other
  }
}
puts $report "fill cells taken out: [llength $fill_removed]"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# Routing of the changed nets only
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "[dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set left [llength [lsearch -all [split [exec cat $::env(REPORTS_DIR)/6_0_eco_drc.rpt] \n] "violation type:*"]]
puts $report "detailed route after the ECO: $left violations"

# What the round changed against the released database
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    incr added
  } elseif {[lindex [dict get $released $name] 1] ne [$inst getLocation]} {
    incr moved
    puts $report "moved: $name"
  }
}
set gone [expr {[dict size $released] + $added - [llength [$block getInsts]]}]
puts $report "cells added $added, removed $gone, moved $moved"
close $report
puts [exec cat $::env(REPORTS_DIR)/forcepipe_functional_eco.txt]
if {$left > 0} {
  error "eco: $left routing violations after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

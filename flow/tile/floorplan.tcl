# Tile outline from the synthesized cells, before the flow initializes the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Cells as global placement will see them: every flop at the size of its scan twin, the
# synthesized buffers removed and one buffer on each port
set scan_area [master_area [$db findMaster $::env(SCAN_CELL)] $dbu]
set port_buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_R] $dbu]
set cell_area 0.0
set scan_growth 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
  if {[string match BUFx* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  }
}
set port_buffers [expr {([llength [$block getBTerms]] - 1) * $port_buffer_area}]
set placed_area [expr {$cell_area + $scan_growth - $buffer_area + $port_buffers}]

# Core at the target utilization of the final database. The clock tree, repair and hold buffers
# add TILE_FINAL_GROWTH percent to the cells that placement starts from. The taps' share depends
# on the core, so we size again with two end caps a row and one tap every 25 um.
set margin 1.08
set aspect $::env(TILE_ASPECT)
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set taps 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set final_area [expr {($placed_area + $taps) * (1.0 + $::env(TILE_FINAL_GROWTH) / 100.0)}]
  set core_area [expr {$final_area / ($::env(TILE_UTILIZATION) / 100.0)}]

  # die width = aspect x die height, core = die less the margins
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

  set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]

  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (2 + floor($core_width / 25.0)) * $tap_area}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Tile cells %.1f um2: synthesized %.1f, scan %+.1f, buffers %+.1f, ports %+.1f, taps %+.1f" \
  [expr {$placed_area + $taps}] $cell_area $scan_growth [expr {-$buffer_area}] $port_buffers $taps]
puts [format "Tile die %.3f x %.3f um (%.4f : 1), core %.3f x %.3f um, utilization %.2f%% placed, %.2f%% final" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($placed_area + $taps) / ($core_width * $core_height)}] \
  [expr {100.0 * $final_area / ($core_width * $core_height)}]]

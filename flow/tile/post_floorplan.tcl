# Tile pins on the north edge, then the scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# West to east: the control word, the clock, reset and test ports, the j-word, the partial sum.
# Groups stand apart by a few pitches, and the pins of all groups spread over the whole edge.
proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}
set groups [list \
  [bus ucode 64] \
  [concat clk rst_n test_mode scan_en [bus scan_in 4] [bus scan_out 4]] \
  [bus jword 128] \
  [bus psum 64]]

set placed {}
foreach group $groups {
  lappend placed {*}$group
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "tile pin [$bterm getName] has no place on the north edge"
  }
}

# Even spread, each pin on the nearest M5 track (offset 0.012 um, pitch 0.048 um)
set track_pitch 0.048
set track_offset 0.012
set group_gap 4
set margin 2.0
set slots [expr {[llength $placed] + $group_gap * ([llength $groups] - 1)}]
set spacing [expr {($die_right - $die_left - 2 * $margin) / ($slots - 1)}]

set slot 0
foreach group $groups {
  foreach pin $group {
    set track [expr {round(($die_left + $margin + $slot * $spacing - $track_offset) / $track_pitch)}]
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_top - 0.096}]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr slot
  }
  incr slot $group_gap
}
puts [format "Tile pins: %d on M5 at the north edge, about %.3f um apart" [llength $placed] $spacing]

# Scan flops replace the functional ones ahead of placement
source $::env(SCAN_INSERT_TCL)
scan_swap $::env(SCAN_CELL) scan_en

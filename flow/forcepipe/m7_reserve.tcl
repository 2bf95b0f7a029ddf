# Reserve a third of the M7 tracks over the whole block for the chip's buses

source [file join [file dirname [info script]] plan.tcl]

set plan [forcepipe_plan]
set block [ord::get_db_block]
set die_w [dict get $plan die_w]
set die_h [dict get $plan die_h]

# One band in every gap between two lines of the power mesh (M7 and M9 straps stand on the same
# lines, with a second M7 strap 1.5 um east of each), a third of the gap wide and centred in it,
# runs over the full height, so the grid's straps and vias stay clear of the bands.
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set step [dict get $plan mesh_step]
set band [expr {$step / 3}]

set blocked 0
for {set middle [expr {[dict get $plan mesh_offset] - $step / 2}]} {$middle < $die_w + $band} {incr middle $step} {
  set inside [lmap x $tracks {expr {abs($x - $middle) <= $band / 2 ? $x : [continue]}}]
  if {![llength $inside]} continue
  set low [expr {max(0, [lindex $inside 0] - $half_width)}]
  set high [expr {min($die_w, [lindex $inside end] + $half_width)}]
  odb::dbObstruction_create $block $layer $low 0 $high $die_h
  incr blocked [llength $inside]
}

puts "forcepipe M7: $blocked of [llength $tracks] tracks reserved ([format %.1f [expr {100.0 * $blocked / [llength $tracks]}]]%)"

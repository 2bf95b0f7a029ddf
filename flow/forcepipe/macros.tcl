# Tiles and SRAMs of the top, found by their masters and placed from the plan

source [file join [file dirname [info script]] plan.tcl]

set plan [forcepipe_plan]
set block [ord::get_db_block]

proc macro_place {plan inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [plan_um $plan $x] [plan_um $plan $y]] \
    -orientation $orient -exact
}

proc macro_index {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "macros: [$inst getName] does not match $pattern"
  }
  return $index
}

set tiles {}
set buffers {}
set ucodes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_MASTER)} {
    lappend tiles $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend buffers $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend ucodes $inst
  }
}
if {[llength $tiles] != 8 || [llength $buffers] != 8 || [llength $ucodes] != 1} {
  error "macros: found [llength $tiles] tiles, [llength $buffers] j-buffers and [llength $ucodes] microcode SRAMs"
}

# Tile n stands in column n mod 4, the lower row (R0) for n < 4 and the upper row (MX) above
foreach inst $tiles {
  set index [macro_index $inst {u_tile_(\d+)$}]
  set x [dict get $plan column_x [expr {$index % 4}]]
  if {$index < 4} {
    macro_place $plan $inst $x 0 R0
  } else {
    macro_place $plan $inst $x [dict get $plan spine_hi] MX
  }
}

# j-buffer n serves tile n
foreach inst $buffers {
  lassign [dict get $plan buffer [macro_index $inst {u_jbuf_(\d+)}]] x y orient
  macro_place $plan $inst $x $y $orient
}

lassign [dict get $plan ucode] x y orient
macro_place $plan [lindex $ucodes 0] $x $y $orient

# Every macro inside the die, its halo clear of the others' halos
set halo [expr {2 * [dict get $plan halo]}]
set macros [concat $tiles $buffers $ucodes]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dict get $plan die_w] || [$box yMax] > [dict get $plan die_h]} {
    error "macros: [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      error "macros: the halos of [$inst getName] and [$other getName] overlap"
    }
  }
}

# Standard cells go only in the spine and the west section. Rows across a tile row are cut back
# to the west section, or removed where that is too narrow for a tap and a few cells. The rows on
# the south and north edges go too, because their outer rails would lie on the die's edge, where
# the grid's vias cannot reach them.
set west_end [expr {[dict get $plan west] - [dict get $plan halo]}]
set spine_lo [dict get $plan spine_lo]
set spine_hi [dict get $plan spine_hi]
set die_h [dict get $plan die_h]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_lo && [$box yMax] <= $spine_hi} continue
  set site [$row getSite]
  set sites [expr {($west_end - [$box xMin]) / [$site getWidth]}]
  if {[$box yMin] > 0 && [$box yMax] < $die_h && $sites * [$site getWidth] >= 5 * [dict get $plan dbu]} {
    odb::dbRow_create $block "[$row getName]_west" $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "forcepipe macros: [llength $macros] placed, $removed rows outside the spine cut"

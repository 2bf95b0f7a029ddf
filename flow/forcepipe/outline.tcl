# Outline of the top from the plan, before the flow initializes the floorplan

source [file join [file dirname [info script]] plan.tcl]

set plan [forcepipe_plan]
set die_w [plan_um $plan [dict get $plan die_w]]
set die_h [plan_um $plan [dict get $plan die_h]]

# Rows cover the core; the macro script keeps them only in the spine and the west section
set ::env(DIE_AREA) "0 0 $die_w $die_h"
set ::env(CORE_AREA) "[plan_um $plan [dict get $plan core_x]] 0 $die_w $die_h"

puts "forcepipe outline: $die_w x $die_h um, tile [plan_um $plan [dict get $plan tile_w]] x [plan_um $plan [dict get $plan tile_h]],\
  spine [plan_um $plan [dict get $plan spine_lo]] to [plan_um $plan [dict get $plan spine_hi]],\
  west section [plan_um $plan [dict get $plan west]], channel [plan_um $plan [dict get $plan channel]]"

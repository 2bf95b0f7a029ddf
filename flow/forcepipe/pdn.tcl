# Power grid of the top: rails and M5/M6 straps in the spine, an M7 to M9 mesh over the whole block

source [file join [file dirname [info script]] plan.tcl]

set plan [forcepipe_plan]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine: the platform's rails and M5/M6 straps. The tiles' obstructions keep the straps off
# them, and M5/M6 obstructions over the channels and the strip east of the tile rows keep them
# off the rest of the tile rows, where no cells stand and a strap would be left unconnected.
# The obstructions stop 1 um short of the spine, so that straps still reach its outer rails.
set block [ord::get_db_block]
set spine_lo [expr {[dict get $plan spine_lo] - [dict get $plan dbu]}]
set spine_hi [expr {[dict get $plan spine_hi] + [dict get $plan dbu]}]
set die_w [dict get $plan die_w]
set die_h [dict get $plan die_h]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
foreach {low high} [concat [lrange [join [lsort -integer -index 0 -unique $edges]] 1 end] $die_w] {
  if {$high <= $low} continue
  foreach layer {M5 M6} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer $low 0 $high $spine_lo
    odb::dbObstruction_create $block $tech_layer $low $spine_hi $high $die_h
  }
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over the whole block. M7 and M9 straps stand on the same lines every 10 um, in pairs of
# one net (VDD at 5 and 15 um, VSS at 25 and 35, and so on every 40 um), so each M7 strap is the
# via stack's landing under its M9 strap and the M7 reservation bands lie between them. M8
# straps alternate every 10 um across them. Offsets count from the core's corner.
set step [plan_um $plan [dict get $plan mesh_step]]
set first [plan_um $plan [dict get $plan mesh_offset]]
set core_x [plan_um $plan [dict get $plan core_x]]
foreach {layer width} {M7 0.544 M9 1.6} {
  foreach {net pair} {VDD 0 VDD 1 VSS 2 VSS 3} {
    add_pdn_stripe -grid top -layer $layer -width $width -pitch [expr {4 * $step}] \
      -offset [expr {fmod($first - $width / 2 + $pair * $step - $core_x + 4 * $step, 4 * $step)}] \
      -nets $net -extend_to_boundary
  }
}

# Every M7 line also carries a strap of the other rail 1.5 um east of the first, well clear of
# the reservation band that begins 3.3 um from the line. Under the M9 pairs alone a rail met M6
# only below its own pair, so the west end under the first VDD pair reached VSS over 20 um of
# M6 straps.
foreach {net pair} {VSS 0 VSS 1 VDD 2 VDD 3} {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch [expr {4 * $step}] \
    -offset [expr {fmod($first + 1.5 - 0.544 / 2 + $pair * $step - $core_x + 4 * $step, 4 * $step)}] \
    -nets $net -extend_to_boundary
}

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$step - 1.6}] -pitch [expr {2 * $step}] \
  -offset [expr {$first - 0.8}] -extend_to_boundary

# The cut pitches keep the via arrays apart as the kit's deck wants: V6 and V7 cuts 0.078 um
# apart, V8 cuts 0.114 um
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins meet the M7 straps
define_pdn_grid -name tiles -macro -cells $::env(TILE_MASTER) -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins meet the spine's M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2 2 2 2} \
  -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

# Feed points for the static drop analysis. Each rail's micro-bumps stand on a 40 um grid, the
# VSS grid offset by half a pitch both ways, each bump centred between the two straps of its
# pair. A bump is taken as a 16 um pad, so it feeds both straps over about 8 um of their length.
set die_w [plan_um $plan [dict get $plan die_w]]
set die_h [plan_um $plan [dict get $plan die_h]]
set bump_pitch [plan_um $plan [dict get $plan bump_pitch]]
set sources [dict create VDD {} VSS {}]
foreach {net shift} [list VDD 0 VSS [expr {$bump_pitch / 2}]] {
  for {set x [expr {$first + $step / 2 + $shift}]} {$x + $step / 2 < $die_w} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first + $step / 2 + $shift}]} {$y + 4 < $die_h} {set y [expr {$y + $bump_pitch}]} {
      foreach strap [list [expr {$x - $step / 2}] [expr {$x + $step / 2}]] {
        foreach along {-4 0 4} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $along}]]
        }
      }
    }
  }
}
set path [file join $::env(RESULTS_DIR) power_sources.toml]
set handle [open $path w]
puts $handle "# Generated by flow/forcepipe/pdn.tcl: micro-bump feed points on the M9 straps (um)"
puts $handle "\[power\]"
dict for {net points} $sources {
  puts $handle "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $handle
puts "forcepipe grid: [expr {[llength [dict get $sources VDD]] / 6}] VDD and\
  [expr {[llength [dict get $sources VSS]] / 6}] VSS bumps, feed points in $path"

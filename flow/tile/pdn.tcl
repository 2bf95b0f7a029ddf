# Tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps for the top's
# via stacks. Nothing is drawn above M6.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Offset that centres the strap pairs in the core, so no rail end hangs further from a strap
# than half a pitch
proc strap_offset {span width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set pairs [expr {int(floor(($span - $pair) / $pitch)) + 1}]
  return [expr {round(500.0 * ($span - ($pairs - 1) * $pitch - $pair)) / 1000.0}]
}
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Straps. The tile's share of the static drop is 0.75% (4.7 mV). A placed tile at about 35 mW
# dropped 1.4% with stock M5 straps (0.12 um every 5.4 um), mostly along the rails and in the
# rail-to-M5 via stacks, and 0.4% with the wider, closer M5 straps below.
set m5_offset [strap_offset $core_width 0.216 0.072 2.7]
set m6_offset [strap_offset $core_height 0.288 0.096 5.4]
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset

# Vias. pdngen packs the cuts between straps at the LEF's spacing, closer than the DRC deck wants
# on some of ASAP7's cut layers, so that array gets a pitch of our own (48 nm between cuts).
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6} -cut_pitch {0.072 0.072}

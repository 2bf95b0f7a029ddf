# Ports of the top on the west and east edges at the height of the spine

source [file join [file dirname [info script]] plan.tcl]

set plan [forcepipe_plan]
set block [ord::get_db_block]

# Chains 0 to 2 run the top's clk flops from west to east, and chains 4 to 11 run through the
# tile rows the same way. Chain 3 takes the hclk flops of the AHB slave at the west end, so its
# scan_out stays on the west edge.
set sides {
  west {^host_data ^host_valid$ ^host_ready$ ^scan_in ^rst_n$ ^clk$ ^test_mode$ ^scan_en$ ^hclk$
    ^hresetn$ {^scan_out\[3\]$} ^ahb_}
  east {^res_ {^scan_out\[([0-2]|[4-9]|1[01])\]$}}
}

# Bits in order, groups in the order above, south to north
proc pin_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

set placed {}
dict for {side patterns} $sides {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp $pattern $name] && $name ni $placed} {
        lappend group $name
        lappend placed $name
      }
    }
    if {![llength $group]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -command {apply {{a b} {
      lassign [pin_key $a] base_a bit_a
      lassign [pin_key $b] base_b bit_b
      if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
      return [expr {$bit_a - $bit_b}]
    }}} $group]
  }
  dict set side_names $side $names
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no side for [join $unplaced {, }]"
}

# West pins fill the spine below the microcode SRAM's halo, east pins the whole spine, both
# clear of the tiles' halos, evenly spread on M4 tracks
set halo [dict get $plan halo]
set spine_lo [expr {[dict get $plan spine_lo] + $halo}]
set spine_hi [expr {[dict get $plan spine_hi] - $halo}]
set ucode_y [lindex [dict get $plan ucode] 1]
set spans [dict create west [list $spine_lo [expr {$ucode_y - $halo}] 0] east [list $spine_lo $spine_hi [dict get $plan die_w]]]

set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_first [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_first}]
dict for {side names} $side_names {
  lassign [dict get $spans $side] low high x
  set step [expr {($high - $low) / double([llength $names])}]
  if {$step < 2 * $track_pitch} {
    error "pins: [llength $names] pins do not fit on the $side edge"
  }
  set index 0
  foreach name $names {
    set y [expr {$low + int(($index + 0.5) * $step)}]
    set y [expr {[plan_down [expr {$y - $track_first}] $track_pitch] + $track_first}]
    place_pin -pin_name $name -layer M4 -location [list [plan_um $plan $x] [plan_um $plan $y]] -force_to_die_boundary
    incr index
  }
  puts "forcepipe pins: [llength $names] on the $side edge, [format %.3f [plan_um $plan $step]] um apart"
}

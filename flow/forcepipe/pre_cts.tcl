# Clock trees of the top: wire model, macro clock pins held off, own trees, chains in leaf order

# Clock nets route on M5 and above, far less resistive than the platform's mean wire
set_wire_rc -clock -layer M5

# Placement buffered the long clock wires, from the ports and behind the gates, with buffers of
# any flavour. They go, so that every clock cell is one of the tree's own RVT cells.
set block [ord::get_db_block]
set clock_buffers {}
set nets [lmap port {clk hclk} {[$block findBTerm $port] getNet}]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend clock_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}
puts "forcepipe cts: [llength $clock_buffers] buffers removed from the clock nets"

# The tiles' and SRAMs' clock pins leave the net. The tree then holds registers and gates alone,
# and post_cts.tcl hangs every macro on the tap that suits it: an SRAM ahead of its input
# registers for its flat 50 ps hold, a tile earlier than the spine's registers by its own
# insertion delay.
set ::forcepipe_macro_clocks {}
set counts [dict create tile 0 fakeram 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [expr {$master eq $::env(TILE_MASTER) ? "tile" : [string match fakeram_* $master] ? "fakeram" : ""}]
  if {$kind eq ""} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock pin on a net"
  }
  lappend ::forcepipe_macro_clocks [list [$inst getName] $kind [[$pin getNet] getName]]
  dict incr counts $kind
  $pin disconnect
}
if {[dict get $counts tile] != 8 || [dict get $counts fakeram] != 9} {
  error "pre_cts: clock pins of [dict get $counts tile] tiles and [dict get $counts fakeram] SRAMs found, not 8 and 9"
}
puts "forcepipe cts: clock pins of 8 tiles and 9 SRAMs held off the tree"

source $::env(CLOCK_TREE_TCL)

# The chains were stitched by location before the tree. They are stitched again in leaf order,
# so that neighbours on a chain share their clock path down to the leaf and their shift paths
# need no hold buffers. Chains 0 to 3 are the top's own; the others pass through the tiles.
source $::env(SCAN_INSERT_TCL)
source $::env(SCAN_REORDER_TCL)
scan_reorder scan_in scan_out 4 $::env(SCAN_CHAINS_CTS_FILE)

# Clock tree of the top: wire model, and the SRAMs held off the tree builder's macro tree

# Clock nets route on M5 and above, far less resistive than the platform's mean wire
set_wire_rc -clock -layer M5

# Placement buffered the long wires from the clock ports with buffers of any flavour. They go, so
# that the tree starts at the port and every clock buffer is the tree builder's own RVT one.
set block [ord::get_db_block]
set port_buffers {}
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [string match wire* [$inst getName]]} {
        lappend port_buffers [$inst getName]
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
puts "forcepipe cts: [llength $port_buffers] buffers removed from the clock ports' nets"

# The tree builder puts SRAMs and tiles on one macro tree and balances it as a whole, which clocks
# an SRAM well before its own input registers and costs hold buffers at every SRAM pin. We take
# the SRAMs' clock pins off the net here, so the tree balances the registers against the tiles'
# insertion delay alone, and post_cts.tcl hangs each SRAM on an earlier tap of the register tree.
set ::forcepipe_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock pin on a net"
  }
  lappend ::forcepipe_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::forcepipe_sram_clocks] != 9} {
  error "pre_cts: [llength $::forcepipe_sram_clocks] SRAM clock pins found, not 9"
}
puts "forcepipe cts: [llength $::forcepipe_sram_clocks] SRAM clock pins held off the tree"

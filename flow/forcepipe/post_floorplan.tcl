# Scan flops replace the functional ones ahead of placement

source $::env(SCAN_INSERT_TCL)
scan_swap $::env(SCAN_CELL) scan_en

# The two-flop synchronizers go back to plain flops, so that no chain starts or ends on one and
# capture never loads a value into them. Their instances are found by module in the synthesized
# netlist, whose module names carry the instance path. The reset synchronizers' flops have an
# asynchronous reset and were never swapped.
set handle [open [file join $::env(RESULTS_DIR) 1_2_yosys.v]]
set scopes {}
foreach {match path} [regexp -all -inline -line {^module \\sync_2ff\$[^.]+\.(\S+) } [read $handle]] {
  lappend scopes "[string map {. /} $path]/"
}
close $handle
if {![llength $scopes]} {
  error "forcepipe scan: no sync_2ff instance in the synthesized netlist"
}

set block [ord::get_db_block]
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
foreach scope $scopes {
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $::env(SCAN_CELL) || [string first $scope $name] != 0} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $plain $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    puts "forcepipe scan: not scanned: $name"
    incr kept
  }
  if {$kept != 2} {
    error "forcepipe scan: $kept flops in synchronizer $scope, not 2"
  }
}

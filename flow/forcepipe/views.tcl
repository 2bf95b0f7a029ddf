# Hand-off timing view of the top at one corner, and its abstract

# One corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${part}_${flavour}_${tag}_nldm_$date
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(VIEW_TILE_VIEWS)/tile_$corner.lib

read_db $::env(VIEW_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::forcepipe_views 1
read_sdc $::env(VIEW_SDC)
read_sdc $::env(VIEW_SCAN_SDC)

# Routed wires as sign-off extracts them; the timer takes the extraction only from a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/forcepipe_$corner.spef
read_spef $::env(VIEW_DIR)/forcepipe_$corner.spef
file delete $::env(VIEW_DIR)/forcepipe_$corner.spef

# The arcs carry the insertion delay of both clocks
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach clock {clk hclk} {
  puts [format "Top view %s: mean %s arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
write_timing_model -library_name forcepipe_$corner -cell_name forcepipe $::env(VIEW_DIR)/forcepipe_$corner.lib

# Abstract. The bloated obstruction covers all of M7, so its rectangle is cut into the pieces
# between the bands that the chip keeps for its buses, which stay open for the chip's router.
if {$corner eq "typical"} {
  set lef $::env(VIEW_DIR)/forcepipe.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set pieces {}
  set left [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $left} {
      lappend pieces [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($low) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set left [expr {max($left, $high)}]
  }
  if {$left < [$die xMax]} {
    lappend pieces [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set index [lsearch -exact $lines "    LAYER M7 ;"]
  if {$index < 0 || ![llength $bands] || ![string match "*RECT*" [lindex $lines [expr {$index + 1}]]]} {
    error "views: no M7 obstruction or no reserved bands to open in $lef"
  }
  set lines [lreplace $lines [expr {$index + 1}] [expr {$index + 1}] {*}$pieces]
  set channel [open $lef w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "Top view: M7 obstruction in [llength $pieces] pieces around [llength $bands] reserved bands"
}

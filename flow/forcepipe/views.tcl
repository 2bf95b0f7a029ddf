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

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/forcepipe.lef
}

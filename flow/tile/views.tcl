# Timing view of the tile at one corner, and its abstract

# One corner a session: with several loaded, every view gets the slow clock-to-output. The SDC is
# read with tile_views set, which leaves the clock port without a driving cell, because the model
# would count that cell into every arc.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${part}_${flavour}_${tag}_nldm_$date
  }
}

read_db $::env(VIEW_DB)
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clkroot] ne "NULL"}]
set ::tile_views 1
read_sdc $::env(VIEW_SDC)

# Routed wires as sign-off extracts them, else the placement estimate with clock nets on M5. The
# timer takes the extraction only from a SPEF, and this session writes no database.
if {$::env(VIEW_ROUTED)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEW_DIR)/tile_$corner.spef
  read_spef $::env(VIEW_DIR)/tile_$corner.spef
  file delete $::env(VIEW_DIR)/tile_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The arcs carry the tile's insertion delay: clocks are propagated and the source latency is 0
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts [format "Tile view %s: mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]
write_timing_model -library_name tile_$corner -cell_name tile $::env(VIEW_DIR)/tile_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tile.lef
}

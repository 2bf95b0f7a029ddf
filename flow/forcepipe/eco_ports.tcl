# The timing ECO's SDC: the flow's constraints read again on the routed database's extraction, in a
# session of its own (flow/forcepipe/eco.tcl, ECO_PORT_SDC)
#
# The SDC counts each port budget from the register nearest the clock's mean arrival
# (at_mean_arrival, -reference_pin). The SDC that the flow wrote at global routing chose that
# register on estimated wires, and the routed tree moves it: in run forcepipe_dual-layout-1 the
# register that the routed SDC named came 13.1 ps after the mean at FF (444.2 against 431.1 ps),
# so the ECO read the scan inputs' hold 13 ps better than sign-off does, left scan_in[2] at
# +2.4 ps and scan_in[6] into u_tile_0 at -1.3 ps in flat timing while it counted 10 ps of margin.
# Sign-off reads the SPEF first and the SDC after it, and so does this session. OpenSTA cannot
# replace an input delay that has a reference pin, so the ECO session loads this SDC in place of
# the routed one instead of reading it again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_PORTS_DB) $::env(ECO_PORTS_EMPTY)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_PORTS_SPEF)
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {![info exists ::env(SDC_FILE)] || ![file exists $::env(SDC_FILE)]} {
  error "eco_ports: the flow's SDC (SDC_FILE) is not set or missing"
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach clock {clk hclk} {
  set words [at_mean_arrival $clock]
  set pin [lindex $words end]
  set line "eco ports: $clock counts its ports from [get_full_name $pin]:"
  foreach corner [sta::scenes] {
    append line [format " %s mean %.1f ps" $corner [mean_clock_arrival $clock $corner]]
  }
  puts $line
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_PORTS_SDC)

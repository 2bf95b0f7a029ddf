# Scan ports of the top (ps), read after forcepipe.sdc

source /opt/signoff/sdc.tcl

# Chains 0 to 2 hold the top's clk flops and chain 3 its hclk flops; chains 4 to 11 run through
# the tile rows, on clk. Each chain's ports count from its own clock, and the tester's side takes
# 40% of the period each way, as a generic scan interface.
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[(\d+)\]$} [get_full_name $port] -> chain
  set clock [expr {$chain == 3 ? "hclk" : "clk"}]
  set reference [set ${clock}_reference]
  set outside [expr {0.4 * [get_property [get_clocks $clock] period]}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$reference -max $outside $port
    set_input_delay {*}$reference -min 0 $port
  } else {
    set_output_delay {*}$reference -max $outside $port
    set_output_delay {*}$reference -min 0 $port
  }
}

# scan_en toggles only in the shift mode (forcepipe.sdc sets timing_mode), where it reaches the
# flops of both clocks
if {$::timing_mode eq "shift"} {
  set_input_delay {*}$clk_reference -max 4000 [get_ports scan_en]
  set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]
  set_input_delay {*}$hclk_reference -max 4000 [get_ports scan_en] -add_delay
  set_input_delay {*}$hclk_reference -min 0 [get_ports scan_en] -add_delay
}

# The flow leaves scan_en free. It switches only in the shift mode, where sign-off times it, so
# the flow checks only its hold and buffers it for slew.
if {$::signoff_mode eq ""} {
  set_input_delay {*}$clk_reference -max 0 [get_ports scan_en]
  set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]
  # flow only: scan_en is timed for setup by sign-off in the shift mode, as above
  set_false_path -setup -from [get_ports scan_en]
}

# Top of the force pipeline (ps, fF)

# mode
# Sign-off names the mode. The flow names none and times the functional mode with scan_en free,
# so that it buffers scan_en like any other net and repairs hold on the shift paths too. Held
# constant, scan_en reached its 6,889 scan flops unbuffered.
set signoff_mode ""
if {[info exists ::SIGNOFF_MODE]} {
  set signoff_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set signoff_mode $::env(SIGNOFF_MODE)
}
set timing_mode [expr {$signoff_mode eq "" ? "func" : $signoff_mode}]
if {$timing_mode ni {func shift}} {
  error "forcepipe.sdc: unknown mode '$timing_mode'"
}

# clocks
if {$timing_mode eq "func"} {
  set clk_period 1250
  set hclk_period 2500
} else {
  set clk_period 10000
  set hclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# crossings between clk and hclk
# The two clocks are asynchronous. The AHB slave hands requests to the clk domain by a four-phase
# handshake through two-flop synchronizers and holds the address and data registers still while
# the request is up, so each path between the clocks is bounded by the faster period: the held
# data then settles before the synchronized request can sample it.
set crossing_bound [expr {min($clk_period, $hclk_period)}]
# clk to hclk: acknowledge, status and read data, bounded as above
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk: request, address, data and descriptor, bounded as above
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
# No hold between the clocks. In func they are asynchronous, and the synchronizers and the held
# data stand in for it. In shift no chain mixes them, and a capture pulses one clock at a time, so
# no register of one clock captures at an edge of the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# no hold between the clocks, as above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test controls (scan_en free in the flow, see mode)
if {$timing_mode eq "func"} {
  # functional mode: test_mode low keeps the reset bypass off
  set_case_analysis 0 [get_ports test_mode]
}
if {$signoff_mode eq "func"} {
  # functional mode: scan_en low keeps the scan muxes and clock-gate test enables off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$signoff_mode eq "shift"} {
  # scan test holds test_mode high through shift and capture; scan_en stays free so both are timed
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so their delays take 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port environment
# The hand-off timing views leave every port undriven and unloaded, because the model would count
# the driving cell and the load into its arcs, and the chip adds its own
if {![info exists ::forcepipe_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# host stream (clk)
set clk_reference [at_mean_arrival clk]
set host_inputs [get_ports {host_valid host_data[*]}]
set_input_delay {*}$clk_reference -max 560 $host_inputs
set_input_delay {*}$clk_reference -min 0 $host_inputs
set_output_delay {*}$clk_reference -max 500 [get_ports host_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports host_ready]

# result port (clk)
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$clk_reference -max 500 $result_outputs
set_output_delay {*}$clk_reference -min 0 $result_outputs
set_input_delay {*}$clk_reference -max 560 [get_ports res_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports res_ready]

# AHB-Lite slave (hclk)
set hclk_reference [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_reference -max 1000 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 1000 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# asynchronous resets
# rst_n and hresetn assert asynchronously and are released through each domain's reset
# synchronizer, and in test mode they reach the registers through the bypass. Each takes a
# nominal arrival at its own clock and is bounded by that clock's period, so that a release
# reaches every register within one cycle.
set_input_delay {*}$clk_reference 0 [get_ports rst_n]
set_input_delay {*}$hclk_reference 0 [get_ports hresetn]
# rst_n: bounded by the clk period, as above
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n: no hold check. It is asynchronous in func, and the scan test changes it only while both
# clocks are stopped.
set_false_path -hold -from [get_ports rst_n]
# hresetn: bounded by the hclk period, as above
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
# hresetn: no hold check, as for rst_n
set_false_path -hold -from [get_ports hresetn]

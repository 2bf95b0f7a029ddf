# Tile constraints, in ps and fF

# Sign-off names the mode; the flow times func with the test controls free
set signoff_mode ""
if {[info exists ::SIGNOFF_MODE]} {
  set signoff_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set signoff_mode $::env(SIGNOFF_MODE)
}
set mode [expr {$signoff_mode eq "" ? "func" : $signoff_mode}]

# clk
set period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls by mode
if {$signoff_mode eq "func"} {
  # Functional operation holds both test controls low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$signoff_mode eq "shift"} {
  # Scan test holds test_mode high through shift and capture, and scan_en switches between them,
  # so it stays free and this mode times both at the shift clock
  set_case_analysis 1 [get_ports test_mode]
}

# Port environment. The tile's timing views leave every port undriven and unloaded, because the
# model would count the driving cell and the load into its arcs, and the top adds its own.
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# Port budgets, from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ucode, jword and rst_n come from spine registers over a short route and go straight to edge
# registers here. The spine side needs about 80 ps of clock to output at SS and the route, so it
# gets 600 ps and the tile keeps 1250 - 600 - 40 = 610 ps for its port buffer, the route to the
# register and setup.
#
# For hold we count from what the top guarantees at FF. The earliest source is the spine
# register's clock to output, 37 ps for SDFHx1 with the 0.95 derate (run top-eco-1). The SRAM
# paths of jword add the macro's 218 ps and are never the earliest. The top's tree clocks these
# spine registers no earlier than 10 ps before the tile's mean arrival, so the data comes at
# least 37 - 10 = 27 ps after it, rounded down to 25 ps. With 0 ps here, run tile-final-1 spent
# 702 hold buffers on these inputs.
set control_inputs [get_ports {ucode[*] jword[*] rst_n}]
set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min 25 $control_inputs

# psum leaves a register, about 80 ps of clock to output at SS plus the port buffer and the route
# to the north edge, so the tile keeps 1250 - 800 - 40 = 410 ps. The top's 800 ps hold the column
# adder of three 64-bit words ahead of its register. The spine register's hold, up to about 7 ps
# at FF, is rounded to 10 ps for -min.
set_output_delay {*}$outside -max 800 [get_ports {psum[*]}]
set_output_delay {*}$outside -min -10 [get_ports {psum[*]}]

source flow/constraints/tile_scan.sdc

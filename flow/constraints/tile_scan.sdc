# Tile scan ports, read by tile.sdc after its clocks, case analysis and loads

# The top chains tiles through the spine, so scan ports take the data ports' shares of the period
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.48 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set_output_delay {*}$outside -max [expr {0.64 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]

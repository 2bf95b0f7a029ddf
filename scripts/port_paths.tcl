# Paths from input ports to output ports of one level, in func at SS (run by port_paths.py)

# The kit's Liberty has timing groups on output ports, which the timer ignores
suppress_msg 1212

# libraries and netlist
foreach library $env(PORT_LIBERTY) {
  read_liberty $library
}
read_verilog $env(PORT_NETLIST)
link_design -no_black_boxes $env(PORT_DESIGN)

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER SS
foreach sdc $env(PORT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# paths
# Preset and clear arcs stay off, as OpenSTA has them, so paths end at the synchronizers' async pins
# One search from each input gives its worst path to every output it reaches. A single search
# from all inputs could fill an output's path count with one input's paths and miss the others.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts "port_ports [llength $inputs] [llength $outputs]"
set count 0
foreach input $inputs {
  set delays {}
  set ends [find_timing_paths -from $input -to $outputs -unconstrained -path_delay max \
    -group_path_count [llength $outputs] -endpoint_path_count 1]
  foreach end $ends {
    set points [get_property $end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set output [get_full_name [get_property $end endpoint]]
    if {![dict exists $delays $output] || $delay > [dict get $delays $output]} {
      dict set delays $output $delay
    }
  }
  dict for {output delay} $delays {
    puts "port_path [get_full_name $input] $output $delay"
    incr count
  }
}
puts "port_count $count"

puts "port_end"

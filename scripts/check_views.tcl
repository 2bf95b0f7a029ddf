# Hand-off view check, one session a step (run by check_views.py)

set step $env(VIEWS_STEP)

# The kit's Liberty has timing groups on output ports, which the timer ignores
suppress_msg 1212

proc read_libraries {} {
  foreach corner $::env(VIEWS_CORNERS) {
    foreach library $::env(VIEWS_LIBERTY_$corner) {
      if {[llength $::env(VIEWS_CORNERS)] > 1} {
        read_liberty -corner $corner $library
      } else {
        read_liberty $library
      }
    }
  }
}

# Port environment of the comparison, the same on both sides. No derate and no uncertainty,
# because the view carries neither, and each port is timed from a zero delay at its own clock.
proc port_constraints {} {
  create_clock -name clk -period $::env(VIEWS_CLK_PERIOD) [get_ports clk]
  create_clock -name hclk -period $::env(VIEWS_HCLK_PERIOD) [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  if {$::env(VIEWS_DRIVE) ne ""} {
    set_driving_cell -lib_cell $::env(VIEWS_DRIVE) -pin Y [all_inputs -no_clocks]
  }
  set_load $::env(VIEWS_LOAD) [all_outputs]
  set_input_delay 0 -clock clk [get_ports {host_valid host_data[*] res_ready}]
  set_input_delay 0 -clock hclk [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
  set_output_delay 0 -clock clk [get_ports {host_ready res_valid res_last res_data[*]}]
  set_output_delay 0 -clock hclk [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
}

# Setup and hold of each input, latest and earliest arrival of each output, rise and fall apart
proc report_ports {} {
  set inputs [get_ports {host_valid host_data[*] res_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
  set outputs [get_ports {host_ready res_valid res_last res_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
  foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$input} {
          set paths [find_timing_paths -${edge}_from $port -path_delay $side]
        } else {
          set paths [find_timing_paths -${edge}_to $port -path_delay $side]
        }
        if {![llength $paths]} {
          puts "views_port $name $side $edge none"
          continue
        }
        set path [lindex $paths 0]
        set clock [get_full_name [get_property $path endpoint_clock]]
        set period [get_property [get_clocks $clock] period]
        # Inputs: the setup or hold requirement at the port. Outputs: the arrival at the port.
        set slack [get_property $path slack]
        if {$input} {
          set value [expr {$side eq "max" ? $period - $slack : -$slack}]
        } else {
          set value [expr {$side eq "max" ? $period - $slack : $slack}]
        }
        puts [format "views_port %s %s %s %.3f %s" $name $side $edge $value $clock]
      }
    }
  }
}

# Reading every view of one level and mode into a fresh session
if {$step eq "read"} {
  foreach lef $env(VIEWS_LEF) {
    read_lef $lef
  }
  if {[llength $env(VIEWS_CORNERS)] > 1} {
    define_corners {*}$env(VIEWS_CORNERS)
  }
  read_libraries
  foreach netlist $env(VIEWS_NETLIST) {
    read_verilog $netlist
  }
  link_design $env(VIEWS_TOP)
  if {$env(VIEWS_SDC) ne ""} {
    # The hand-off SDC names its units in its first set_units line. OpenSTA only compares
    # set_units with the libraries, so the same units are set for its commands.
    set channel [open $env(VIEWS_SDC)]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*set_units\s+(.*)$} $line -> units]} {
        set_cmd_units {*}$units
        break
      }
    }
    close $channel
    read_sdc $env(VIEWS_SDC)
    set_cmd_units -time ps -capacitance fF
    foreach clock [all_clocks] {
      puts "views_clock [get_full_name $clock] [get_property $clock period]"
    }
  }

  # Every instance needs a Liberty cell and an abstract
  set count 0
  foreach instance [get_cells *] {
    set reference [get_property $instance ref_name]
    incr count
    if {[sta::find_liberty_cell $reference] eq "NULL"} {
      puts "views_no_liberty [get_full_name $instance] $reference"
    }
    if {[info commands ord::get_db] ne "" && [[ord::get_db] findMaster $reference] eq "NULL"} {
      puts "views_no_lef [get_full_name $instance] $reference"
    }
  }
  puts "views_instances $count"
}

# The top's own netlist and parasitics with the tiles' Liberty views
if {$step eq "reference"} {
  read_libraries
  read_verilog $env(VIEWS_NETLIST)
  link_design forcepipe
  # The SPEF copy has '/' as divider again (see check_views.py)
  read_spef $env(VIEWS_SPEF)
  report_parasitic_annotation -report_unannotated > $env(VIEWS_WORK)/annotation.txt
  # Each listed driver with the count of the loads on its net: extraction writes no net for a
  # driver whose net has no load
  set channel [open $env(VIEWS_WORK)/annotation.txt]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::get_port_pin_error pin $name]
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $pins finish
    puts "views_unannotated $name $loads"
  }
  close $channel
  port_constraints
  report_ports
}

# The top's Liberty view in a wrapper of the same ports
if {$step eq "model"} {
  read_libraries
  read_verilog $env(VIEWS_NETLIST)
  link_design forcepipe_harness
  port_constraints
  report_ports
}

puts "views_end"

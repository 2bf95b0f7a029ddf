# Hand-off view check, one session a step (run by check_views.py)

set step $env(VIEWS_STEP)

# The kit's Liberty has timing groups on output ports, which the timer ignores
suppress_msg 1212

# Plain libraries of each corner, then a level's late and early views as its -max and -min ones
proc read_libraries {} {
  set corners $::env(VIEWS_CORNERS)
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach library $::env(VIEWS_LIBERTY_$corner) {
      read_liberty {*}$scope $library
    }
    foreach {side flag} {MAX -max MIN -min} {
      if {[info exists ::env(VIEWS_LIBERTY_${side}_$corner)]} {
        foreach library $::env(VIEWS_LIBERTY_${side}_$corner) {
          read_liberty {*}$scope $flag $library
        }
      }
    }
  }
}

# Flattened names hold slashes, so each SPEF is read with its own divider
proc read_parasitics {spef args} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Setup and hold of each input, latest and earliest arrival of each output, rise and fall apart.
# The port environment (clocks, case analysis, driving cell, load and zero port delays) comes from
# the constraints file that check_views.py writes for the level, the same on both sides. Every path
# through a port starts or ends there, so the port's own slack is that of its worst path; one
# search serves every port, where a search a port took over 15 minutes a corner on the flat top.
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

proc report_ports {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  dict for {name period} $::port_periods {
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    set pin [sta::get_port_pin_error pin $name]
    foreach side {max min} {
      foreach edge {rise fall} {
        # An input without loads has a zero slack that times nothing
        if {$input} {
          set found [load_count $pin]
        } else {
          set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
          set found [$paths has_next]
          $paths finish
        }
        set slack [get_property $pin slack_${side}_$edge]
        if {!$found || $slack eq "" || abs($slack) > 1e9} {
          puts "views_port $name $side $edge none"
          continue
        }
        # Inputs: the setup or hold requirement at the port. Outputs: the arrival at the port.
        if {$input} {
          set value [expr {$side eq "max" ? $period - $slack : -$slack}]
        } else {
          set value [expr {$side eq "max" ? $period - $slack : $slack}]
        }
        puts [format "views_port %s %s %s %.3f" $name $side $edge $value]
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

# The level's own netlist and parasitics; the top's with every tile copy's netlist and parasitics
if {$step eq "reference"} {
  read_libraries
  foreach netlist $env(VIEWS_NETLIST) {
    read_verilog $netlist
  }
  link_design $env(VIEWS_TOP)
  read_parasitics $env(VIEWS_SPEF)
  foreach instance $env(VIEWS_INSTANCES) {
    read_parasitics $env(VIEWS_INSTANCE_SPEF) -path $instance
  }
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
    puts "views_unannotated $name [load_count $pin]"
  }
  close $channel
  source $env(VIEWS_PORTS)
  report_ports

  # Port arcs through the SRAMs, whose view is typical only
  set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  puts "views_macro_cells [llength $macros]"
  if {[llength $macros]} {
    set pins [get_pins -of_objects $macros]
    foreach port [all_inputs -no_clocks] {
      if {[llength [find_timing_paths -from $port -to $pins -path_delay min_max]]} {
        puts "views_macro_path [get_full_name $port]"
      }
    }
    foreach port [all_outputs] {
      if {[llength [find_timing_paths -from $pins -to $port -path_delay min_max]]} {
        puts "views_macro_path [get_full_name $port]"
      }
    }
  }
}

# The level's late and early views in a wrapper of the same ports
if {$step eq "model"} {
  read_libraries
  read_verilog $env(VIEWS_NETLIST)
  link_design $env(VIEWS_TOP)
  source $env(VIEWS_PORTS)
  report_ports
}

puts "views_end"

# Hand-off views of the top at one corner: the boundary session

# The late view in a harness of the top's ports, each input driven by BUFx2 into the view's lumped
# pin capacitance, as a chip's timer drives it. Each input's setup arcs come down and its hold
# arcs go up by that delay minus BUFx2's delay into the extracted net (views_model.tcl), in both
# views.
set corner $::env(VIEW_CORNER)
set top $::env(VIEW_TOP)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
set late $::env(VIEW_DIR)/${top}_${corner}_late.lib
set early $::env(VIEW_DIR)/${top}_${corner}_early.lib
read_liberty $late
read_verilog $::env(VIEW_DIR)/${top}_$corner.harness.v
link_design ${top}_harness

create_clock -name clk -period 1250 [get_ports clk]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
source flow/common/timing_views.tcl
sta::worst_slack_cmd max
sta::worst_slack_cmd min

source $::env(VIEW_DIR)/${top}_$corner.drive.tcl
set corrections {}
set largest 0.0
set largest_at none
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      if {![dict exists $::extracted_drive $name $edge $side]} {
        continue
      }
      set lumped [input_load_arrival $port $edge $side]
      if {$lumped eq ""} {
        error "views: no arrival at $name ($edge, $side) in the harness"
      }
      set difference [expr {$lumped - [dict get $::extracted_drive $name $edge $side]}]
      dict set corrections $name [expr {$side eq "max" ? "setup_rising" : "hold_rising"}] $edge $difference
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_at "$name $edge $side"
      }
    }
  }
}

# Constraint tables of the inputs, moved in both views
proc correct_inputs {path corrections} {
  set pin ""
  set type ""
  set table ""
  set moved 0
  set out {}
  foreach line [read_lines $path] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^",]*)"\);\s*$} $line -> indent value]} {
      if {[dict exists $corrections $pin $type $table]} {
        set difference [dict get $corrections $pin $type $table]
        set value [expr {$type eq "setup_rising" ? $value - $difference : $value + $difference}]
        set line [format "%svalues(\"%.5f\");" $indent $value]
        incr moved
      }
      set table ""
    } elseif {$table ne "" && [string match *values* $line]} {
      error "views: a constraint of $pin in $path is not a single value"
    }
    lappend out $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out \n]
  close $channel
  return $moved
}

foreach view [list $late $early] {
  set moved [correct_inputs $view $corrections]
  if {$moved == 0} {
    error "views: no input constraint moved in $view"
  }
}
foreach suffix {spef v slews.tcl drive.tcl harness.v} {
  file delete $::env(VIEW_DIR)/${top}_$corner.$suffix
}
puts [format "Top view %s: %d input constraints a view moved by BUFx2's delay into the lumped pin minus into the extracted net, up to %+.1f ps (%s)" \
  $corner $moved $largest $largest_at]

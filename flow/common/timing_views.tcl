# Early and late timing views from one write_timing_model library (sourced by the views scripts)

# write_timing_model gives each output one clock-to-output table an edge, from the latest path:
# latest clock arrival, largest pin capacitances and slews. The early view moves each table down
# by that pin and edge's latest minus earliest arrival with the port unloaded. Both arrivals pass
# through the same port driver, so the load dependence of the table stays that of the late path.

proc port_arrival {port edge side} {
  set pin [sta::get_port_pin_error pin [get_full_name $port]]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# {port {rise offset fall offset}} of every clocked output. An output with no clocked path on
# either side (a constant or a combinational one) keeps its tables.
proc output_offsets {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set offsets {}
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set late [port_arrival $port $edge max]
      set early [port_arrival $port $edge min]
      if {$late eq "" || $early eq ""} {
        error "views: no clocked path to [get_full_name $port] ($edge)"
      }
      dict set offsets [get_full_name $port] $edge [expr {max(0.0, $late - $early)}]
    }
  }
  return $offsets
}

# Arrival at the loads of an input port, latest or earliest. The timer puts a driving cell's delay
# on the port's wires, not on the port.
proc input_load_arrival {port edge side} {
  set found ""
  set pins [[sta::get_port_pin_error pin [get_full_name $port]] connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_load] || ![$load is_leaf]} {
      continue
    }
    set paths [[lindex [$load vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  $pins finish
  return $found
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# The library's lines with each rising_edge table of the listed outputs moved down
proc shift_outputs {lines offsets path} {
  set pin ""
  set type ""
  set table ""
  set moved 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values]} {
      if {$type eq "rising_edge" && [dict exists $offsets $pin]} {
        set offset [dict get $offsets $pin $table]
        set shifted {}
        foreach value [split $values ,] {
          lappend shifted [format %.5f [expr {[string trim $value] - $offset}]]
        }
        set line "${indent}values(\"[join $shifted {,}]\");"
        incr moved
      }
      set table ""
    } elseif {$table ne "" && [string match *values* $line]} {
      error "views: a table of $pin in $path spans lines"
    }
    lappend out $line
  }
  if {$moved != 2 * [dict size $offsets]} {
    error "views: moved $moved clock-to-output tables in $path for [dict size $offsets] outputs"
  }
  return $out
}

# A library's lines written under another name and comment
proc write_view {lines path library comment} {
  if {![regexp {^library \(\S+\) \{$} [lindex $lines 0]]} {
    error "views: no library line at the head of the model for $path"
  }
  set lines [lreplace $lines 0 0 "library ($library) \{"]
  set index [lsearch -regexp $lines {^\s*comment\s*:\s*"[^"]*";\s*$}]
  if {$index < 0} {
    error "views: no comment attribute in the model for $path"
  }
  set lines [lreplace $lines $index $index "  comment : \"$comment\";"]
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

proc largest_offset {offsets} {
  set largest 0.0
  dict for {port edges} $offsets {
    dict for {edge offset} $edges {
      set largest [expr {max($largest, $offset)}]
    }
  }
  return $largest
}

# Taps, fillers and decaps, which a netlist for timing leaves out
proc physical_masters {} {
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
          [string match DECAP* [$master getName]]} {
        lappend found [$master getName]
      }
    }
  }
  return $found
}

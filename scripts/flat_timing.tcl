# Flat timing of the top and its tile copies in OpenSTA, one mode and corner a session (run by flat_timing.py)

set reports $env(FLAT_REPORTS)
set tiles $env(FLAT_TILES)

# The kit's Liberty has timing groups on output ports, which the timer ignores
suppress_msg 1212

# libraries and netlists
foreach library $env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $env(FLAT_TILE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design $env(FLAT_TOP)

# parasitics
# Flattened names hold slashes, so each SPEF is read with its own divider and the netlist's
# divider is set back afterwards.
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

# A driver without parasitics counts only where its net has a load. The tree's dummy loads and
# unused inputs drive nothing, so extraction writes no net for them.
proc loads {pin} {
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

if {$env(FLAT_TOP_SPEF) ne ""} {
  read_parasitics $env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_parasitics $env(FLAT_TILE_SPEF) -path $tile
  }
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt

  set channel [open $reports/annotation.txt]
  set listing [open $reports/unannotated.txt w]
  array set missing {unannotated 0 partially 0}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
      set section [lindex $kind 0]
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::get_port_pin_error pin $name]
    }
    if {[loads $pin]} {
      puts $listing "$section $name"
      incr missing($section)
    }
  }
  close $channel
  close $listing
  puts "flat_annotation $missing(unannotated) $missing(partially)"
}

# The tile copy that a pin belongs to, or top
proc owner {pin} {
  set name [get_full_name $pin]
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return top
}

# constraints
# The SDC takes its port budgets from the built tree, as it does in sign-off after routing. Its
# budgets count from the register nearest the mean clock arrival of the top's registers; sign-off
# reads the tiles as macros, which are no sinks there. Here the tiles' registers are plain cells,
# so while the SDC is read, the mean leaves them out too. In run rebuild-2 it took a register of
# u_tile_4 instead of sign-off's register in u_result_port, and hold from res_ready read +0.7 ps
# where sign-off found +6.4 ps or more.
namespace eval ::flat {
  variable reading_sdc 0
}
rename source ::flat::plain_source
proc source {args} {
  set result [uplevel 1 [list ::flat::plain_source {*}$args]]
  if {$::flat::reading_sdc && [file tail [lindex $args end]] eq "sdc.tcl"} {
    catch {rename ::clock_arrival::all_latencies_flat ""}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies_flat
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies_flat $skip] {
        dict for {pin corners} $pins {
          if {[::owner $pin] eq "top"} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}
proc ::flat::restore_latencies {} {
  if {[info commands ::clock_arrival::all_latencies_flat] ne ""} {
    rename ::clock_arrival::latencies ""
    rename ::clock_arrival::all_latencies_flat ::clock_arrival::latencies
  }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $env(SIGNOFF_MODE)
set ::SIGNOFF_CORNER $env(FLAT_CORNER)
set ::flat::reading_sdc 1
foreach sdc $env(FLAT_SDC) {
  # each SDC sources the arrival procedures again
  source $sdc
  ::flat::restore_latencies
}
set ::flat::reading_sdc 0
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $reports/effective.sdc

foreach clock [all_clocks] {
  puts "flat_clock [get_full_name $clock] [get_property $clock period]"
}
check_setup -verbose -no_clock -unconstrained_endpoints -loops > $reports/check_setup.txt
puts "flat_registers [llength [all_registers -cells]]"

# worst slack of all paths
foreach {check side} {setup max hold min} {
  puts "flat_worst $check [worst_slack -$side] [total_negative_slack -$side]"
}

# paths by where they start and end
# Tile ports go straight to or from registers, so a path that crosses a tile port is a
# boundary path, and every other path starts and ends on one side of it.
set tile_cells {}
foreach tile $tiles {
  lappend tile_cells {*}[get_cells $tile/*]
}
set top_cells [get_cells -filter "ref_name != $env(FLAT_TILE_MASTER)" *]
set top_starts [concat [all_inputs -no_clocks] $top_cells]
set top_ends [concat [all_outputs] $top_cells]
set tile_ports {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_full_name $pin] ne "$tile/clk"} {
      lappend tile_ports $pin
    }
  }
}


# Paths between two tiles (scan chains through the spine) also cross tile ports, so the tile
# class keeps only paths that stay in one copy.
proc report_class {class check side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 400 -endpoint_path_count 1 {*}$args]
  set kept {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {$class eq "tile" && [owner $start] ne [owner $finish]} {
      continue
    }
    lappend kept [list $start $finish]
    puts "flat_path $check $class [get_property $end slack] [get_full_name $start] [get_full_name $finish]"
    if {[llength $kept] == 10} {
      break
    }
  }
  puts "flat_class $check $class [llength $kept]"
  if {[llength $kept]} {
    lassign [lindex $kept 0] start finish
    report_checks -path_delay $side -from $start -to $finish -format full_clock_expanded \
      -fields {slew cap fanout input_pin} -digits 1 > $::reports/${check}_$class.txt
  }
}

foreach {check side} {setup max hold min} {
  report_class tile $check $side -from $tile_cells -to $tile_cells
  report_class boundary $check $side -through $tile_ports
  report_class top $check $side -from $top_starts -to $top_ends
}

# Tile control inputs
# The tile's constraints give ucode, jword and rst_n a minimum input delay against the tile's mean
# clock arrival. Here we measure what the top gives them: the earliest arrival at the tile's first
# cell against that mean, and the worst hold slack of the paths through the ports.
set latencies [dict get [::clock_arrival::latencies] clk]
proc earliest_arrival {vertex} {
  set earliest ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      set arrival [$path arrival]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    $paths finish
  }
  return $earliest
}

foreach group {ucode jword rst_n} {
  set worst_margin ""
  set worst_slack ""
  foreach tile $tiles {
    set sum 0.0
    set count 0
    dict for {pin corners} $latencies {
      if {[string match $tile/* [get_full_name $pin]]} {
        set sum [expr {$sum + [lindex [dict values $corners] 0]}]
        incr count
      }
    }
    set mean [expr {$sum / $count}]

    set ports [get_pins $tile/$group*]
    foreach port $ports {
      set pins [$port connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_leaf] || ![$other is_load] || ![string match $tile/* [get_full_name $other]]} {
          continue
        }
        set arrival [earliest_arrival [lindex [$other vertices] 0]]
        if {$arrival ne "" && ($worst_margin eq "" || $arrival - $mean < $worst_margin)} {
          set worst_margin [expr {$arrival - $mean}]
          set worst_pin [get_full_name $other]
        }
      }
      $pins finish
    }
    set ends [find_timing_paths -path_delay min -through $ports -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_end [get_full_name [get_property $end endpoint]]
      }
    }
  }
  puts "flat_interface $group [sta::time_sta_ui $worst_margin] $worst_pin $worst_slack $worst_end"
}

puts "flat_end"

# Floorplan arithmetic of the top, taken from the sizes of the tile and the SRAMs in the database

proc plan_down {value grid} {
  expr {int(floor(double($value) / $grid)) * $grid}
}

proc plan_up {value grid} {
  expr {int(ceil(double($value) / $grid)) * $grid}
}

proc plan_lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  expr {$a / $x * $b}
}

proc plan_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "plan: no LEF macro $name"
}

# Sizes and positions in database units, as a dict
proc forcepipe_plan {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set plan [dict create dbu $dbu]

  # placement grid
  set site ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
      if {[$candidate getName] eq $::env(PLACE_SITE)} {
        set site $candidate
      }
    }
  }
  if {$site eq ""} {
    error "plan: no site $::env(PLACE_SITE)"
  }
  set site_w [$site getWidth]
  set row_h [$site getHeight]

  set tile [plan_master $::env(TILE_MASTER)]
  set tile_w [$tile getWidth]
  set tile_h [$tile getHeight]
  set buffer [plan_master fakeram_256x128]
  set buffer_w [$buffer getWidth]
  set buffer_h [$buffer getHeight]
  set ucode [plan_master fakeram_256x64]
  set ucode_w [$ucode getWidth]
  set ucode_h [$ucode getHeight]

  # Limits of the specification's floorplan
  set channel_max [expr {12 * $dbu}]
  set spine_min [expr {93 * $dbu}]
  set halo [expr {2 * $dbu}]

  # Columns are a tile plus a channel wide, rounded down so that the channel stays at most 12 um.
  # Each tile also stands on whole sites and with its M5 pins on the top's M5 tracks, since the
  # router finds no access to an off-track clock pin (DRT-0073). Both grids start at the origin
  # in the tile and in the top, so a tile's x must be a multiple of the sites' 0.054 um and of
  # M5's 0.048 um pitch, 0.432 um. The placed tile of 91.53 x 61.02 um then gives a pitch of
  # 239 * 0.432 = 103.248 (channel 11.718) and columns 3 * 103.248 + 91.53 = 401.274 wide. The
  # placed two-lane tile of 125.982 x 83.97 um gives 319 * 0.432 = 137.808 (channel 11.826) and
  # columns 539.406 wide.
  set track_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
  set tile_grid [plan_lcm $site_w $track_pitch]
  set pitch [plan_down [expr {$tile_w + $channel_max}] $tile_grid]
  set columns_w [expr {3 * $pitch + $tile_w}]

  # Each tile row takes the tile's height in whole rows, and the spine the larger of 93 um and
  # what a 2:1 outline over the columns leaves: tile rows of 226 * 0.27 = 61.02, spine
  # max(93, 401.274 / 2 - 2 * 61.02 = 78.597) = 93, or 345 rows = 93.15. At two lanes the
  # outline sets it: 539.406 / 2 - 2 * 83.97 = 101.763, or 377 rows = 101.79.
  set band [plan_up $tile_h $row_h]
  set spine [plan_up [expr {max($spine_min, $columns_w / 2.0 - 2 * $band)}] $row_h]

  # 2:1 outline: 2 * 61.02 + 93.15 = 215.19 high, 430.38 wide. What the columns leave over,
  # rounded down to the tiles' grid, is the west section, 28.944 of 29.106, so the east tiles
  # stand 0.162 from the east edge. A tile of the planned 112 x 75 um would leave
  # almost none: 2 * (2 * 75.06 + 93.15) - 483.952 = 2.588. At two lanes the columns fill the
  # 539.46 x 269.73 outline but for 0.054, so no west section remains.
  set die_h [expr {2 * $band + $spine}]
  set die_w [expr {2 * $die_h}]
  set west [plan_down [expr {$die_w - $columns_w}] $tile_grid]

  # A west section too narrow for 5 um of rows beside the tiles' halo stays out of the core, so
  # the rows and the spine's grid start at the tiles' west edge.
  set core_x [expr {$west - $halo >= 5 * $dbu ? 0 : $west}]

  dict set plan site_w $site_w
  dict set plan row_h $row_h
  dict set plan halo $halo
  dict set plan tile_w $tile_w
  dict set plan tile_h $tile_h
  dict set plan pitch $pitch
  dict set plan channel [expr {$pitch - $tile_w}]
  dict set plan die_w $die_w
  dict set plan die_h $die_h
  dict set plan west $west
  dict set plan core_x $core_x
  dict set plan spine_lo $band
  dict set plan spine_hi [expr {$band + $spine}]

  # Tile columns: lower row R0 on the south edge, upper row MX on top of the spine
  for {set column 0} {$column < 4} {incr column} {
    dict set plan column_x $column [expr {$west + $column * $pitch}]
  }

  # The two j-buffers of a column stand back to back around its middle, 2 um halo to 2 um halo,
  # the lower tile's in R0 facing west and the upper tile's in MY facing east, and halfway up
  # the spine: (93.15 - 84) / 2 rounds down to 16 rows, 4.32 um below and 4.83 above. Halos
  # must not overlap, because the row cutter then keeps rows inside one of them, so a buffer
  # stands at least two halos from the tiles.
  #
  # The SRAMs' pins are 24 nm squares on M4, 48 nm apart. Off the tracks the router reached
  # four of them only from the M5 track beside the pin and left them open (DRT-0206 in run
  # top-route-1). The buffers therefore drop 12 nm onto the M4 track grid, which puts a track
  # through the centre of every pin, and the R0 ones stand on the tiles' 0.432 um grid, which
  # puts an M5 track through them too. The mirrored ones cannot meet the site grid and the M5
  # tracks at once.
  set buffer_y [expr {$band + [plan_down [expr {($spine - $buffer_h) / 2}] $row_h]}]
  set buffer_y [plan_down $buffer_y $track_pitch]
  if {$buffer_y - $band < 2 * $halo || $band + $spine - $buffer_y - $buffer_h < 2 * $halo} {
    error "plan: a spine of [expr {$spine / double($dbu)}] um leaves no halo around the j-buffers"
  }
  for {set column 0} {$column < 4} {incr column} {
    set middle [expr {[dict get $plan column_x $column] + $tile_w / 2}]
    dict set plan buffer $column [list [plan_down [expr {$middle - $halo - $buffer_w}] $tile_grid] $buffer_y R0]
    dict set plan buffer [expr {$column + 4}] [list [plan_up [expr {$middle + $halo}] $site_w] $buffer_y MY]
  }

  # Microcode SRAM at the west end, in the upper part of the spine two halos below the tiles,
  # and facing east to the sequencer: 154.17 - 4 - 42 rounds down to 108. The west pins stay
  # below it. Like the buffers it drops onto the M4 track grid. On the rows alone it stood at
  # 109.08 um in run rebuild-1, 24 nm off the tracks, and the router left twelve shorts at its
  # pins after 25 iterations. With no west section it stands in column 0's spine, 2.052 um from
  # the west edge and 25.3 um west of that column's j-buffers at two lanes.
  set ucode_x [expr {$core_x + [plan_up $halo $site_w]}]
  set ucode_y [plan_down [expr {$band + $spine - 2 * $halo - $ucode_h}] $row_h]
  set ucode_y [plan_down $ucode_y $track_pitch]
  dict set plan ucode [list $ucode_x $ucode_y MY]
  dict set plan ucode_w $ucode_w
  dict set plan ucode_h $ucode_h
  dict set plan buffer_w $buffer_w
  dict set plan buffer_h $buffer_h

  # Power mesh steps, shared by the grid, the bumps and the M7 reservation. M7 and M9 straps
  # stand every 10 um in pairs (VDD VDD VSS VSS), so that each rail's 40 um bump array lands on
  # its own straps with the other rail's array offset by half a pitch both ways.
  dict set plan mesh_step [expr {10 * $dbu}]
  dict set plan mesh_offset [expr {5 * $dbu}]
  dict set plan bump_pitch [expr {40 * $dbu}]

  return $plan
}

proc plan_um {plan value} {
  expr {$value / double([dict get $plan dbu])}
}

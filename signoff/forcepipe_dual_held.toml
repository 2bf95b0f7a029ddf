# Top of the dual-lane derivative after its functional ECO, which keeps an address phase sampled at
# the first hclk edge after hresetn rises. The limits, modes, SRAMs, port budgets, crossings, tile
# and faults are those of the derivative's implementation; the files, the start and the round's
# goals are its own.
include = ["signoff/forcepipe_dual.limits.toml", "signoff/forcepipe_dual_bumps.toml", "signoff/forcepipe_held_hresetn.toml",
           "signoff/forcepipe_common.toml",
           "signoff/forcepipe_dual_held_frozen.toml"]
design = "build/dual_held/design.json"

# About 345,000 cells flat with the tiles, so every tool gets more time
patience = 8

[files]
synth = "build/forcepipe_dual/results/asap7/forcepipe_dual/held/1_2_yosys.v"
odb = "build/forcepipe_dual/results/asap7/forcepipe_dual/held/6_final.odb"
gds = "build/forcepipe_dual/results/asap7/forcepipe_dual/held/6_final.gds"

# The two-lane tile, from the tile's flow with the master tile_dual
[[macro]]
name = "tile_dual"
lef = "build/forcepipe_dual/tile_views/tile_dual.lef"
gds = "build/tile_dual/results/asap7/tile_dual/base/6_final.gds"
lib = { slow = "build/forcepipe_dual/tile_views/tile_dual_slow.lib", typical = "build/forcepipe_dual/tile_views/tile_dual_typical.lib", fast = "build/forcepipe_dual/tile_views/tile_dual_fast.lib" }

[[rebuilt]]
committed = "signoff/forcepipe_dual_bumps.toml"
built = "build/forcepipe_dual/power_sources.toml"

# The bench must tell the lanes apart
[[fault]]
patch = "tests/faults/dual_swapped_drains_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dual_lane1_ipart_held.patch"
fails = "bench"

# The round starts from the derivative's signed-off routed database, as for the one-lane top
[frozen]
start = "build/forcepipe_dual/results/asap7/forcepipe_dual/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the old cones' gates, which drive nothing after the patch (eco/frozen_except.py)"

[[rebuilt]]
committed = "signoff/forcepipe_dual_held_frozen.toml"
built = "build/forcepipe_dual/held_frozen.toml"

# Goals of the round, from the patch. Sign-off counts logic cells, not fill, in these figures.
# - added: the 158 cells of the cones of the slave's seven state flops and its HREADYOUT register
# - removed: the 33 gates of the old cones, which drive nothing after the patch
# - rerouted: the 250 nets whose pins the round changes, and up to two neighbours of each that the
#   router may move to clear a violation
[[goal]]
figure = "cells_added"
max = 158

[[goal]]
figure = "cells_removed"
max = 33

[[goal]]
figure = "nets_rerouted"
max = 750

# Second bench: rst_n at each clk edge of a running pass, from the edge that takes its first host word
# to eight edges after the one that takes its last result word, each cut followed by STATUS and the
# same pass whole, checked against the model. It counts for coverage and mutants.
[[extra_bench]]
top = "forcepipe_dual_reset_tb"
files = ["tb/forcepipe_dual_reset_tb.sv"]
plusargs = ["+hclk_phase_ps=370"]

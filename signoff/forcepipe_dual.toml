# Top of the dual-lane derivative: sign-off configuration of the implementation
# The modes, SRAMs, port budgets and crossings are the one-lane top's; the sources are the
# derivative's patched copy (make dual-source)
# The bump list is written by the power-grid script from the die size
include = ["signoff/forcepipe_dual.limits.toml", "signoff/forcepipe_dual_bumps.toml", "signoff/forcepipe_common.toml", "signoff/forcepipe_hresetn.toml"]
design = "designs/forcepipe_dual.json"

# About 345,000 cells flat with the tiles, so every tool gets more time
patience = 8

[files]
synth = "build/forcepipe_dual/results/asap7/forcepipe_dual/base/1_2_yosys.v"
odb = "build/forcepipe_dual/results/asap7/forcepipe_dual/base/6_final.odb"
gds = "build/forcepipe_dual/results/asap7/forcepipe_dual/base/6_final.gds"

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
patch = "tests/faults/dual_swapped_drains.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dual_lane1_ipart.patch"
fails = "bench"

# Top of the force pipeline: sign-off configuration of the implementation
# The bump list is written by the power-grid script from the die size
include = ["signoff/forcepipe.limits.toml", "signoff/forcepipe_bumps.toml"]
design = "design.json"

# About 160,000 cells flat with the tiles, so every tool gets more time
patience = 4

[files]
synth = "build/forcepipe/results/asap7/forcepipe/base/1_2_yosys.v"
odb = "build/forcepipe/results/asap7/forcepipe/base/6_final.odb"
gds = "build/forcepipe/results/asap7/forcepipe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/forcepipe.sdc", "flow/constraints/forcepipe_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/forcepipe.sdc", "flow/constraints/forcepipe_scan.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened tile, from its own flow; its views are written one corner to a session
[[macro]]
name = "tile"
lef = "build/forcepipe/tile_views/tile.lef"
gds = "build/tile/results/asap7/tile/base/6_final.gds"
lib = { slow = "build/forcepipe/tile_views/tile_slow.lib", typical = "build/forcepipe/tile_views/tile_typical.lib", fast = "build/forcepipe/tile_views/tile_fast.lib" }

# Scan ports in func are held by case analysis; the tester's side takes 40% of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift every port keeps at least the functional budgets of the host stream and results
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]

[[rebuilt]]
committed = "signoff/forcepipe_bumps.toml"
built = "build/forcepipe/power_sources.toml"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and its chains are stitched after global placement"

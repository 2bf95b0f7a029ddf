# Tile of the force pipeline: sign-off configuration of the implementation
include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
design = "designs/tile.json"

[files]
synth = "build/tile/results/asap7/tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/tile/base/6_final.odb"
gds = "build/tile/results/asap7/tile/base/6_final.gds"

# Yosys keeps the accumulator bank's two-stage select pipe as one six-bit register named after its
# first stage, so the RTL's second stage has no partner by name
[[retimed]]
registers = ["g_lane[0].g_present.u_lane.u_accumulators.select_pipe*"]
reason = "synthesis keeps the two-stage select pipe as one six-bit register named after its first stage"

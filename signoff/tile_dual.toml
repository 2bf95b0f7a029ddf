# Two-lane tile of the dual-lane derivative: sign-off configuration of the implementation
# Its sources are the derivative's patched copy (make dual-source)
include = ["signoff/tile_dual.limits.toml", "signoff/tile_common.toml"]
design = "designs/tile_dual.json"

[files]
synth = "build/tile_dual/results/asap7/tile_dual/base/1_2_yosys.v"
odb = "build/tile_dual/results/asap7/tile_dual/base/6_final.odb"
gds = "build/tile_dual/results/asap7/tile_dual/base/6_final.gds"

# Yosys keeps each lane's two-stage select pipe in the accumulator bank as one six-bit register
# named after its first stage, so the RTL's second stage has no partner by name
[[retimed]]
registers = ["u_tile.g_lane[0].g_present.u_lane.u_accumulators.select_pipe*",
             "u_tile.g_lane[1].g_present.u_lane.u_accumulators.select_pipe*"]
reason = "synthesis keeps the two-stage select pipe as one six-bit register named after its first stage"

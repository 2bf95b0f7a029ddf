# Top of the force pipeline: sign-off configuration of the implementation
# The bump list is written by the power-grid script from the die size
include = ["signoff/forcepipe.limits.toml", "signoff/forcepipe_bumps.toml", "signoff/forcepipe_common.toml", "signoff/forcepipe_hresetn.toml",
           "signoff/forcepipe_one_lane.toml"]
design = "design.json"

# About 160,000 cells flat with the tiles, so every tool gets more time
patience = 4

[files]
synth = "build/forcepipe/results/asap7/forcepipe/base/1_2_yosys.v"
odb = "build/forcepipe/results/asap7/forcepipe/base/6_final.odb"
gds = "build/forcepipe/results/asap7/forcepipe/base/6_final.gds"

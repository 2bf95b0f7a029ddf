# Top of the force pipeline after the functional ECO of release 1.2: sign-off configuration
# The limits, modes, crossings and macros are the released top's; the files, the start and the
# ECO's goals are its own
include = ["signoff/forcepipe.limits.toml", "signoff/forcepipe_bumps.toml", "signoff/forcepipe_common.toml",
           "signoff/forcepipe_eco_frozen.toml"]
design = "build/eco/design.json"

# About 160,000 cells flat with the tiles, so every tool gets more time
patience = 4

[files]
synth = "build/forcepipe/results/asap7/forcepipe/eco/1_2_yosys.v"
odb = "build/forcepipe/results/asap7/forcepipe/eco/6_final.odb"
gds = "build/forcepipe/results/asap7/forcepipe/eco/6_final.gds"

# The round starts from the released routed database. Its except list, of every cell that the
# round adds, removes or moves, is written by eco/frozen_except.py and checked by [[rebuilt]].
# Left out of keep: netlist and logic, which the patch changes; base_layers, because the changed
# nets are routed again and the router moves some neighbours to clear its own violations.
[frozen]
start = "build/forcepipe/results/asap7/forcepipe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch's cells, the pin buffers and the fill around them (eco/frozen_except.py)"

[[rebuilt]]
committed = "signoff/forcepipe_eco_frozen.toml"
built = "build/forcepipe/eco_frozen.toml"

# Goals of the round, from the patch and the ECO's placement rule, set before the round:
# - added: the one inverter that the patched synthesis puts between the register and the port, four
#   pin buffers, and fill again in the windows that were cleared for them. The released database
#   has 184 fill cells in those windows (a run of the ECO's placement step alone), and the two
#   freed gate sites of the old cone may take up to two fill cells each: 5 + 184 + 4.
# - removed: the old cone's AOI21 and AND2, which drive nothing after the patch, and the 184 fill
#   cells.
# - rerouted: the 13 nets whose pins the round changes (the endpoint's net, the register's output,
#   the three nets that lose a pin of the old cone, the four scan inputs and their four buffered
#   nets), and up to two neighbours of each that the router may move to clear a violation.
[[goal]]
figure = "cells_added"
max = 193

[[goal]]
figure = "cells_removed"
max = 186

[[goal]]
figure = "nets_rerouted"
max = 39

# Top of the force pipeline after the functional ECO of release 1.2: sign-off configuration
# The limits, modes, crossings and macros are the released top's; the files, the start and the
# ECO's goals are its own
include = ["signoff/forcepipe.limits.toml", "signoff/forcepipe_bumps.toml", "signoff/forcepipe_common.toml", "signoff/forcepipe_hresetn.toml",
           "signoff/forcepipe_one_lane.toml",
           "signoff/forcepipe_eco_frozen.toml"]
design = "build/eco/design.json"

# About 160,000 cells flat with the tiles, so every tool gets more time
patience = 4

[files]
synth = "build/forcepipe/results/asap7/forcepipe/eco/1_2_yosys.v"
odb = "build/forcepipe/results/asap7/forcepipe/eco/6_final.odb"
gds = "build/forcepipe/results/asap7/forcepipe/eco/6_final.gds"

# The round starts from the released routed database. Its except list, of every released cell that
# the round removes or moves, is written by eco/frozen_except.py and checked by [[rebuilt]].
# Left out of keep: netlist and logic, which the patch changes; base_layers, because the changed
# nets are routed again and the router moves some neighbours to clear its own violations.
[frozen]
start = "build/forcepipe/results/asap7/forcepipe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the old cone's gates, which drive nothing after the patch (eco/frozen_except.py)"

[[rebuilt]]
committed = "signoff/forcepipe_eco_frozen.toml"
built = "build/forcepipe/eco_frozen.toml"

# Goals of the round, from the patch. Sign-off counts logic cells, not fill, in these figures.
# - added: the one inverter that the patched synthesis puts between the register and the port, and
#   the four pin buffers
# - removed: the old cone's AOI21 and AND2, which drive nothing after the patch
# - rerouted: the 13 nets whose pins the round changes (the endpoint's net, the register's output,
#   the three nets that lose a pin of the old cone, the four scan inputs and their four buffered
#   nets), and up to two neighbours of each that the router may move to clear a violation
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 39

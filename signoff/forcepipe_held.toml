# Top of the force pipeline after its second functional ECO, which keeps an address phase sampled at
# the first hclk edge after hresetn rises. The limits, modes, crossings and macros are the released
# top's; the files, the start and the round's goals are its own.
include = ["signoff/forcepipe.limits.toml", "signoff/forcepipe_bumps.toml", "signoff/forcepipe_held_hresetn.toml",
           "signoff/forcepipe_common.toml",
           "signoff/forcepipe_one_lane.toml",
           "signoff/forcepipe_held_frozen.toml"]
design = "build/held/design.json"

# About 160,000 cells flat with the tiles, so every tool gets more time
patience = 4

[files]
synth = "build/forcepipe/results/asap7/forcepipe/held/1_2_yosys.v"
odb = "build/forcepipe/results/asap7/forcepipe/held/6_final.odb"
gds = "build/forcepipe/results/asap7/forcepipe/held/6_final.gds"

# The round starts from release 1.2's routed database. Its except list, of every cell of that
# database that the round removes or moves, is written by eco/frozen_except.py and checked by
# [[rebuilt]]. Left out of keep: netlist and logic, which the patch changes; base_layers, because the
# changed nets are routed again and the router moves some neighbours to clear its own violations.
[frozen]
start = "build/forcepipe/results/asap7/forcepipe/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the old cones' gates, which drive nothing after the patch (eco/frozen_except.py)"

[[rebuilt]]
committed = "signoff/forcepipe_held_frozen.toml"
built = "build/forcepipe/held_frozen.toml"

# Goals of the round, from the patch. Sign-off counts logic cells, not fill, in these figures.
# - added: the 154 cells of the cones of the slave's seven state flops and its HREADYOUT register
# - removed: the 36 gates of the old cones, which drive nothing after the patch
# - rerouted: the 245 nets whose pins the round changes, and up to two neighbours of each that the
#   router may move to clear a violation
[[goal]]
figure = "cells_added"
max = 154

[[goal]]
figure = "cells_removed"
max = 36

[[goal]]
figure = "nets_rerouted"
max = 735

# Second bench: rst_n at each clk edge of a running pass, from the edge that takes its first host word
# to eight edges after the one that takes its last result word, each cut followed by STATUS and the
# same pass whole, checked against the model. It counts for coverage and mutants.
[[extra_bench]]
top = "forcepipe_reset_tb"
files = ["tb/forcepipe_reset_tb.sv"]
plusargs = ["+hclk_phase_ps=370"]

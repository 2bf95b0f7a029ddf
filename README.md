# nembus-forcepipe

The Hermite gravity pipeline block of an N-body accelerator, hardened in ASAP7 at 800 MHz. It
computes the softened acceleration, jerk, potential and nearest neighbour of i-particles against a
stream of j-particles. Eight one-lane FP32 tiles (module `tile`, hardened once and placed eight
times) run one statically scheduled kernel that a sequencer broadcasts from a microcode SRAM, and
the top (module `forcepipe`) feeds them from eight j-buffers, sums their partial results exactly in
fixed point and sends the results out on a 64-bit stream. Configuration, the i-particle and the
microcode arrive over a 32-bit AHB-Lite port on its own clock.

![The routed top, M4 to M7: tiles in two rows, the spine with the j-buffers between them](runs/forcepipe-final.png)

The block is **not signed off**. The tile passes its whole sign-off run on its final routed
database (SIGNOFF PASS, run `tile-final-1`). The top is routed to GDS and has had two whole
sign-off runs. After the timing ECO (run `top-eco-1`) setup and hold pass in both modes at every
corner, and DRC, LVS, equivalence and gate-level simulation pass. Two items fail on the design:
8 pins over their slew limit and the VSS drop at the microcode SRAM (2.47% against the top's
2.25% share). That run's verdict was SIGNOFF FAIL, also because the pending rows of the unrouted
top, with nothing left under them, were still listed; they are removed now, and the run has not
been repeated with the new list. Every open item stands in `signoff/pending` with its
figure. The RTL is frozen at commit b018a4b: a later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Each row names the run that made its figure, and `runs/` describes the runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock `clk` | 800 MHz (1.25 ns) | tile: +15.7 ps setup at SS, +10.4 ps hold at FF, both modes, extracted parasitics | tile-final-1 |
| | | top: +23.8 ps setup at SS, +2.5 ps hold at FF (shift; +9.0 ps in func), both modes, extracted parasitics, tiles by their views | top-eco-1 |
| | | flat, both netlists and every tile copy's parasitics: +15.7 ps setup at SS, +2.5 ps hold at FF (shift; +9.0 ps in func), both modes | top-eco-1 |
| Kernel rate | at most 48 cycles per interaction per lane | 48.000 | bench workload run |
| Sustained rate over 336-record passes | (reported) | 125.2 million interactions per second, 131.3 cycles of overhead per pass | bench workload run |
| Bench on RTL | every run passes; coverage 90% | 12 of 12 runs; 98.92% of lines, 97.78% of branches | sign-off `--only lock,design,bench,coverage,mutants` at commit f26a945 |
| Mutants | 85% and 70% | top: 30 of 30 and 19 of 20 caught; tile: 26 of 30 and 16 of 20 in its whole run, 30 of 30 and 15 of 20 with the custom-kernel scenario | same, tile-final-1 and `--only mutants` on the tile |
| Tile size | 28,000 cells planned, 1 or 2 lanes | 20,514 cells at one lane after synthesis (38,649 at two), 21,273 in the final database | tile-synth-lanes, tile-final-1 |
| Top size | 16,000 cells planned | 32,839 cells after synthesis, 32,665 after placement, 41,692 in the final database | top-route-2, top-eco-1 |
| Tile utilization | 58% | 58.68% after placement, 61.6% in the final database (repair and 1,083 hold buffers) | tile-place-1, tile-final-1 |
| Tile outline | 1.5 : 1, pins on one long edge | 91.53 x 61.02 um, all 268 pins on the north edge | tile-place-1 |
| Top outline and channels | 2 : 1, channels at most 12 um | 430.38 x 215.19 um, channels 11.718 um, spine 93.15 um | top-cts-1 |
| Vt mix, each level | SLVT at most 35%, RVT at least 30% | tile 1.48% SLVT, 98.28% RVT; top 20.66% SLVT, 67.79% RVT (final databases) | tile-final-1, top-eco-1 |
| Tile clock tree | latency and skew as low as the kit allows | view insertion delay 201.5 ps at SS, 149.3 at TT, 119.1 at FF; port-register skew 13.6 ps at SS, 9.1 ps at FF; clock slew 48.5 ps at TT | tile-final-1 |
| Top clock tree | balanced to the tiles (R12), SRAM hold (R13) | mean arrival 657.9 ps at SS; registers 581 to 707 ps at SS and 360 to 456 ps at FF after the tree; every tile within 20 ps of its goal; SRAM inputs +42.8 ps hold; port-register skew 86.9 ps; clock slew 59.4 ps at TT (limit 60) | top-route-2, top-eco-1 |
| Static IR drop | 3% per rail (0.75% tile, 2.25% top) | tile 0.11% on VDD and 0.13% on VSS; top 1.43% on VDD and 2.47% on VSS (over its share, at the microcode SRAM); sum 1.54% on VDD and 2.60% on VSS | tile-final-1, top-eco-1 |
| DRC, LVS, antennas | clean | both levels: DRC and LVS pass in sign-off (the top's DRC on 194 of 968 windows), no antenna rules in the kit | tile-final-1, top-eco-1 |
| Power | (reported) | tile 3.78 mW at SS on the workload; top 100.1 mW, of which 93.8 mW in the macros (each tile at its own 3.78 mW, the SRAMs as their views and budgets state) | tile-final-1, top-eco-1 |

## Verification

- `make ci` is the test command: model, assembler and kernel tests, the bit-exact unit benches of the
  arithmetic and of the tile, `signoff run` on the sources and bench with coverage and mutants, the tile flow
  through global placement, `signoff run --early` on both levels and the floorplan check.
- The top-level bench (`tb/forcepipe_tb.sv`) is written from the specification and checks every
  result word bit for bit against the model (`model/forcepipe_model.py`). Its twelve runs hold
  eighteen scenarios, each from a full reset of both domains, among them the reset, first-cycle
  and queue cases of the design review (R17, R20 to R24) and a custom kernel that reaches operand
  sources and register-file rows the shipped kernel leaves unused.
- Own checks beside the sign-off command: `tests/xcheck` (four-state Icarus run with the R11 capture
  cycle, 6 of 6 pass), `tests/scan` (scan shift through every chain), `scripts/vt_share.py`,
  `scripts/layout_figures.py`, `scripts/flat_timing.py`, `scripts/ir_budget.py` and
  `scripts/check_floorplan.py`. On the final databases the scan shift passes on the tile's four
  chains and the top's twelve: the top's own four are simulated flop by flop, and the eight that
  run through the tiles are checked by connectivity from port to port, each tile's part being the
  tile's simulated chains.
- `make signoff` rebuilds both levels to GDS, runs `signoff run` on each and then the own checks;
  `make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC. `make signoff` has not been
  run from a clean checkout; its stages were run one by one (runs `tile-final-1`, `top-route-2`,
  `top-eco-1`).
  `make handoff` collected its 25 files from the final databases and the runs `tile-final-1`
  and `top-eco-1`.

## Known weaknesses

- One lane per tile: the first synthesis put the two-lane tile at 38,649 cells, so the block runs
  8 interactions per 48 cycles, half the plan's rate (design review R19).
- The top's own logic is 32,665 cells after placement against the estimate of 16,000; the
  reduction, the result FIFO and the descriptor registers are the largest parts.
- The top's timing ECO runs `repair_design` without wire estimates on the nets that it changes
  (EST-0027), so two of its own buffers and the clock-gate enables of `g_entry[25]` in the result
  port stay over the 320 ps slew limit (8 pins, run `top-eco-1`).
- The top's VSS drop at the microcode SRAM on the west edge is 2.47%, over the top's 2.25% share;
  tile and top together stay within 3% (run `top-eco-1`).
- The top's placement stage last ran with an intermediate SDC that left `test_mode` untimed
  instead of held at 0; the tree stage and all after it read the committed SDC (run
  `top-route-2`). A rebuild from the committed files has not been run.
- Sign-off's DRC runs on a sample of the top's windows (194 of 968); the others have not been
  checked.
- The tile's final utilization is 61.6%, over the 58% target, from repair and hold buffers.
- Mutant 92 of the top survives (shown equivalent by a scratch proof), and tile mutants 90, 94, 95,
  105 and 107 survive: each only changes state that the interface leaves unspecified after `rst_n`.
- `ahb_hreadyout` is combinational from the `hresetn` pin during the reset (R18).
- Some bench reset pulses are shorter than the specified minimum of four hclk cycles, which tests
  the design beyond its specification but not at it.
- 702 of the tile's hold buffers sit on its `ucode` and `jword` inputs, because their minimum
  input delay is 0 ps from the mean clock arrival.

## Tools

The project needs the machine's `signoff` command (the sign-off of every level: only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy and pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `microcode/` | reference model, kernel scheduler and assembler, kernel image |
| `tb/`, `tests/` | top-level bench, vectors and generators, unit benches, own checks |
| `flow/` | constraints and flow scripts of both levels |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records, layout pictures |

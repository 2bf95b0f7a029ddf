# nembus-forcepipe

The Hermite gravity pipeline block of an N-body accelerator, hardened in ASAP7 at 800 MHz. It
computes the softened acceleration, jerk, potential and nearest neighbour of i-particles against a
stream of j-particles. Eight one-lane FP32 tiles (module `tile`, hardened once and placed eight
times) run one statically scheduled kernel that a sequencer broadcasts from a microcode SRAM, and
the top (module `forcepipe`) feeds them from eight j-buffers, sums their partial results exactly in
fixed point and sends the results out on a 64-bit stream. Configuration, the i-particle and the
microcode arrive over a 32-bit AHB-Lite port on its own clock.

![The routed top, M4 to M7: tiles in two rows, the spine with the j-buffers between them](runs/forcepipe-final.png)

The block is **not signed off**. The last rebuild from a clean checkout (run `rebuild-1`, commit
f3351d1) built the tile to GDS at 58.5% utilization, and the tile passed its whole sign-off run
(SIGNOFF PASS). The top's detailed route of that run left 12 shorts at the pins of the microcode
SRAM, which the new outline had put 24 nm off the M4 track grid; the route was stopped, run again
from the same global route with the flow's later fixes and taken on through the timing ECO, GDS
and a whole sign-off run (run `top-final-1`, commit d39ca96), which shows what the fixes of the
top's VSS drop, slew and clock tree achieve. The floorplan now puts the SRAM on the track grid,
and the next clean rebuild is the one that can sign the block off. Every open item stands in
`signoff/pending` with its figure. The RTL is frozen at commit b018a4b: a later RTL change needs
a reason from a report, a review or a failing test.

## Targets and results

Each row names the run that made its figure and the commit that the run was built from, and
`runs/` describes the runs. Run `rebuild-1` is `make signoff` from a clean checkout; run
`top-final-1` takes the top of that rebuild on from its global route (record `rebuild-1`).

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Clock `clk` | 800 MHz (1.25 ns) | tile: +17.2 ps setup at SS, +15.2 ps hold at FF, both modes, extracted parasitics | rebuild-1 | f3351d1 |
| | | top: +54.8 ps setup at SS, +5.7 ps hold at FF (worst at `res_data[61]`), both modes, extracted parasitics, tiles by their views | top-final-1 | d39ca96 |
| | | flat, both netlists and every tile copy's parasitics: +17.3 ps setup at SS, +5.7 ps hold at FF | top-final-1 | d39ca96 |
| Tile control inputs | at least 25 ps after the tile's mean clock arrival at FF (tile SDC) | **missed** at FF: the earliest `jword` bit of `u_tile_6` comes 3.2 ps after its mean arrival, `ucode` 7.9 ps, `rst_n` of `u_tile_5` 17.5 ps; hold there is +40.4 ps and more. `u_tile_6`'s clock pin hangs 36.8 ps after its goal | top-final-1 | d39ca96 |
| Kernel rate | at most 48 cycles per interaction per lane | 48.000 | bench workload run in sign-off | f3351d1 |
| Sustained rate over 336-record passes | (reported) | 125.2 million interactions per second, 131.3 cycles of overhead per pass | bench workload run in sign-off | f3351d1 |
| Bench on RTL | every run passes; coverage 90% | 12 of 12 runs; coverage passes (98.92% of lines, 97.78% of branches at commit f26a945) | rebuild-1, top-final-1 | f3351d1, d39ca96 |
| Mutants | 85% and 70% | top: 30 of 30 and 19 of 20 caught; tile: 30 of 30 and 15 of 20; the six survivors proved equivalent under the interface (`make equivalence`) | rebuild-1, equivalence-1 | f3351d1, 82f7f19 |
| Tile size | 28,000 cells planned, 1 or 2 lanes | 20,514 cells at one lane after synthesis (38,649 at two), 20,856 in the final database (taps and fill left out) | tile-synth-lanes, rebuild-1 | f3351d1 |
| Top size | 16,000 cells planned | 32,923 cells after placement (taps left out) | rebuild-1 | f3351d1 |
| Tile utilization | 58% | 56.63% after placement, 58.5% of the core in the final database (3,189 um2 of cells, sign-off), 58.9% with taps (own check, within 1 point) | rebuild-1 | f3351d1 |
| Tile outline | 1.5 : 1, pins on one long edge; goal at most 5,900 um2 | 93.15 x 62.10 um (5,785 um2), all 268 pins on the north edge | rebuild-1 | f3351d1 |
| Top outline and channels | 2 : 1, channels at most 12 um; goal at most 97,000 um2 | 434.70 x 217.35 um (94,482 um2), channels 11.826 um, spine 93.15 um | rebuild-1 | f3351d1 |
| Vt mix, each level | SLVT at most 35%, RVT at least 30% | tile 1.49% SLVT, 98.25% RVT; top 20.53% SLVT, 67.64% RVT | rebuild-1, top-final-1 | f3351d1, d39ca96 |
| Tile clock tree | latency and skew as low as the kit allows | view insertion delay 197.5 ps at SS, 145.4 at TT, 115.7 at FF; port-register skew 9.5 ps at SS, 6.5 ps at FF; clock slew 48.0 ps at TT | rebuild-1 | f3351d1 |
| Top clock tree | balanced to the tiles (R12), SRAM hold (R13) | registers 621 to 710 ps at SS and 379 to 452 ps at FF after the tree (581 to 707 and 350 to 456 before the delay stages); every tile pin within 37 ps of its goal; port-register skew 61.9 ps at SS at `res_data[61]` (limit 62.5); clock slew 38.6 ps at TT | rebuild-1, top-final-1 | f3351d1, d39ca96 |
| Static IR drop | 3% per rail (0.75% tile, 2.25% top) | tile 0.11% on VDD and 0.09% on VSS; top 0.90% on VDD and 1.37% on VSS; sum 1.01% on VDD and 1.46% on VSS | rebuild-1, top-final-1 | f3351d1, d39ca96 |
| Slew, load, fanout | the kit's limits | tile and top pass (top: 8 pins over 320 ps in run top-eco-1) | rebuild-1, top-final-1 | f3351d1, d39ca96 |
| DRC, LVS, antennas | clean | tile: DRC (36 of 70 windows) and LVS pass; top: DRC passes in the sampled windows; routing and LVS **fail** on 12 violations at the microcode SRAM's pins, one a short between `ucode_wd[6]` and `ucode_wd[7]` (the SRAM stood 24 nm off the M4 tracks; the floorplan is fixed, not yet rebuilt); no antenna rules in the kit | rebuild-1, top-final-1 | f3351d1, d39ca96 |
| Power | (reported) | tile 3.77 mW at SS on the workload; top 100.5 mW at SS on the workload | rebuild-1, top-final-1 | f3351d1, d39ca96 |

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
- `make signoff` rebuilds both levels to GDS, runs `signoff run --record` on each (the tile's
  beside the top's build) and then the own checks, and logs its wall time and thread counts. From a
  clean checkout (run `rebuild-1`) it built and signed off the tile in 1 h 28 min and stopped in
  the top's detailed route; it has not yet run to its end. `make equivalence` runs the mutant
  proofs (20 minutes), outside CI.
- `make handoff` collects GDS, LEF, Liberty at SS, TT and FF, the routed netlist and the one for
  simulation, SPEF and SDC of both levels, the Vt and IR reports and a generated manifest, and
  `make check-views` reads every view with the kit's libraries alone and times the top's Liberty
  view against its netlist and SPEF (9 checks passed on the views of run `top-eco-1`).
- Own checks on the databases of runs `rebuild-1` and `top-final-1`: xcheck 6 of 6, scan shift 18
  of 18 chains (the top's eight through the tiles by connectivity), Vt shares, layout figures 13
  of 13, IR per level and summed 6 of 6; flat timing passes setup and hold in both modes at SS and
  FF, and fails its check of the tile's control inputs at FF (table above).

## Known weaknesses

- One lane per tile: the first synthesis put the two-lane tile at 38,649 cells, so the block runs
  8 interactions per 48 cycles, half the plan's rate (design review R19).
- The top's own logic is 32,923 cells after placement against the estimate of 16,000; the
  reduction, the result FIFO and the descriptor registers are the largest parts.
- The top's last layout (run `top-final-1`) has 12 routing violations at the microcode SRAM's
  pins, among them one short; the fix (the SRAM on the M4 track grid) is committed but not built.
- The tile's control inputs are budgeted 25 ps after its mean clock arrival at FF, but the top's
  tree puts a tile's clock pin up to 37 ps after its goal, because a tile hangs on the nearest
  trunk net within 120 um; flat timing reads 3.2 ps at `u_tile_6`. Hold still holds there with
  +40 ps, since the tile keeps hold buffers on most of those inputs.
- The port-register skew of `clk` is 61.9 ps against 62.5 at `res_data[61]`, and the worst hold
  of the top (+5.7 ps at FF) is on the same register (run `top-final-1`).
- The top's clock tree still spreads its registers over 73 to 88 ps at SS: about a tenth of the
  gates and branch buffers stay late at their largest size.
- `runs/signoff.csv` holds the top's figures of run `top-eco-1`; run `top-final-1` was not
  recorded, because its layout is not clean.
- Sign-off's DRC runs on a sample of the top's windows; the others have not been checked.
- The mutant proofs share the register-file and nearest-neighbour content between both copies and
  assume eight quiet cycles after `rst_n` from the top's interface (record `equivalence-1`).
- `ahb_hreadyout` is combinational from the `hresetn` pin during the reset (R18).
- The hand-off views leave out on-chip variation, give each output one clock-to-output table
  from its latest path, list VDD and VSS as plain pins, and come from an extraction without via
  resistance (mean `clk` arrival 643.0 ps at SS against sign-off's 657.9 ps in run `top-eco-1`).

## Tools

The project needs the machine's `signoff` command (the sign-off of every level: only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy and pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `microcode/` | reference model, kernel scheduler and assembler, kernel image |
| `tb/`, `tests/` | top-level bench, vectors and generators, unit benches, own checks |
| `flow/` | constraints and flow scripts of both levels |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records, layout pictures |

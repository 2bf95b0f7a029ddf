# nembus-forcepipe

The Hermite gravity pipeline block of an N-body accelerator, hardened in ASAP7 at 800 MHz. It
computes the softened acceleration, jerk, potential and nearest neighbour of i-particles against a
stream of j-particles. Eight one-lane FP32 tiles (module `tile`, hardened once and placed eight
times) run one statically scheduled kernel that a sequencer broadcasts from a microcode SRAM, and
the top (module `forcepipe`) feeds them from eight j-buffers, sums their partial results exactly in
fixed point and sends the results out on a 64-bit stream. Configuration, the i-particle and the
microcode arrive over a 32-bit AHB-Lite port on its own clock.

![The routed top, M4 to M7: tiles in two rows, the spine with the j-buffers between them](runs/forcepipe-final.png)

Both levels pass sign-off (SIGNOFF PASS) on the databases that `make signoff` rebuilt from a clean
checkout of commit 0e3ab6d (run `rebuild-2`), with the Vt mix met, the tile at 58.5% utilization and
both area goals met. The block is not yet released: one own check, flat timing, fails at FF, with
-1.0 ps of hold from `u_tile_6`'s `psum[33]` into the reduction and the tile's `ucode` inputs 18.3
ps after its clock against the 25 ps its constraints assume. Every open item stands in
`signoff/pending` with its figure. The RTL is frozen at commit b018a4b: a later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Each row names the run that made its figure and the commit that the run was built from, and
`runs/` describes the runs. Run `rebuild-2` is `make signoff` from a clean checkout: both levels
built to GDS, signed off with `--record` and checked by the project's own scripts, in one command
(record `rebuild-2`).

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Clock `clk` | 800 MHz (1.25 ns) | tile: +17.2 ps setup at SS, +15.2 ps hold at FF, both modes, extracted parasitics | rebuild-2 | 0e3ab6d |
| | | top: +40.6 ps setup at SS, +6.4 ps hold at FF, both modes, extracted parasitics, tiles by their views | rebuild-2 | 0e3ab6d |
| | | flat, both netlists and every tile copy's parasitics: +17.2 ps setup at SS; hold at FF **-1.0 ps** from `u_tile_6/psum[33]` into `u_reduction_2` (the top's sign-off, on the tile's view, reads +6.4 ps), in both modes | rebuild-2 | 0e3ab6d |
| Tile control inputs | at least 25 ps after the tile's mean clock arrival at FF (tile SDC) | **missed** at FF: `ucode` of `u_tile_4` comes 18.3 ps after its mean arrival (`jword` 40.6 ps, `rst_n` 71.5 ps); hold there is +46.0 ps. `u_tile_4`'s clock pin lands 12.7 ps after its goal | rebuild-2 | 0e3ab6d |
| Kernel rate | at most 48 cycles per interaction per lane | 48.000 | bench workload run in sign-off | 0e3ab6d |
| Sustained rate over 336-record passes | (reported) | 125.2 million interactions per second, 131.3 cycles of overhead per pass | bench workload run in sign-off | 0e3ab6d |
| Bench on RTL | every run passes; coverage 90% | 12 of 12 runs; coverage passes (top 98.91% of lines, 97.78% of branches; tile 99.65% and 99.18%) | rebuild-2 | 0e3ab6d |
| Mutants | 85% and 70% | top: 30 of 30 and 19 of 20 caught; tile: 30 of 30 and 15 of 20; the six survivors proved equivalent under the interface (`make equivalence`) | rebuild-2, equivalence-1 | 0e3ab6d, 82f7f19 |
| Tile size | 28,000 cells planned, 1 or 2 lanes | 20,514 cells at one lane after synthesis (38,649 at two), 20,856 in the final database (taps and fill left out) | tile-synth-lanes, rebuild-2 | 0e3ab6d |
| Top size | 16,000 cells planned | 32,839 cells after synthesis, 36,238 in the final database (taps and fill left out) | rebuild-2 | 0e3ab6d |
| Tile utilization | 58% | 58.5% of the core in the final database (3,189 um2 of cells, sign-off), 58.9% with taps (own check, within 1 point) | rebuild-2 | 0e3ab6d |
| Tile outline | 1.5 : 1, pins on one long edge; goal at most 5,900 um2 | 93.15 x 62.10 um (5,785 um2), all 268 pins on the north edge | rebuild-2 | 0e3ab6d |
| Top outline and channels | 2 : 1, channels at most 12 um; goal at most 97,000 um2 | 434.70 x 217.35 um (94,482 um2), channels 11.83 um, spine 93.15 um | rebuild-2 | 0e3ab6d |
| Vt mix, each level | SLVT at most 35%, RVT at least 30% | tile 1.49% SLVT, 98.25% RVT; top 20.45% SLVT, 67.69% RVT | rebuild-2 | 0e3ab6d |
| Tile clock tree | latency and skew as low as the kit allows | mean arrival 213.2 ps at SS, 155.9 at TT, 123.0 at FF (sign-off); view insertion delay 201.1 ps at SS, 115.6 ps at FF; port-register skew 9.5 ps at SS, 6.5 ps at FF; clock slew 48.0 ps at TT | rebuild-2 | 0e3ab6d |
| Top clock tree | balanced to the tiles (R12), SRAM hold (R13) | mean `clk` arrival 631.9 ps at SS, 389.0 ps at FF; tile pins -10.8 to +12.7 ps from their goals at the tree stage; port-register skew of `clk` 45.1 ps at SS, 48.9 ps at FF (limit 62.5); clock slew 35.7 ps at TT | rebuild-2 | 0e3ab6d |
| Static IR drop | 3% per rail (0.75% tile, 2.25% top) | tile 0.11% on VDD and 0.09% on VSS; top 0.90% on VDD and 1.36% on VSS; sum 1.01% on VDD and 1.46% on VSS | rebuild-2 | 0e3ab6d |
| Slew, load, fanout | the kit's limits | tile and top pass (top: 0 pins over, worst 306.9 ps against 320) | rebuild-2 | 0e3ab6d |
| DRC, LVS, antennas | clean | tile and top: DRC (tile 36 of 70 windows, top 194 of 968) and LVS pass, the top's route clean after 7 iterations; no antenna rules in the kit | rebuild-2 | 0e3ab6d |
| Power | (reported) | tile 3.77 mW at SS on the workload; top 99.9 mW at SS on the workload, 93.7 mW of it in the SRAMs | rebuild-2 | 0e3ab6d |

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
  clean checkout of commit 0e3ab6d (run `rebuild-2`) it built both levels and signed them off
  (SIGNOFF PASS each) in 4 h 36 min; it then ran the own checks, of which flat timing fails (below),
  so the command ends with a failure. `make equivalence` runs the mutant proofs (20 minutes),
  outside CI.
- `make handoff` collects GDS, LEF, Liberty at SS, TT and FF, the routed netlist and the one for
  simulation, SPEF and SDC of both levels, the Vt and IR reports and a generated manifest, and
  `make check-views` reads every view with the kit's libraries alone and times the top's Liberty
  view against its netlist and SPEF. On the hand-off of run `rebuild-2` (28 files) it passes 6 of 9
  checks: the top's Liberty arcs differ from its netlist and SPEF by more than the 5 ps tolerance
  on 925 arcs at SS (worst -8.9 ps, `host_data` setup) and on some AHB arcs at FF, since these
  views are the first written with bare ports; 9 of 9 passed on the views of run `top-eco-1`.
- Own checks on the databases of run `rebuild-2`: xcheck 6 of 6, scan shift 18 of 18 chains (the
  top's eight through the tiles by connectivity), Vt shares 4 of 4, layout figures 13 of 13, IR
  per level and summed 6 of 6 (sum 1.01% on VDD, 1.46% on VSS); flat timing passes setup in both modes at SS and FF (+17.2 ps) and fails at FF: hold -1.0 ps on one path from a tile's `psum` into the reduction, and the tile's `ucode` inputs 18.3 ps after its clock against 25 ps (table above).

## Known weaknesses

- One lane per tile: the first synthesis put the two-lane tile at 38,649 cells, so the block runs
  8 interactions per 48 cycles, half the plan's rate (design review R19).
- The top's own logic is 32,839 cells after synthesis against the estimate of 16,000; the
  reduction, the result FIFO and the descriptor registers are the largest parts.
- The tile's control inputs are budgeted 25 ps after its mean clock arrival at FF, but the top's
  tree stage lands the tiles' clock pins from 10.8 ps before to 12.7 ps after their goals (run
  `rebuild-2`), so `ucode` reaches `u_tile_4` 18.3 ps after its mean arrival in flat timing. Hold
  still holds there with +46.0 ps, since the tile keeps hold buffers on most of those inputs.
  The fit measures four taps of each late tile; one tile's choice loads its neighbours' taps
  (record `closure-tile-clock`).
- Flat timing at FF reads -1.0 ps of hold from `u_tile_6/psum[33]` into `u_reduction_2`, where
  the top's sign-off, with each tile as its Liberty view, reads at least +6.4 ps: the view gives
  each output one clock-to-output table from its latest path, so the top's repair does not see
  the tile's earliest outputs. Flat timing also reads +0.7 ps from `res_ready` into
  `res_data[61]`, inside the top, against sign-off's +6.4 ps or more; the difference has not
  been analysed (run `rebuild-2`). The port-register skew of `clk` is 48.9 ps against 62.5.
- Sign-off's DRC runs on a sample of each level's windows (the top's 194 of 968, the tile's 36
  of 70); the others have not been checked.
- The mutant proofs share the register-file and nearest-neighbour content between both copies and
  assume eight quiet cycles after `rst_n` from the top's interface (record `equivalence-1`).
- `ahb_hreadyout` is combinational from the `hresetn` pin during the reset (R18).
- The hand-off views leave out on-chip variation, give each output one clock-to-output table
  from its latest path, list VDD and VSS as plain pins, and come from an extraction without via
  resistance (mean `clk` arrival 643.0 ps at SS against sign-off's 657.9 ps in run `top-eco-1`).
- Release 1.0 is not made: `signoff run --release` needs nothing open, and the flat timing row
  is.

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

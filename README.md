# nembus-forcepipe

The Hermite gravity pipeline block of an N-body accelerator, hardened in ASAP7 at 800 MHz. It
computes the softened acceleration, jerk, potential and nearest neighbour of i-particles against a
stream of j-particles. Eight one-lane FP32 tiles (module `tile`, hardened once and placed eight
times) run one statically scheduled kernel that a sequencer broadcasts from a microcode SRAM, and
the top (module `forcepipe`) feeds them from eight j-buffers, sums their partial results exactly in
fixed point and sends the results out on a 64-bit stream. Configuration, the i-particle and the
microcode arrive over a 32-bit AHB-Lite port on its own clock.

![The routed top after the ECO of release 1.2 (run eco-2), M4 to M7: tiles in two rows, the spine with the j-buffers between them](runs/forcepipe-final.png)

Release 1.2 is commit eecc626, a functional ECO of the top on the routed database of release 1.1.
`ahb_hreadyout` now comes from its hclk register alone, so the top has no path from an input to
an output and the port changes only at a rising hclk edge (design review, R18). A buffer beside
each of `scan_in[8]` to `scan_in[11]` brings the views of those inputs within 1 ps of sign-off's
netlist. The RTL and bench change is a patch in `eco/` that make applies to a copy, so `rtl/`,
`tb/`, the tile and the released top's flow are those of release 1.1, and `make eco-route`
rebuilds the change on the released database: one inverter and four buffers added, two gates
removed, 14 nets routed again, with every other cell, the pins, the outline and the clock tree
unchanged (sign-off's frozen check). The ECO'd top passes sign-off as `forcepipe_eco` (run
`eco-2`), and the hand-off delivers it. `signoff run --release` passes on the tile and on
`forcepipe_eco` at eecc626 (record `release-1.2`). The steps of `make signoff` from a clean clone
rebuilt the tile, the released top and its ECO, signed off both (SIGNOFF PASS) and passed every
own check and the view check, with every database equal byte for byte to those released (run
`rebuild-4`, in two parts at two commits whose flows are the same, 321 minutes). The release
note is `doc/release.rst`.

Release 1.1 is commit 2cb64da. It corrects the hand-off timing views and
changes nothing in the design: each level now ships a late and an early Liberty view at SS, TT
and FF, so that the chip can time setup and hold at every port, and `make check-views` judges
every arc of both levels against their netlists and extractions at all three corners (record
`handoff-1.1`). The databases are those of release 1.0: the views that the top's flow reads are
byte for byte those of run `rebuild-3`, so its databases stand, and `signoff run --release`
passes on both levels on them again (record `release-1.1`).

Release 1.0 is commit 09cd2ef. From a clean checkout of it, `make signoff` rebuilt both levels to
GDS in one command (run `rebuild-3`, 240 minutes). Both levels pass sign-off (SIGNOFF PASS) on
those databases, and every own check passes, with the Vt mix met, the tile at 58.5% utilization
and both area goals met. `signoff run --release` passes on both levels on the same databases
(record `release-1.0`), and nothing stands in `signoff/pending`. The RTL is frozen at commit b018a4b:
a later RTL change needs a reason from a report, a review or a failing test. The weaknesses that
remain are listed below.

## Dual-lane derivative

The derivative is the block at two lanes per tile: eight `tile_dual` tiles (the tile at `LANES` =
2) under the top `forcepipe_dual`, 16 interactions per 48 cycles. Its sources are a copy of
`rtl/` and `tb/` with the ECO's two patches and its own patches in `dual/` (`make dual-source`),
so the one-lane block and its flows stay as released. `ID[3:0]` holds the lane count minus one
(0x4650_0101 on the derivative), and the derivative runs the two-lane kernel image
`microcode/kernel_dual.hex`. Both levels are laid out to GDS by the project's flows (`make
tile_dual-final tile_dual-views`, then the `forcepipe_dual-*` stages from placement to the final
stage). `tile_dual` passes its whole sign-off run (SIGNOFF PASS, run `tile_dual-final-1`).
`forcepipe_dual`, built on the routed tile's views, passes its whole sign-off run after two
rounds of its timing ECO (SIGNOFF PASS with `levels`, `goals` and the two lane faults, run
`forcepipe_dual-layout-1`). The own checks pass on both final databases but two: the tile's
utilization (design review D1) and flat timing, which reads -1.3 ps of hold at FF on one scan
input of `u_tile_0` (both in `signoff/pending`). The derivative's hand-off views and their check,
`make dual-signoff` as one command from a clean clone, the extended one-lane equality and
release 1.3 are not done yet.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Bench on RTL, both levels | every run passes; coverage 90%; mutants 26 of 30 and 14 of 20 | 12 of 12 runs; `forcepipe_dual` 99.17% of lines, 98.33% of branches, mutants 28 of 30 and 20 of 20; `tile_dual` 99.65% and 99.18%, 30 of 30 and 19 of 20; the three survivors proved equivalent under the interface | bench sign-off, `equivalence-2` | 8fc8647 |
| Kernel rate | at most 48 cycles per lane, at least 16 interactions per 48 cycles | 48.000 and 16.000; sustained 249.1 million interactions per second, 142.3 cycles of overhead per pass | bench workload run in the bench sign-off | 8fc8647 |
| Tile size | 56,000 cells at most | 38,649 cells, 5,280.8 um2 after synthesis | `dual-synth-1` | e3cbac2, a701c72 |
| Top size | 32,000 cells of its own | 32,802 cells after synthesis (30,316 logic cells by sign-off's count, which passes) | `dual-synth-1` | e3cbac2, a701c72 |
| Tile outline | 1.5 : 1, pins on the north edge; goal at most 10,900 um2 | 125.982 x 83.970 um (10,579 um2), all 268 pins north | `tile_dual-place-1` | e3cbac2 |
| Tile placed timing | WNS no worse than -62.5 ps at SS | +116.0 ps at global placement | `tile_dual-place-1` | e3cbac2 |
| Top outline | 2 : 1, channels at most 12 um; goal at most 150,000 um2 | 539.46 x 269.73 um (145,508 um2), channels 11.826 um, spine 101.79 um | `forcepipe_dual-floorplan-1` | a701c72 |
| Early sign-off | passes | both levels SIGNOFF PARTIAL with nothing failed | `tile_dual-place-1`, `forcepipe_dual-floorplan-1` | e3cbac2, a701c72 |
| Tile to GDS | SIGNOFF PASS; hold inside the tile at least 5 ps | SIGNOFF PASS: +15.2 ps setup at SS, +6.3 ps hold at FF in both modes, after a two-buffer hold ECO on the routed tile | `tile_dual-final-1` | 02eda75 |
| Tile utilization (design review D1) | 58% within one point, own check | 59.18% with taps, 58.83% without; the layout-figures check fails at 59.2% (open) | `tile_dual-final-1` | 02eda75 |
| Tile Vt, IR, power | SLVT at most 35%, RVT at least 30%; IR at most 0.75% | 3.89% SLVT, 95.27% RVT; IR 0.22% on each rail; 7.22 mW at SS on the workload (plan about 7.5) | `tile_dual-final-1` | 02eda75 |
| Tile clock tree | against the one-lane tile's 213.2 / 155.9 / 123.0 ps | mean arrival 267.8 / 202.3 / 163.9 ps at SS / TT / FF; port-register skew 28.5 / 23.1 / 20.6 ps; clock slew 58.7 ps at TT (limit 60) | `tile_dual-final-1` | 02eda75 |
| Top placement | placed WNS within 5% of the period | +77.8 ps at SS; control word's column hop +690.4 ps | `forcepipe_dual-layout-1` | 56340b6 |
| Top clock tree | tiles at their goals (R12) | 5 of 8 tile pins within 16 ps of their goals at FF, `u_tile_2` 78 ps and `u_tile_3`, `u_tile_7` 49 ps late (open); the timing ECO delays their control inputs | `forcepipe_dual-layout-1` | 5169094 |
| D2 on the gate level | `tile_dual` at all eight places; gate-level simulation passes | both pass (`make dual-own-tile-instances`, sign-off's gatesim on both levels) | `forcepipe_dual-layout-1` | 5169094 |
| Top to GDS | SIGNOFF PASS on the routed tile's views | SIGNOFF PASS, 31 checks with `levels` (`tile_dual`'s run PASS), `goals` (145,508 um2, 48 cycles, 16 interactions) and both lane faults caught: +55.1 ps setup at SS, +2.4 ps hold at FF, both modes, tiles by their views; port-register skew of `clk` 13.8 / 14.5 / 14.8 ps at SS / TT / FF (limit 62.5); clock slew 51.9 ps at TT; worst slew 317.1 ps (limit 320); DRC and LVS pass | `forcepipe_dual-layout-1` | 5169094 |
| Top IR, Vt, power | IR at most 2.25% a rail and 3% with the tile; SLVT at most 35%, RVT at least 30% | IR 0.91% on VDD and 1.45% on VSS, with the tile 1.13% and 1.67% (own check); 19.84% SLVT, 67.97% RVT; power 126.8 mW at SS on the workload: tiles 57.7 mW, SRAMs 63.6 mW, the top's own logic 5.5 mW (plan about 130) | `forcepipe_dual-layout-1` | 5169094 |
| One-lane block unchanged | equal to release 1.2 | tile to global placement, top to floorplan and clock tree, ECO synthesis: equal by SHA-256; placed tile's views by the changed view script equal the old script's | `one-lane-equality` | b73cba8, 6d6bd7c |

The outlines follow the synthesized tile: its 6,937 flops are fewer than the 7,162 that the
derivative's plan assumed, so the tile is 0.4 um narrower and 0.3 um lower than the plan's
126.36 x 84.24 um, and the top 1.6 um narrower than its 541.08 x 270.54 um.

## Targets and results

Each row names the run that made its figure and the commit that the run was built from, and
`runs/` describes the runs. Run `rebuild-3` is `make signoff` from a clean checkout: both levels
built to GDS, signed off with `--record` and checked by the project's own scripts, in one command
(record `rebuild-3`). Run `eco-2` is the top's ECO of release 1.2 on that database, signed off
as `forcepipe_eco` and checked by the same scripts (record `eco-1.2`). The tile's rows are
release 1.1's, since the ECO leaves the tile unchanged.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Clock `clk` | 800 MHz (1.25 ns) | tile: +17.2 ps setup at SS, +15.2 ps hold at FF, both modes, extracted parasitics | rebuild-3 | 09cd2ef |
| | | top: +44.2 ps setup at SS, +9.6 ps hold at FF, both modes, extracted parasitics, tiles by their views | eco-2 | eecc626 |
| | | flat, both netlists and every tile copy's parasitics: +17.2 ps setup at SS, +9.6 ps hold at FF, both modes; between tile and top +14.8 ps hold at FF | eco-2 | eecc626 |
| Tile control inputs | at least 25 ps after the tile's mean clock arrival at FF (tile SDC) | `ucode` 27.6 ps (`u_tile_2`), `jword` 40.4 ps, `rst_n` 70.0 ps; hold there +56.5 ps or more | eco-2 | eecc626 |
| Kernel rate | at most 48 cycles per interaction per lane | 48.000 | bench workload run in sign-off | 09cd2ef |
| Sustained rate over 336-record passes | (reported) | 125.2 million interactions per second, 131.3 cycles of overhead per pass | bench workload run in sign-off | 09cd2ef |
| Bench on RTL | every run passes; coverage 90% | patched RTL and bench: 12 of 12 runs, top 98.91% of lines, 97.77% of branches; tile 99.65% and 99.18% (release 1.1) | eco-2, rebuild-3 | eecc626, 09cd2ef |
| Mutants | 85% and 70% | top on the patched RTL: 30 of 30 and 19 of 20 caught, the survivor (`frontend_load` stuck at 1) proved equivalent under the interface; tile: 30 of 30 and 15 of 20, the five survivors proved equivalent under the interface (`make equivalence`) | eco-2, rebuild-3, equivalence-1 | eecc626, 09cd2ef, 82f7f19 |
| Tile size | 28,000 cells planned, 1 or 2 lanes | 20,514 cells at one lane after synthesis (38,649 at two), 20,856 in the final database (taps and fill left out) | tile-synth-lanes, rebuild-3 | 09cd2ef |
| Top size | 16,000 cells planned | 32,765 cells after synthesis of the patched RTL, 36,360 in the final database (taps and fill left out) | eco-2 | eecc626 |
| Tile utilization | 58% | 58.5% of the core in the final database (3,189 um2 of cells, sign-off), 58.9% with taps (own check, within 1 point) | rebuild-3 | 09cd2ef |
| Tile outline | 1.5 : 1, pins on one long edge; goal at most 5,900 um2 | 93.15 x 62.10 um (5,785 um2), all 268 pins on the north edge | rebuild-3 | 09cd2ef |
| Top outline and channels | 2 : 1, channels at most 12 um; goal at most 97,000 um2 | 434.70 x 217.35 um (94,482 um2), channels 11.83 um, spine 93.15 um | rebuild-3 | 09cd2ef |
| Vt mix, each level | SLVT at most 35%, RVT at least 30% | tile 1.49% SLVT, 98.25% RVT; top 20.39% SLVT, 67.80% RVT | rebuild-3 | 09cd2ef |
| Tile clock tree | latency and skew as low as the kit allows | mean arrival 213.2 ps at SS, 155.9 at TT, 123.0 at FF (sign-off); port-register skew 9.5 ps at SS, 6.5 ps at FF; clock slew 48.0 ps at TT | rebuild-3 | 09cd2ef |
| Top clock tree | balanced to the tiles (R12), SRAM hold (R13) | mean `clk` arrival 635.3 ps at SS, 391.6 ps at FF; tile pins -10.8 to +12.7 ps from their goals at the tree stage; port-register skew of `clk` 42.2 ps at SS, 47.1 ps at FF (limit 62.5); clock slew 34.6 ps at TT | rebuild-3, eco-2 | 09cd2ef, eecc626 |
| Static IR drop | 3% per rail (0.75% tile, 2.25% top) | tile 0.11% on VDD and 0.09% on VSS; top 0.90% on VDD and 1.36% on VSS; sum 1.01% on VDD and 1.46% on VSS | eco-2 | eecc626 |
| Slew, load, fanout | the kit's limits | tile and top pass (top: 0 pins over, worst 302.3 ps against 320) | eco-2 | eecc626 |
| DRC, LVS, antennas | clean | tile and top: DRC (tile 36 of 70 windows, top 194 of 968) and LVS pass, the top's route clean after 8 iterations, after its timing ECO and after the functional ECO (3 passes); no antenna rules in the kit | rebuild-3, eco-2 | 09cd2ef, eecc626 |
| Power | (reported) | tile 3.77 mW at SS on the workload; top 99.9 mW at SS on the workload, of which 93.7 mW in the macros: 30.1 mW in the eight tiles (each by its own run) and 63.6 mW in the nine SRAMs (20.6 mW from their Liberty and 43.0 mW from the specification's 5 and 3 mW each) | eco-2 | eecc626 |
| Hand-off views | late and early arcs of every port of both levels within 5 ps of their netlists at SS, TT and FF | tile: 1,052 arcs a corner within 1.2 ps; top: 1,246 a corner within 1.6 ps, `scan_in[8]` to `scan_in[11]` too; every view read with the kit's libraries alone; both damaged views caught (`make check-views`, 17 of 17) | views-1.2 | eecc626 |
| Paths from input to output ports | none (AHB outputs from registers) | none on either level's netlist (`make own-port-paths`); release 1.1's top had `hresetn` to `ahb_hreadyout` | eco-2 | eecc626 |
| ECO of release 1.2 | only the patch's cells change; goals 5 cells added, 2 removed, 39 nets rerouted at most | frozen passes (ports, pins, pin order, outline, placement, clock tree); 5 added, 2 removed, 14 nets rerouted | eco-2 | eecc626 |

## Verification

- `make ci` is the test command: model, assembler and kernel tests, the bit-exact unit benches of the
  arithmetic and of the tile, `signoff run` on the sources and bench with coverage and mutants, the tile flow
  through global placement, `signoff run --early` on both levels, the floorplan check and a check
  that the ECO's patches apply without fuzz. Its bench runs are those of `signoff/forcepipe.toml`,
  the released RTL and bench; the ECO's patched bench runs in `make signoff` and in the ECO's
  sign-off runs. For the derivative it applies the patches of `dual/` without fuzz or offset,
  runs the bench sign-off with coverage and mutants on `forcepipe_dual` and `tile_dual`, takes
  `tile_dual` through global placement and `forcepipe_dual` through its floorplan, and runs
  `signoff run --early` and the floorplan check on both. The flows and the bench sign-offs run
  side by side. `.ci/run` on a clean clone of commit 6d6bd7c, with an empty `HOME`, passed in
  17 min 49 s on the 15-core build machine (7 SIGNOFF PARTIAL with nothing failed).
- The derivative's bench is the released bench with the ECO's bench patch and
  `dual/lanes_bench.patch`, on two-lane cases in `tests/cases/dual`. Every scenario runs at two
  lanes with lanes that differ in i-particle, skipped record, flags and nearest neighbour, and
  scenario `two_lanes` reads `ID`'s lane field, saturates one accumulator from lane 1 alone in
  both tiles of a column and runs back-to-back passes into a held result port (design review D4).
  Two faults in `signoff/forcepipe_dual.toml`, swapped lane drains and lane 1 on lane 0's
  i-particle, fail it (`signoff run --only faults`).
- `make one-lane-equality` builds the one-lane tile through global placement, the released top
  through its floorplan and the ECO's synthesis again with the changed scripts and checks them
  against release 1.2's hashes (`tests/cases/one_lane_release_1.2.sha256`).
- The top-level bench (`tb/forcepipe_tb.sv`) is written from the specification and checks every
  result word bit for bit against the model (`model/forcepipe_model.py`). Its twelve runs hold
  eighteen scenarios, each from a full reset of both domains, among them the reset, first-cycle
  and queue cases of the design review (R17, R20 to R24) and a custom kernel that reaches operand
  sources and register-file rows the shipped kernel leaves unused. The ECO's bench patch brings
  it to the registered `ahb_hreadyout` and asserts in every scenario that the port changes only
  at a rising hclk edge. Release 1.1's RTL fails that assertion in `reset_ahb` and
  `hresetn_start_sweep` (record `eco-1.2`).
- Own checks beside the sign-off command: `tests/xcheck` (four-state Icarus run with the R11 capture
  cycle, 6 of 6 pass), `tests/scan` (scan shift through every chain), `scripts/vt_share.py`,
  `scripts/layout_figures.py`, `scripts/flat_timing.py`, `scripts/ir_budget.py`,
  `scripts/port_paths.py` (no path from an input to an output port, in `func`) and
  `scripts/check_floorplan.py`. On the final databases the scan shift passes on the tile's four
  chains and the top's twelve: the top's own four are simulated flop by flop, and the eight that
  run through the tiles are checked by connectivity from port to port, each tile's part being the
  tile's simulated chains.
- `make signoff` rebuilds both levels to GDS and the top's ECO on its database, runs `signoff run
  --record` on the tile (beside the top's build) and on `forcepipe_eco`, and then the own checks
  on the ECO'd database, and logs its wall time and thread counts. Until release 1.1 it signed
  off the released top as `forcepipe`. Run `rebuild-4` ran its steps from a clean clone in
  two parts (record `rebuild-4`): every database came out equal to release 1.2's, both levels
  passed sign-off and every own check and the view check passed. From a
  clean checkout of commit 09cd2ef (run `rebuild-3`) it built both levels, signed them off (SIGNOFF
  PASS each) and passed every own check in 240 minutes, with the flows on 8 threads, the tile's
  sign-off on 4 beside the top's flow, the top's sign-off on 13 and the own checks on 2 x 4.
  `make equivalence` runs the mutant proofs outside CI: the six one-lane survivors, the
  derivative's three, and ten changes that must differ, 19 of 19 passing in about 4 minutes on
  three cores (record `equivalence-2`). The two-lane proofs run signal correspondence before PDR,
  since plain PDR had not finished them within 900 s.
- Own checks on the database of run `eco-2`: xcheck 6 of 6 on the patched RTL, scan shift 18 of
  18, Vt shares 4 of 4, layout figures 7 of 7 (and 6 reported), flat timing 4 of 4, IR 6 of 6 and
  port paths 2 of 2 (record `eco-1.2`).
- Own checks on the databases of run `rebuild-3`: xcheck 6 of 6, scan shift 18 of 18 chains (the
  top's eight through the tiles by connectivity), Vt shares 4 of 4, layout figures 13 of 13 (7 passed
  and 6 clock figures reported with the script of release 1.1, run `views-1.1`), IR
  per level and summed 6 of 6 (sum 1.01% on VDD, 1.46% on VSS), flat timing 4 of 4 (both modes at
  SS and FF, and the tile control inputs against their 25 ps budget).
- `make handoff` collects GDS, LEF, late and early Liberty at SS, TT and FF, the routed netlist and
  the one for simulation, SPEF and SDC of both levels, the Vt and IR reports and a generated
  manifest. `make check-views` reads every view with the kit's libraries alone and times both
  levels' late and early views against their netlists and sign-off's extraction at SS, TT and FF,
  the top flat with every tile copy. On the hand-off of release 1.1 (33 files) it passes 17 of
  17 checks (record `handoff-1.1`), and on the hand-off of release 1.2, with the ECO'd top, 17
  of 17 again (run `views-1.2`, record `eco-1.2`).
- `signoff run --release` passes on both levels on the databases of run `rebuild-3`, at commit
  09cd2ef (record `release-1.0`) and again at commit 2cb64da (record `release-1.1`), and on the
  tile and on `forcepipe_eco` at commit eecc626, on the databases of runs `rebuild-3` and `eco-2`
  (record `release-1.2`).

## Known weaknesses

- One lane per tile: the first synthesis put the two-lane tile at 38,649 cells, so the block runs
  8 interactions per 48 cycles, half the plan's rate (design review R19).
- The top's own logic is 32,765 cells after synthesis (32,839 before the ECO) against the estimate of 16,000. The
  reduction, the result FIFO and the descriptor registers are the largest parts.
- The tile control inputs meet their 25 ps budget because the top's timing ECO puts a BUFx2 in
  front of every pin under 30 ps (16 pins in run `rebuild-3`), not because the tree lands each
  tile at its goal. The tree stage still lands the tiles' clock pins from 10.8 ps before to 12.7
  ps after their goals, and the margin between the ECO's measure and flat timing is 2.4 ps of the
  5 ps allowed (record `closure-tile-clock`).
- The top's timing ECO adds 158 hold buffers to the routed database (run `rebuild-3`), where the
  extraction read -10.4 ps of hold at FF. Their nets are routed by the ECO's own detailed route,
  which took six passes to come clean.
- The hand-off views leave out on-chip variation, so the chip applies its own 5%, and list VDD
  and VSS as plain pins. Their input arcs are exact for a BUFx2 driver.
- The views are written with `test_mode` at 0, so the scan test's pass-through of `rst_n` and
  `hresetn` through the reset synchronizers is in no view.
- The SPEF of the three corners is one extraction: sign-off extracts one RC corner and reads it at
  SS, TT and FF. The manifest says so.
- Sign-off adds each SRAM's `macro_mw` (the specification's 5 or 3 mW) to that SRAM's Liberty
  power, as the key is documented (`signoff help layout`, section power), and the static IR
  analysis runs at that same power (section ir). The requirements give 5 and 3 mW an SRAM for
  the IR analysis, and the Liberty adds about 2.3 mW to each, so the SRAMs' 63.6 mW of the top's
  99.9 mW and their share of the drop are upper estimates. Power is reported, with no limit.
- Sign-off's DRC runs on a sample of each level's windows (the top's 194 of 968, the tile's 36
  of 70); the others have not been checked.
- The mutant proofs share the register-file and nearest-neighbour content between both copies and
  assume eight quiet cycles after `rst_n` from the top's interface (record `equivalence-1`).
- `ahb_hreadyout` is set by the slave's reset, which asserts the moment `hresetn` falls, at the
  next hclk edge. A fall that meets that edge can leave the register undecided for that cycle,
  so the port is high from the second edge at the latest. Release 1.1 drove it high at once,
  through the gate that R18 removed.
- An address phase offered while `hresetn` is low, which AHB-Lite forbids, pulls
  `ahb_hreadyout` low for one cycle, since the slave cannot tell an edge of its reset from the
  one that ends it. The transfer is dropped. With the bus idle the port stays high.
- The derivative's kernel image must match its lane count, and the block does not check it. A
  two-lane image on the one-lane block overruns the result FIFO when a second pass meets a held
  result port, and a one-lane image on the derivative leaves lane 1 on a stale i-particle
  (design review D5, Interface section Lane count and kernel image). The overrun at the top is
  not simulated.
- The derivative's outlines come from its synthesized tile, 125.982 x 83.970 um and
  539.46 x 269.73 um, not the plan's 126.36 x 84.24 um and 541.08 x 270.54 um. The outline
  allows 4% growth after placement, and the routed tile grew 5.6%, so it fills 59.18% of its
  core with the tap cells (58.83% without) and misses design review D1's 58% within a point by
  0.2 points (run `tile_dual-final-1`, own layout-figures check). A growth of 5.6% would give
  about 58.2% on a die of about 10,750 um2; the tile and the top were not rebuilt with it.
- The derivative's top balances its tiles to their insertion delay only in part. The tiles need
  a clock tap 164 ps at FF ahead of the spine's registers, and near `u_tile_2`, `u_tile_3` and
  `u_tile_7` the trunk is later than that, so those pins come 49 to 78 ps after their goals (run
  `forcepipe_dual-layout-1`). The timing ECO then delays the late tiles' control inputs, with
  869 HB4xp67 stages, until each arrives 30 ps after its tile's mean clock arrival. A tree with
  an early branch for the tiles would remove them.
- Flat timing of the derivative, with both netlists and every tile copy's extraction, misses
  hold at FF by 1.3 ps from `scan_in[6]` to `u_tile_0`'s first scan flop, where the top's
  sign-off with the tile's views reads +2.4 ps (run `forcepipe_dual-layout-1`). The shift mode
  at FF was not finished in that run.
- The tile's clock slew is 58.7 ps at TT against its limit of 60 ps, and the top's worst data
  slew 317.1 ps at SS against 320 ps.
- The derivative's bench leaves three mutants alive, each a lost reset of a pipeline register
  that only changes the register file or accumulators after a reset, which the Interface
  leaves undefined: `forcepipe_dual` mutants 26 and 28, `tile_dual` mutant 90 (runs of the bench
  sign-off at commit 8fc8647). They are proved unobservable on `tile_dual` under the same
  assumptions as the one-lane survivors (record `equivalence-2`): the register-file,
  accumulator and nearest-neighbour content after `rst_n` is shared between both copies, and
  the eight quiet cycles are assumed at the tile's ports, not proved on the top.
- The released one-lane cases never set bit 12 of the accumulators' sticky flags, which the
  two-lane cases now do after a tile mutant holding it at 0 survived there. The one-lane case
  files stay as released, so the one-lane bench still has that gap.
- The derivative's fault patches match the current lines of its copy and must follow any later
  change of `dual/lanes_rtl.patch`.

## Tools

The project needs the machine's `signoff` command (the sign-off of every level: only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy and pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `dual/` | the dual-lane derivative's patches on the released RTL and bench |
| `model/`, `microcode/` | reference model, kernel scheduler and assembler, kernel image |
| `tb/`, `tests/` | top-level bench, vectors and generators, unit benches, own checks |
| `flow/` | constraints and flow scripts of both levels |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records, layout pictures |

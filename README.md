# nembus-forcepipe

The Hermite gravity pipeline block of an N-body accelerator, hardened in ASAP7 at 800 MHz. It
computes the softened acceleration, jerk, potential and nearest neighbour of i-particles against a
stream of j-particles. Eight one-lane FP32 tiles (module `tile`, hardened once and placed eight
times) run one statically scheduled kernel that a sequencer broadcasts from a microcode SRAM, and
the top (module `forcepipe`) feeds them from eight j-buffers, sums their partial results exactly in
fixed point and sends the results out on a 64-bit stream. Configuration, the i-particle and the
microcode arrive over a 32-bit AHB-Lite port on its own clock.

![The routed top after the held-phase ECO of release 1.2.1 (run held-1), M4 to M7: tiles in two rows, the spine with the j-buffers between them](runs/forcepipe-final.png)

Release 1.2.1 is commit c1499f7, a second functional ECO of the top on release 1.2's routed
database. The AHB slave now keeps an address phase sampled at the first hclk edge after
`hresetn` rises and serves it with two wait states, where release 1.2 ended it OKAY with nothing
done (design review R25). The change is `eco/held_phase.patch`, which make applies to a copy,
and `make held-route` copies the cones of the slave's state and HREADYOUT registers into the
routed database with `eco/held_eco.tcl`: 154 cells added, 36 removed, 245 nets routed again, with
every other cell, the pins, the outline and the clock tree unchanged. Release 1.2's own round
keeps its script, `eco/eco.tcl`, as released. The top passes sign-off as `forcepipe_held` (run
`held-1`). `make signoff` rebuilt the release from a clean clone in two parts, the tile and the
released top at commit 1966396 and the rest at c1499f7, which changes no file that the first part
reads: every database and view came out equal byte for byte to release 1.2's and run `held-1`'s,
both levels passed sign-off, every own check passed (flat timing +17.2 ps setup at SS and +9.6 ps
hold at FF in both modes), and `signoff run --release` passed on `tile` and on `forcepipe_held`
at c1499f7 (run `rebuild-8`, record `release-1.2.1`). The hand-off of these databases passes
`make check-views`, 17 of 17, every port arc of both levels within 5 ps of its netlist at SS, TT
and FF (run `held-1`). Not done for this release: `make signoff` as one uninterrupted command at
c1499f7. The scan test captures one clock at a time with the resets still (integration notes,
section Scan); the known weaknesses below say what that and the slave's read of its reset
synchronizer leave open.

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

The dual-lane derivative is the block at two lanes per tile:
eight `tile_dual` tiles (the tile at `LANES` = 2) under the top `forcepipe_dual`, 16 interactions
per 48 cycles. Its sources are a copy of `rtl/` and `tb/` with the ECO's two patches and its own
patches in `dual/` (`make dual-source`), so the one-lane block and its flows stay as released.
`ID[3:0]` holds the lane count minus one (0x4650_0101 on the derivative), and the derivative runs
the two-lane kernel image `microcode/kernel_dual.hex`. `make dual-signoff` builds both levels to
GDS from a clean checkout, signs both off with `--record`, runs every own check, collects the
hand-off (`make dual-handoff`) and checks its views (`make dual-check-views`), and logs its wall
time and thread counts; with `DUAL_RELEASE=1` it also runs `signoff run --release` on each
level. Run `dual-release-1` ran it from a clean clone, in three parts at three commits, because
the tile's Vt return and then the top's DRC each needed a fix on the way (record
`dual-release-1`). That run left one DRC marker on `forcepipe_dual` (V1.S.2 at 522.24, 124.57 um,
where a clock trunk reaches a result-port clock gate). Run `forcepipe_dual-eco-3` redid the top's
third ECO round on that run's database with the clock gate moved 4.6 um (commit d58b161), and the
top then passes its whole sign-off, every own check and, with the views' input delay read from
slack (commit c78227c), the view check 17 of 17. The one-lane block rebuilt from a clean clone by
`make signoff` passes sign-off with every recorded figure equal to release 1.2's (run
`rebuild-5`). Release 1.3 is not made yet: `make dual-signoff` has not run in one piece from a
clean clone of one commit.
The derivative takes the held-phase ECO of release 1.2.1 too (`dual/held_phase.patch`, `make
forcepipe_dual-held-*`): run `dual-rebuild-1` rebuilt both levels from a clean clone, with
`tile_dual` passing sign-off with every recorded figure unchanged and the third round moving its
clock gate as scripted, and the held round on that top (158 cells added, 33 removed, 250 nets)
passes sign-off as `forcepipe_dual_held` with +31.5 ps of setup at SS and +3.5 ps of hold at FF,
the worst hold now on the copied cone from `ahb_hwdata[0]` (run `forcepipe_dual-held-1`, commit
577ad52). On the held top every own check passes (`make dual-own-checks`, 11 of 11), its views
pass the view check 17 of 17, and `signoff run --release` passes on `tile_dual` (28 passed) and
on `forcepipe_dual_held` (33 passed) at commit d805b89 (record `forcepipe_dual-held-1`). The
figures below name their run and commit; rows that name `forcepipe_dual-eco-3` are those of the top before its held round.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Bench on RTL, both levels | every run passes; coverage 90%; mutants 26 of 30 and 14 of 20 | 12 of 12 runs; `forcepipe_dual` 99.16% of lines, 98.33% of branches, mutants 28 of 30 and 20 of 20; `tile_dual` 99.65% and 99.18%, 30 of 30 and 19 of 20; the three survivors proved equivalent under the interface | bench sign-off, `equivalence-2` | 8fc8647, 173efa3 |
| Kernel rate | at most 48 cycles per lane, at least 16 interactions per 48 cycles | 48.000 and 16.000; sustained 249.1 million interactions per second, 142.3 cycles of overhead per pass | bench workload run in sign-off | 173efa3 |
| Tile size | 56,000 cells at most | 38,649 cells, 5,280.8 um2 after synthesis | `dual-synth-1`, `dual-release-1` | e3cbac2, 173efa3 |
| Top size | 32,000 cells of its own | 32,802 cells after synthesis (30,316 logic cells by sign-off's count, which passes); area recovery of the top's own logic was not tried (5,355 um2 of cells in the final database) | `dual-release-1` | 173efa3 |
| Tile to GDS | SIGNOFF PASS; hold inside the tile at least 5 ps | SIGNOFF PASS: +18.8 ps setup at SS, +8.0 ps hold at FF in both modes; DRC and LVS pass | `dual-release-1` | 633edcd |
| Tile outline | 1.5 : 1, all pins on the north edge; goal at most 10,900 um2 | 126.792 x 84.510 um (10,715 um2), all 268 pins north | `dual-release-1` | 633edcd |
| Tile utilization (design review D1) | 58% within one point, own check | 58.69% with taps (6,024 of 10,263 um2, `make dual-own-layout-figures`), 58.35% without them (sign-off's cell area, 5,988 um2) | `dual-release-1` | 633edcd |
| Tile control inputs | at least 25 ps after the tile's mean clock arrival at FF | flat timing on the final databases: `ucode` 30.4 ps, `jword` 27.6 ps, `rst_n` 44.7 ps after the tile's mean clock arrival at the tile's first cell; hold there +47.0 ps or more | `dual-release-1` | 173efa3 |
| Tile Vt, IR, slew, power | SLVT at most 35%, RVT at least 30%; IR at most 0.75%; kit's limits | 3.42% SLVT, 95.40% RVT; IR 0.15% on VDD, 0.20% on VSS; worst slew 283.2 ps; 7.24 mW at SS on the workload (plan about 7.5) | `dual-release-1` | 633edcd |
| Tile clock tree | against the one-lane tile's 213.2 / 155.9 / 123.0 ps | mean arrival 278.7 / 211.0 / 170.9 ps at SS / TT / FF; port-register skew 39.4 / 31.5 / 27.2 ps; clock slew 47.8 ps at TT (limit 60) | `dual-release-1` | 633edcd |
| Top placement | placed WNS within 5% of the period | +97.4 ps at SS, port paths worst; no floorplan or RTL change | `dual-release-1` | 633edcd |
| Top clock tree | tiles balanced to their final views (R12); SRAMs on the register tree (R13); `clk` port-register skew at most 62.5 ps | tile clock pins -7.1 to +18.6 ps from their goals at FF (`dual-release-1`); SRAM clock pins on the register tree's trunk nets; `clk` port-register skew 23.9 / 17.1 / 13.6 ps at SS / TT / FF; clock slew 43.3 ps at TT | `forcepipe_dual-eco-3` | d58b161 |
| Top to GDS | SIGNOFF PASS on the routed tile's views, with `levels`, `goals` and both lane faults | SIGNOFF PASS as `forcepipe_dual_held` (32 passed): +31.5 ps setup at SS, +3.5 ps hold at FF in both modes, tiles by their routed views, `levels` (`tile_dual` PASS), `goals` (147,555 um2, 48 cycles, 16 interactions), both lane faults caught, DRC (sampled windows) and LVS pass; before the held round +32.0 and +9.7 ps (`forcepipe_dual-eco-3`, d58b161) | `forcepipe_dual-held-1` | 577ad52 |
| Top IR, Vt, slew, power | IR at most 2.25% a rail and 3% with the tile; SLVT at most 35%, RVT at least 30%; slew at most 320 ps | IR 0.90% on VDD and 1.34% on VSS, with the tile 1.05% and 1.54% (own check, 6 of 6); 19.33% SLVT, 68.37% RVT; worst slew 307.0 ps; 126.7 mW at SS on the workload: tiles 57.9 mW (8 x 7.24, each by its own run), SRAMs 63.6 mW, the top's own logic 5.3 mW (plan about 130) | `forcepipe_dual-eco-3` | d58b161 |
| Top outline | 2 : 1, channels at most 12 um; goal at most 150,000 um2 | 543.24 x 271.62 um (147,555 um2), channels 11.88 um | `forcepipe_dual-eco-3` | d58b161 |
| D2 on the gate level | `tile_dual` at all eight places; gate-level simulation passes at both levels | both pass: `tile_dual` at `u_tile_0` to `u_tile_7` in the routed database and sign-off's netlist, no `tile` (`make dual-own-tile-instances`, 3 of 3); sign-off's gate-level simulation passes on both levels | `forcepipe_dual-eco-3` | d58b161 |
| Own checks | the one-lane block's own checks on both final databases | 11 of 11 pass on the held top (`make dual-own-checks`, scan shift passing once its chain list was linked): xcheck 6 of 6 on the two-lane RTL with the held-phase patch, scan shift 18 of 18 chains through both levels, Vt shares 2 and 2, layout figures 7 of 7 (6 reported), flat timing 4 of 4 (+18.8 ps setup at SS, +3.5 ps hold at FF), IR 6 of 6, port paths 0 on both levels, floorplan checks on both final databases, D2 3 of 3 | `forcepipe_dual-held-1` | d805b89 |
| Hand-off views | arcs within 5 ps of the netlist at each corner; read with the kit's libraries alone; damaged views caught | 17 of 17 on the held top (`make dual-check-views`): every view read with the kit's libraries alone, `tile_dual` within 3.7 ps at all three corners, `forcepipe_dual` input arcs within 0.05 ps and output arcs within 3.0 ps, both damaged views caught | `forcepipe_dual-held-1` | d805b89 |
| Release bars | `signoff run --release` passes on both levels | `forcepipe_dual_held` SIGNOFF PASS with `--release` (33 passed, `record` 19 of 19) on the held top; `tile_dual` SIGNOFF PASS with `--release` (28 passed, `record` 18 of 18) on run `dual-rebuild-1`'s tile | `forcepipe_dual-held-1` | d805b89 |
| One-lane block unchanged | builds as released | `make signoff` from a clean clone: both levels SIGNOFF PASS, `runs/signoff.csv` unchanged, every own check passes, 18 of 18 files through placement equal to release 1.2's by SHA-256 (177 minutes) | `rebuild-5` | 5f35c8c |

The outlines follow the synthesized tile and the tile's growth after placement: the tile is
126.792 x 84.510 um where the plan had 126.36 x 84.24 um, and the top 543.24 x 271.62 um where it
had 541.08 x 270.54 um.

## Targets and results

Each row names the run that made its figure and the commit that the run was built from, and
`runs/` describes the runs. Run `rebuild-3` is `make signoff` from a clean checkout: both levels
built to GDS, signed off with `--record` and checked by the project's own scripts, in one command
(record `rebuild-3`). Run `eco-2` is the top's ECO of release 1.2 on that database, signed off
as `forcepipe_eco` and checked by the same scripts (record `eco-1.2`). Run `held-1` is the held
round of release 1.2.1 on release 1.2's database, signed off as `forcepipe_held`; rows that still
name `eco-2` were not measured again on it. The tile's rows are release 1.1's, since neither ECO
changes the tile.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Clock `clk` | 800 MHz (1.25 ns) | tile: +17.2 ps setup at SS, +15.2 ps hold at FF, both modes, extracted parasitics | rebuild-3 | 09cd2ef |
| | | top: +43.4 ps setup at SS, +9.6 ps hold at FF, both modes, extracted parasitics, tiles by their views (release 1.2: +44.2 ps and +9.6 ps, run eco-2) | held-1, rebuild-8 | 272603b, c1499f7 |
| | | flat, both netlists and every tile copy's parasitics: +17.2 ps setup at SS, +9.6 ps hold at FF, both modes; between tile and top +14.8 ps hold at FF | rebuild-8 | c1499f7 |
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
| ECO of release 1.2.1 | only the patch's cells change; goals 154 cells added, 36 removed, 735 nets rerouted at most | frozen passes (ports, pins, pin order, outline, placement, clock tree); 154 added, 36 removed, 245 nets rerouted; rebuilt from a clean clone byte for byte | held-1, rebuild-8 | 272603b, c1499f7 |

## Verification

- `make ci` is the test command: model, assembler and kernel tests, the bit-exact unit benches of the
  arithmetic and of the tile, `signoff run` on the sources and bench with coverage and mutants, the tile flow
  through global placement, `signoff run --early` on both levels, the floorplan check and a check
  that the ECO's patches apply without fuzz. Its bench runs are those of
  `signoff/forcepipe_held.toml`, on the RTL and bench as both ECO rounds patch them. For the
  derivative it applies the patches of `dual/` without fuzz or offset, runs the bench sign-off
  with coverage and mutants on `forcepipe_dual_held` and `tile_dual`, takes `tile_dual` through
  global placement and `forcepipe_dual` through its floorplan, and runs `signoff run --early`
  and the floorplan check on both. The flows and the bench sign-offs run
  side by side. The last commit on which `.ci/run` passed from a clean clone, with an empty
  `HOME`, is 0670445: 38 min 26 s on the 15-core build machine, 7 SIGNOFF PARTIAL with nothing
  failed (run `reset-sweep-2`).
- The derivative's bench is the released bench with the ECO's bench patch and
  `dual/lanes_bench.patch`, on two-lane cases in `tests/cases/dual`. Every scenario runs at two
  lanes with lanes that differ in i-particle, skipped record, flags and nearest neighbour, and
  scenario `two_lanes` reads `ID`'s lane field, saturates one accumulator from lane 1 alone in
  both tiles of a column and runs back-to-back passes into a held result port (design review D4).
  Two faults in `signoff/forcepipe_dual.toml`, swapped lane drains and lane 1 on lane 0's
  i-particle, fail it (`signoff run --only faults`).
- `make dual-signoff` builds and signs off the derivative from a clean checkout: `tile_dual` to
  GDS and views, then the top's stages with the tile's sign-off beside them, the top's sign-off,
  `make dual-own-checks` (xcheck on the two-lane RTL, scan shift through both levels, Vt shares,
  layout figures, flat timing, IR budget, port paths, floorplan checks and the gate-level tile
  check of design review D2), `make dual-handoff` and `make dual-check-views`, and logs its
  wall time and thread counts (record `dual-release-1`).
- `make one-lane-equality` builds the one-lane tile through global placement, the released top
  through its floorplan and the ECO's synthesis again with the changed scripts and checks them
  against release 1.2's hashes (`tests/cases/one_lane_release_1.2.sha256`).
- The top-level bench (`tb/forcepipe_tb.sv`) is written from the specification and checks every
  result word bit for bit against the model (`model/forcepipe_model.py`). Its twelve runs hold
  eighteen scenarios, each from a full reset of both domains, among them the reset, first-cycle
  and queue cases of the design review (R17, R20 to R24) and a custom kernel that reaches operand
  sources and register-file rows the shipped kernel leaves unused. The ECO's bench patch brings
  it to the registered `ahb_hreadyout` and asserts in every scenario that the port changes only
  at a rising hclk edge. It also adds scenario `ahb_first_edge_after_release` (design review
  R25), which release 1.2's RTL fails. Release 1.1's RTL fails the edge assertion in
  `reset_ahb` and `hresetn_start_sweep` (record `eco-1.2`).
- The reset-sweep benches (`tb/forcepipe_reset_tb.sv` and `tb/forcepipe_dual_reset_tb.sv`, one
  body in `tb/reset_sweep.svh`) are written from the specification (section Resets) and the
  Interface (section Resets at the ports). Each runs pass 6 of its lane count's `reset_clk` case
  file (16 records: two real rounds, then null rounds and the epilogue) whole to take its span,
  then cuts the same pass with `rst_n` after every clk edge from the one that takes its first host
  word to eight after the one that takes its last result word: 257 cuts on the one-lane block and
  268 on the derivative. Around each cut it checks `host_ready`, `res_valid` and `res_last`; after
  it, that STATUS reads 0x0000_0008 and that the same pass run whole gives the model's result words
  and `res_last`. It stops at the first failing cut. Sign-off runs them as the `[[extra_bench]]`
  of `forcepipe_held` and `forcepipe_dual_held`, so they count for coverage and mutants in
  `make ci`, but not at a release. The sequencer's `fetch_release` or `fetch_end` register kept
  through `rst_n` fails both, while the main bench passes (run `reset-sweep-2`, with the patches
  in `tests/faults`). Sign-off's faults check does not take a failing second bench as a catch, so
  these faults are not planted by `[[fault]]`, and CI does not repeat them.
  `tests/faults/probe_lost_resets.py` removes each reset assignment of the clk domain in turn and
  runs the reset-sweep bench on each copy (run `reset-sweep-2`).
- Own checks beside the sign-off command: `tests/xcheck` (four-state Icarus run with the R11 capture
  cycle, 6 of 6 pass), `tests/scan` (scan shift through every chain), `scripts/vt_share.py`,
  `scripts/layout_figures.py`, `scripts/flat_timing.py`, `scripts/ir_budget.py`,
  `scripts/port_paths.py` (no path from an input to an output port, in `func`) and
  `scripts/check_floorplan.py`. On the final databases the scan shift passes on the tile's four
  chains and the top's twelve: the top's own four are simulated flop by flop, and the eight that
  run through the tiles are checked by connectivity from port to port, each tile's part being the
  tile's simulated chains.
- `make signoff` rebuilds both levels to GDS and the top's two ECO rounds on its database, runs
  `signoff run --record` on the tile (beside the top's build) and on `forcepipe_held`, and then
  the own checks on the held top, and logs its wall time and thread counts; with
  `SIGNOFF_RELEASE=1` it also runs `signoff run --release` on both. Until release 1.2 it signed
  off the top as `forcepipe_eco`, and until release 1.1 as `forcepipe`. Run `rebuild-8` ran it
  from a clean clone in two parts at 1966396 and c1499f7: every database and view came out equal
  to release 1.2.1's, both levels passed with `--record` and `--release`, and every own check
  passed (record `rebuild-8`). Run `rebuild-4` ran its steps from a clean clone in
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
  so the port is high from the second edge at the latest.
- An address phase offered while `hresetn` is low, which AHB-Lite forbids, pulls
  `ahb_hreadyout` low for one cycle and is dropped. With the bus idle the port stays high.
- To keep an address phase sampled at the first hclk edge after `hresetn` rises (design review
  R25), the slave reads the first flop of the `hresetn` synchronizer. Sign-off's reset scheme
  allows that flop to feed only the second, so both held configurations take the `hresetn`
  crossing as scheme other, on its written reason, and it is not verified. After an asynchronous
  release the flop can still be settling during the cycle in which the slave reads it.
- The `shift` mode times no hold between `clk` and `hclk` or from `rst_n` and `hresetn`, so ATPG
  must capture one clock at a time and move the resets only with both clocks stopped
  (integration notes, section Scan). A pattern that pulses both clocks in one capture is not
  covered by any timing check.
- The derivative's held round left +3.5 ps of hold at FF on the copied cone from `ahb_hwdata[0]`
  to the slave's state flop, which had hold buffers before (run `forcepipe_dual-held-1`, the same
  in sign-off and in flat timing). It passes; no hold repair was run on it.
- The held round copies the whole next-state logic of the slave's seven state flops and its
  HREADYOUT register (154 cells on the one-lane top, 158 on the derivative) where the change is
  one term, because no tool here computes a minimal functional patch.
- The derivative's kernel image must match its lane count, and the block does not check it. A
  two-lane image on the one-lane block overruns the result FIFO when a second pass meets a held
  result port, and a one-lane image on the derivative leaves lane 1 on a stale i-particle
  (design review D5, Interface section Lane count and kernel image). The overrun at the top is
  not simulated.
- The derivative's tile outline allows 5.6% growth after placement (`TILE_DUAL_GROWTH`), what
  run `tile_dual-final-1` showed, where the one-lane tile's 4% left 59.18% of the core filled.
  Run `dual-release-1` grew a little more and ends at 58.69% with taps, 0.31 points inside
  design review D1's band. The placed floorplan check aims at 58% less that growth (54.92% +- 2
  points), so a placed tile at 58% would now fail it.
- The derivative's top lands its tiles' clock pins within -7.1 to +18.6 ps of their goals at FF,
  but its spine's registers clock before the tiles' own insertion, so the tiles' control inputs
  arrive too early. The timing ECO delays them with HB4xp67 stages until each arrives 30 ps
  after its tile's mean clock arrival: 1,573 stages in run `dual-release-1` (869 in run
  `forcepipe_dual-layout-1`), about 2,473 nets routed again. A tree with an early branch for the
  spine's control registers would remove them.
- Flat timing of the derivative passes 4 of 4 on the held top's databases (both netlists, every tile copy's extraction): +18.8 ps setup at SS, and +3.5 ps hold at FF on the held round's cone; inside the tiles +8.0 ps, the same as the tile alone, and between tile and top +14.0 ps (`scan_in[9]` into `u_tile_4`), where run `forcepipe_dual-layout-1` missed by 1.3 ps. The margin of `jword` over its 25 ps budget is 2.6 ps.
- The top's worst data slew is 307.0 ps at SS against 320 ps (run `forcepipe_dual-eco-3`).
- `make dual-signoff` ran from a clean clone in three parts at three commits, not as one
  uninterrupted command: the tile's Vt return refused a driver that the detailed route had
  overloaded, and the top's sign-off found one DRC marker. The fixes are scripted stages (the
  tile's ECO repairs slew and load; `make forcepipe_dual-eco-3` moves the clock gate under the
  marker), but the marker and the free gap of the third round belong to that one build. A rebuild
  with the flow threads pinned should repeat it, as the one-lane rebuild repeated release 1.2
  byte for byte (run `rebuild-5`). Run `dual-rebuild-1` rebuilt the derivative from a clean
  clone, by its build steps rather than `make dual-signoff` in one piece: `tile_dual` signed off
  with every recorded figure unchanged, and the third round found the clock gate where run
  `dual-release-1` had it and moved it as scripted. That run's databases had no recorded SHA-256,
  so byte equality is not shown. The views' input delay has since run on the held top too (run
  `forcepipe_dual-held-1`).
- The DRC deck runs on 308 of the top's 1,540 windows, drawn by sign-off, so a marker outside
  them is not seen. Run `forcepipe_dual-eco-3`'s windows covered the moved clock gate's old and
  new places.
- `res_ready` reaches its port buffer over 3.5 kohm of wire at the top; the chip's driver sees
  that net as 13.8 fF, and the views count its extra edge delay from slack.
- The top's second ECO round reads the first route's report, not the first round's; the 32
  violations that round 1 left were cleared by the whole-die detailed route of round 2, not by
  name.
- Area recovery of the derivative's own top logic was not tried: 32,802 cells after synthesis
  and 5,355 um2 of standard cells in the final database, against the plan's 16,000 cells.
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
- The main bench of both blocks does not catch a lost reset of the sequencer's `fetch_release` or
  `fetch_end` register; only the reset-sweep bench does, and sign-off counts a second bench for
  mutants only outside a release. The sweep runs one pass of 16 records at one hclk phase with
  `res_ready` always high. A reset before the pass's first host word (while START crosses or the
  pass waits in the queue), during a microcode load or while the result port is held is not
  swept.
- Of the 88 reset assignments of the clk domain, 52 on the one-lane copy and 50 on the
  derivative's can be removed one at a time and the reset-sweep bench still passes (run
  `reset-sweep-2`). Which of them no test at the ports can see and which the bench misses is not
  sorted out, and the main bench was not run on those copies.

## Tools

The project needs the machine's `signoff` command (the sign-off of every level: only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy and pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the functional ECOs of the top: patches, release 1.2's round script `eco.tcl` as released, the held rounds' `held_eco.tcl`, and the cone and except-list generators |
| `dual/` | the dual-lane derivative's patches on the released RTL and bench |
| `model/`, `microcode/` | reference model, kernel scheduler and assembler, kernel image |
| `tb/`, `tests/` | top-level bench, vectors and generators, unit benches, own checks |
| `flow/` | constraints and flow scripts of both levels |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records, layout pictures |

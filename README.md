# nembus-forcepipe

The Hermite gravity pipeline block of an N-body accelerator, hardened in ASAP7 at 800 MHz. It
computes the softened acceleration, jerk, potential and nearest neighbour of i-particles against a
stream of j-particles. Eight one-lane FP32 tiles (module `tile`, hardened once and placed eight
times) run one statically scheduled kernel that a sequencer broadcasts from a microcode SRAM, and
the top (module `forcepipe`) feeds them from eight j-buffers, sums their partial results exactly in
fixed point and sends the results out on a 64-bit stream. Configuration, the i-particle and the
microcode arrive over a 32-bit AHB-Lite port on its own clock.

![The top after global placement: tiles in two rows on the spine that holds the j-buffers](runs/forcepipe-place.png)

The block is **not signed off**. Both levels are placed at 800 MHz with positive setup slack at SS,
the RTL passes its bench, coverage and mutant bars, and the placed netlists pass the equivalence,
RTL, gate-level, structure and crossing checks. Clock trees, routing, GDS and the whole sign-off
run of each level are the next work: the tile has its own clock tree and routes on M1 to M6 with no
router violations (run `tile-cts-1`), and its fill, GDS, views and sign-off run come next. The top's first trees left up to
-145 ps of hold between gated branches (run `top-cts-1`). Every open item stands in
`signoff/pending` with its figure. The RTL is frozen at commit b018a4b: a later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from commit f457c69. Each row names the run that made it, and `runs/` describes the
runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock `clk` | 800 MHz (1.25 ns) | tile +186 ps worst setup slack at SS, ideal clocks, after global placement | tile-place-1 |
| | | top +76.8 ps worst setup slack at SS, ideal clocks, after placement | top-place-1 |
| Kernel rate | at most 48 cycles per interaction per lane | 48.000 | bench workload run |
| Bench on RTL | every run passes | 11 of 11; coverage 98.85% of lines, 97.78% of branches; mutants 30 of 30 and 18 of 20 caught | sign-off `--only lock,design,bench,coverage,mutants` |
| Sustained rate over 336-record passes | (reported) | 125.2 million interactions per second, 131.3 cycles of overhead per pass | bench workload run |
| Tile size | 28,000 cells planned, 1 or 2 lanes | 20,514 cells at one lane (38,649 at two) | tile-synth-lanes |
| Tile utilization | 58% | 58.68% | tile-place-1 |
| Tile outline | 1.5 : 1, pins on one long edge | 91.53 x 61.02 um, all 268 pins on the north edge | tile-place-1 |
| Top outline and channels | 2 : 1, channels at most 12 um, spine at least 93 um | 430.38 x 215.19 um, channels 11.99 um, spine 93.15 um | top-place-1 |
| Vt mix, each level | SLVT at most 35%, RVT at least 30% | tile 22.0% SLVT, 69.9% RVT; top 24.3% SLVT, 64.1% RVT (placed databases, not final) | tile-place-1, top-place-1 |
| Tile clock tree | latency and skew as low as the kit allows | 222 ps mean latency, 24 ps skew at SS; 129 ps and 19 ps at FF; 865 hold buffers (global route) | tile-cts-1 |
| Static IR drop | 3% per rail (0.75% tile, 2.25% top) | not measured on a routed database | |
| Setup and hold in `func` and `shift`, SS and FF | met | tile at global route: +164 ps setup, +9.6 ps hold in `func`; top after its tree: +13.5 ps setup, -82.6 ps hold at FF; no extracted run | tile-cts-1, top-cts-1 |
| DRC, LVS, antennas | clean | tile: 0 router violations after detailed routing; the decks have not run | tile-cts-1 |

## Verification

- `make ci` is the test command: model, assembler and kernel tests, the bit-exact unit benches of the
  arithmetic and of the tile, `signoff run` on the sources and bench with coverage and mutants, the tile flow
  through global placement, `signoff run --early` on both levels and the floorplan check.
- The top-level bench (`tb/forcepipe_tb.sv`) is written from the specification and checks every
  result word bit for bit against the model (`model/forcepipe_model.py`). It has eleven runs.
- Own checks beside the sign-off command: `tests/xcheck` (four-state Icarus run with the R11 capture
  cycle), `tests/scan` (scan shift through every chain of a placed netlist), `scripts/vt_share.py`,
  `scripts/layout_figures.py` and `scripts/check_floorplan.py`.

- `make signoff` rebuilds both levels to GDS, runs `signoff run` on each and then the own checks;
  `make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC. Neither has completed yet.

## Known weaknesses

- One lane per tile: the first synthesis put the two-lane tile at 38,649 cells, so the block runs
  8 interactions per 48 cycles, half the plan's rate (design review R19).
- The top's own logic is 32,981 cells against the estimate of 16,000; the reduction, the result
  FIFO and the descriptor registers are the largest parts.
- `hresetn` during a START can queue a partly cleared descriptor (design review R17), and two
  mutants survive the bench (see `signoff/pending`).
- The four FP32 units each carry their own copy of the prefix-adder function.
- 702 of the tile's 865 hold buffers sit on its `ucode` and `jword` inputs, because their minimum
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

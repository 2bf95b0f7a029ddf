# Continuous integration, run by .ci/run on a clean clone

.PHONY: ci ci-model ci-units ci-bench ci-tile ci-early ci-floorplan ci-eco equivalence
.PHONY: ci-flows ci-benches ci-dual-source ci-dual-bench ci-dual-tile ci-dual-early ci-dual-floorplan

# The flows (8 threads) and the bench sign-offs (6 threads) run side by side, each group in order
ci: ci-model ci-units ci-eco ci-dual-source
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-flows ci-benches

ci-flows:
	$(MAKE) --no-print-directory -j1 ci-tile ci-early ci-floorplan ci-dual-tile ci-dual-early ci-dual-floorplan

ci-benches:
	$(MAKE) --no-print-directory -j1 ci-bench ci-dual-bench

# Model, assembler and kernel
ci-model:
	python3 -m pytest -q tests/test_fp32.py tests/test_model.py tests/test_asm.py tests/test_kernel.py

# Arithmetic units and the tile, bit for bit against the model
ci-units:
	python3 tests/unit/run_fpu.py
	python3 tests/unit/run_tile.py

# Sign-off of the sources and the bench, with coverage and mutants, on the copy that both ECO
# rounds patch
ci-bench: held-source
	signoff run signoff/forcepipe_held.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-bench

# The tile through global placement
ci-tile: tile-place

# Constraints and taps of both levels before routing
ci-early: tile-place top-synth
	signoff run signoff/tile.toml --early $(TILE_PLACED) --out build/signoff/ci-early-tile
	signoff run signoff/forcepipe.toml --early $(FORCEPIPE_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-forcepipe

# Floorplan and scan targets of the placed tile
ci-floorplan: check-floorplan

# The ECO rounds' patches apply to the frozen RTL and bench without fuzz
ci-eco: eco-source held-source

# Dual-lane derivative: its patches apply without fuzz or offset, the sign-off of its sources and
# bench at both levels, its tile through global placement, the early sign-off of both levels and
# the floorplan checks of its placed tile and its top's floorplan
ci-dual-source: dual-source forcepipe_dual-held-source

ci-dual-bench: dual-source forcepipe_dual-held-source
	signoff run signoff/forcepipe_dual_held.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-dual-bench-forcepipe_dual
	signoff run signoff/tile_dual.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-dual-bench-tile_dual

ci-dual-tile: tile_dual-place

ci-dual-early: tile_dual-place forcepipe_dual-synth
	signoff run signoff/tile_dual.toml --early $(TILE_DUAL_PLACED) --out build/signoff/ci-early-tile_dual
	signoff run signoff/forcepipe_dual.toml --early $(FORCEPIPE_DUAL_NETLIST) --out build/signoff/ci-early-forcepipe_dual

ci-dual-floorplan: tile_dual-check-floorplan forcepipe_dual-check-floorplan

# Equivalence proofs of the mutants that no port shows, with the changes they must catch. They take about
# twenty minutes one after another, so they run outside ci.
equivalence:
	python3 -m pytest -q tests/test_equivalence.py

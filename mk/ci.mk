# Continuous integration, run by .ci/run on a clean clone

.PHONY: ci ci-model ci-units ci-bench ci-tile ci-early ci-floorplan ci-eco equivalence

ci: ci-model ci-units ci-bench ci-tile ci-early ci-floorplan ci-eco

# Model, assembler and kernel
ci-model:
	python3 -m pytest -q tests/test_fp32.py tests/test_model.py tests/test_asm.py tests/test_kernel.py

# Arithmetic units and the tile, bit for bit against the model
ci-units:
	python3 tests/unit/run_fpu.py
	python3 tests/unit/run_tile.py

# Sign-off of the sources and the bench, with coverage and mutants
ci-bench:
	signoff run signoff/forcepipe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# The tile through global placement
ci-tile: tile-place

# Constraints and taps of both levels before routing
ci-early: tile-place top-synth
	signoff run signoff/tile.toml --early $(TILE_PLACED) --out build/signoff/ci-early-tile
	signoff run signoff/forcepipe.toml --early $(FORCEPIPE_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-forcepipe

# Floorplan and scan targets of the placed tile
ci-floorplan: check-floorplan

# The ECO's patch applies to the frozen RTL and bench without fuzz. Its bench runs in make signoff.
ci-eco: eco-source

# Equivalence proofs of the mutants that no port shows, with the changes they must catch. They take about
# twenty minutes one after another, so they run outside ci.
equivalence:
	python3 -m pytest -q tests/test_equivalence.py

# Sign-off of the tile and of the top after its second functional ECO from a clean checkout, and
# the project's own checks on the final databases

SIGNOFF_OWN    := build/signoff/own
SIGNOFF_ARGS   ?=
TILE_FINAL_ODB  = $(TILE_RESULTS)/6_final.odb
TOP_RESULTS     = $(HELD_RESULTS)
TOP_FINAL_ODB   = $(TOP_RESULTS)/6_final.odb

# Modules of the two levels, and the top's sign-off configuration
SIGNOFF_TILE       ?= tile
SIGNOFF_TOP        ?= forcepipe
SIGNOFF_TOP_CONFIG ?= forcepipe_held
TOP_SIGNOFF_RUN     = build/signoff/$(SIGNOFF_TOP_CONFIG)

OWN_CHECKS := xcheck scan-shift vt-share-tile vt-share-forcepipe layout-figures flat-timing ir-budget port-paths

.PHONY: signoff signoff-tile signoff-forcepipe own-checks $(addprefix own-,$(OWN_CHECKS))

# The tile is built first, because the top is built on the tile's routed views. The tile's
# sign-off run then goes on beside the top's build. Each level's build stops at its first failure;
# every judging step after it runs even when one before it failed, so that a run shows all that
# is left to do. The wall time and thread counts go into the log.
SIGNOFF_JOBS ?= 4
SIGNOFF_LOG  := build/signoff/make_signoff.log

signoff:
	@mkdir -p build/signoff
	@echo "make signoff: start $$(date -u +%FT%TZ), flow threads tile $(NUM_CORES), top $(FORCEPIPE_CORES), sign-off jobs $(SIGNOFF_JOBS), release runs $(SIGNOFF_RELEASE)" | tee $(SIGNOFF_LOG)
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory signoff-build-tile || failed="$$failed signoff-build-tile"; \
	if [ -z "$$failed" ]; then \
	  $(MAKE) --no-print-directory -j 2 signoff-tile-runs signoff-build-top || failed="$$failed tile-run-or-top-build"; \
	else \
	  $(MAKE) --no-print-directory signoff-tile-runs || true; \
	fi; \
	$(MAKE) --no-print-directory signoff-forcepipe || failed="$$failed signoff-forcepipe"; \
	$(MAKE) --no-print-directory -j 2 own-checks $(if $(filter 1,$(SIGNOFF_RELEASE)),signoff-release-forcepipe) \
	  || failed="$$failed own-checks-or-release"; \
	for level in $(SIGNOFF_TILE) $(SIGNOFF_TOP_CONFIG) $(if $(filter 1,$(SIGNOFF_RELEASE)),release-$(SIGNOFF_TILE) release-$(SIGNOFF_TOP_CONFIG)); do \
	  report=build/signoff/$$level/report.json; \
	  if [ -f $$report ]; then echo "$$level: $$(grep -o '"verdict": *"[A-Z]*"' $$report)"; else echo "$$level: no sign-off report"; fi; \
	done | tee -a $(SIGNOFF_LOG); \
	echo "make signoff: end $$(date -u +%FT%TZ), $$(( ($$(date +%s) - start) / 60 )) minutes" | tee -a $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" | tee -a $(SIGNOFF_LOG); exit 1; fi; \
	echo "make signoff: every step passed" | tee -a $(SIGNOFF_LOG)

# Layouts to GDS. The top's stages after placement each start from the database of the stage
# before, so they are called in flow order. The top is built as release 1.1 built it, and the ECO
# rounds of release 1.2 and of the held address phase follow, with the views of the last.
SIGNOFF_BUILD_TILE := tile-final tile-views
SIGNOFF_BUILD_TOP  := top-tile-views top-place top-cts top-grt top-route top-eco top-final eco-route eco-final \
  held-synth held-route held-final held-views

.PHONY: signoff-build signoff-build-tile signoff-build-top

signoff-build: signoff-build-tile
	$(MAKE) --no-print-directory signoff-build-top

signoff-build-tile:
	for stage in $(SIGNOFF_BUILD_TILE); do $(MAKE) -j 1 --no-print-directory $$stage || exit 1; done

signoff-build-top:
	for stage in $(SIGNOFF_BUILD_TOP); do $(MAKE) -j 1 --no-print-directory $$stage || exit 1; done

signoff-tile:
	signoff run signoff/$(SIGNOFF_TILE).toml --record -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-forcepipe:
	signoff run signoff/$(SIGNOFF_TOP_CONFIG).toml --record -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS)

# With SIGNOFF_RELEASE = 1 each level's release run follows its recorded run: the tile's beside
# the top's build, and the top's beside the own checks
SIGNOFF_RELEASE ?= 0

.PHONY: signoff-tile-runs signoff-release-tile signoff-release-forcepipe

signoff-tile-runs:
	$(MAKE) --no-print-directory signoff-tile
	$(if $(filter 1,$(SIGNOFF_RELEASE)),$(MAKE) --no-print-directory signoff-release-tile)

signoff-release-tile:
	signoff run signoff/$(SIGNOFF_TILE).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release-$(SIGNOFF_TILE)

signoff-release-forcepipe:
	signoff run signoff/$(SIGNOFF_TOP_CONFIG).toml --release -j $(SIGNOFF_TOP_JOBS) --out build/signoff/release-$(SIGNOFF_TOP_CONFIG)

# The top's run is most of the time of make signoff, and nothing else runs beside it
SIGNOFF_TOP_JOBS ?= 13

# Own checks, each logged for the hand-off
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

OWN_LOGGED = mkdir -p $(SIGNOFF_OWN) && set -o pipefail &&

own-xcheck:
	$(OWN_LOGGED) python3 tests/xcheck/run_xcheck.py --design $(HELD_DESIGN) 2>&1 | tee $(SIGNOFF_OWN)/xcheck.log

own-scan-shift:
	$(OWN_LOGGED) python3 tests/scan/run_scan_shift.py --levels tile forcepipe \
	  --tile-odb $(TILE_FINAL_ODB) --tile-chains $(BUILD)/$(SIGNOFF_TILE)/scan_chains_cts.txt \
	  --top-odb $(TOP_FINAL_ODB) --top-chains $(FORCEPIPE_BUILD)/scan_chains_cts.txt 2>&1 | tee $(SIGNOFF_OWN)/scan-shift.log

own-vt-share-tile:
	$(OWN_LOGGED) python3 scripts/vt_share.py --odb $(TILE_FINAL_ODB) 2>&1 | tee $(SIGNOFF_OWN)/vt-share-tile.log

own-vt-share-forcepipe:
	$(OWN_LOGGED) python3 scripts/vt_share.py --odb $(TOP_FINAL_ODB) 2>&1 | tee $(SIGNOFF_OWN)/vt-share-forcepipe.log

own-layout-figures:
	$(OWN_LOGGED) python3 scripts/layout_figures.py --tile-odb $(TILE_FINAL_ODB) --top-odb $(TOP_FINAL_ODB) \
	  --tile-views $(FORCEPIPE_TILE_VIEWS) --tile-master $(SIGNOFF_TILE) --top $(SIGNOFF_TOP) --clocks always \
	  2>&1 | tee $(SIGNOFF_OWN)/layout-figures.log

# Both modes at SS and FF, from the sign-off runs' netlists and parasitics
own-flat-timing:
	$(OWN_LOGGED) python3 scripts/flat_timing.py --top-run $(TOP_SIGNOFF_RUN) --modes func shift --corners SS FF --jobs 2 --threads 4 \
	  --top $(SIGNOFF_TOP) --tile-master $(SIGNOFF_TILE) 2>&1 | tee $(SIGNOFF_OWN)/flat-timing.log

own-ir-budget:
	$(OWN_LOGGED) python3 scripts/ir_budget.py --top-report $(TOP_SIGNOFF_RUN)/report.json --top $(SIGNOFF_TOP) \
	  --tile-master $(SIGNOFF_TILE) 2>&1 | tee $(SIGNOFF_OWN)/ir-budget.log

# Combinational paths from input to output ports, on each level's sign-off netlist in func. Both
# levels run even when the first fails.
own-port-paths:
	$(OWN_LOGGED) { status=0; for level in $(SIGNOFF_TILE) $(SIGNOFF_TOP); do \
	  netlist=build/signoff/$(SIGNOFF_TILE)/layout/final.v; [ $$level = $(SIGNOFF_TILE) ] || netlist=$(TOP_SIGNOFF_RUN)/layout/final.v; \
	  python3 scripts/port_paths.py --level $$level --tile-master $(SIGNOFF_TILE) --netlist $$netlist \
	    --tile-lib $(FORCEPIPE_TILE_VIEWS)/$(SIGNOFF_TILE)_slow.lib || status=1; \
	done; exit $$status; } 2>&1 | tee $(SIGNOFF_OWN)/port-paths.log

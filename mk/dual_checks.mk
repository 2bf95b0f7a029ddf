# Sign-off of the dual-lane derivative from a clean checkout, its own checks on the final databases,
# and its hand-off views

DUAL_OWN                 := build/signoff/own-dual
TILE_DUAL_FINAL_ODB      = $(TILE_DUAL_RESULTS)/6_final.odb
FORCEPIPE_DUAL_FINAL_ODB = $(DUAL_HELD_RESULTS)/6_final.odb
FORCEPIPE_DUAL_RUN       = build/signoff/forcepipe_dual_held
TILE_DUAL_RUN            = build/signoff/tile_dual
DUAL_TILE_VIEWS          = $(FORCEPIPE_DUAL_BUILD)/tile_views

# Flat timing takes DUAL_FLAT_JOBS sessions of four threads
DUAL_FLAT_JOBS ?= 2

# Each check keeps the one-lane check's name and log name, so that the hand-off rules read the
# derivative's logs unchanged. The scripts get the derivative's level names.
DUAL_OWN_CHECKS := xcheck scan-shift vt-share-tile vt-share-forcepipe layout-figures flat-timing ir-budget port-paths \
  floorplan-tile floorplan-forcepipe tile-instances

.PHONY: dual-own-checks $(addprefix dual-own-,$(DUAL_OWN_CHECKS))

dual-own-checks:
	@failed=""; \
	for check in $(DUAL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory dual-own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "dual own checks failed:$$failed"; exit 1; fi; \
	echo "dual own checks passed: $(DUAL_OWN_CHECKS)"

DUAL_LOGGED = mkdir -p $(DUAL_OWN) && set -o pipefail &&

# The derivative's RTL after its functional ECO, with its two-lane kernel image; ID reads 0x4650_0101
dual-own-xcheck: forcepipe_dual-held-source
	$(DUAL_LOGGED) python3 tests/xcheck/run_xcheck.py --design $(DUAL_HELD_DESIGN) --kernel microcode/kernel_dual \
	  --id 46500101 --work $(DUAL_OWN)/xcheck 2>&1 | tee $(DUAL_OWN)/xcheck.log

# Every chain of both levels; the top's eight chains through the tiles by connectivity
dual-own-scan-shift:
	$(DUAL_LOGGED) python3 tests/scan/run_scan_shift.py --levels tile_dual forcepipe_dual \
	  --tile-odb $(TILE_DUAL_FINAL_ODB) --tile-chains $(TILE_DUAL_BUILD)/scan_chains_cts.txt \
	  --top-odb $(FORCEPIPE_DUAL_FINAL_ODB) --top-chains $(FORCEPIPE_DUAL_BUILD)/scan_chains_cts.txt \
	  --work $(DUAL_OWN)/scan 2>&1 | tee $(DUAL_OWN)/scan-shift.log

dual-own-vt-share-tile:
	$(DUAL_LOGGED) python3 scripts/vt_share.py --odb $(TILE_DUAL_FINAL_ODB) 2>&1 | tee $(DUAL_OWN)/vt-share-tile.log

dual-own-vt-share-forcepipe:
	$(DUAL_LOGGED) python3 scripts/vt_share.py --odb $(FORCEPIPE_DUAL_FINAL_ODB) 2>&1 | tee $(DUAL_OWN)/vt-share-forcepipe.log

dual-own-layout-figures:
	$(DUAL_LOGGED) python3 scripts/layout_figures.py --tile-odb $(TILE_DUAL_FINAL_ODB) --top-odb $(FORCEPIPE_DUAL_FINAL_ODB) \
	  --tile-views $(DUAL_TILE_VIEWS) --tile-master tile_dual --top forcepipe_dual --clocks always \
	  --work $(DUAL_OWN)/figures 2>&1 | tee $(DUAL_OWN)/layout-figures.log

# Both modes at SS and FF, from the sign-off runs' netlists and every tile copy's parasitics
dual-own-flat-timing:
	$(DUAL_LOGGED) python3 scripts/flat_timing.py --top-run $(FORCEPIPE_DUAL_RUN) --tile-run $(TILE_DUAL_RUN) \
	  --modes func shift --corners SS FF --jobs $(DUAL_FLAT_JOBS) --threads 4 --top forcepipe_dual --tile-master tile_dual \
	  --work $(DUAL_OWN)/flat_timing 2>&1 | tee $(DUAL_OWN)/flat-timing.log

dual-own-ir-budget:
	$(DUAL_LOGGED) python3 scripts/ir_budget.py --top-report $(FORCEPIPE_DUAL_RUN)/report.json \
	  --tile-report $(TILE_DUAL_RUN)/report.json --top forcepipe_dual --tile-master tile_dual \
	  2>&1 | tee $(DUAL_OWN)/ir-budget.log

# Both levels run even when the first fails
dual-own-port-paths:
	$(DUAL_LOGGED) { status=0; for level in tile_dual forcepipe_dual; do \
	  netlist=$(TILE_DUAL_RUN)/layout/final.v; [ $$level = tile_dual ] || netlist=$(FORCEPIPE_DUAL_RUN)/layout/final.v; \
	  python3 scripts/port_paths.py --level $$level --tile-master tile_dual --netlist $$netlist \
	    --tile-lib $(DUAL_TILE_VIEWS)/tile_dual_slow.lib --out $(DUAL_OWN)/port_paths/$$level || status=1; \
	done; exit $$status; } 2>&1 | tee $(DUAL_OWN)/port-paths.log

# The floorplan and scan targets, held on the final databases as CI holds them on the placed ones
dual-own-floorplan-tile:
	$(DUAL_LOGGED) python3 scripts/check_floorplan.py --level tile_dual --odb $(TILE_DUAL_FINAL_ODB) \
	  2>&1 | tee $(DUAL_OWN)/floorplan-tile.log

dual-own-floorplan-forcepipe:
	$(DUAL_LOGGED) python3 scripts/check_floorplan.py --level forcepipe_dual --odb $(FORCEPIPE_DUAL_FINAL_ODB) \
	  2>&1 | tee $(DUAL_OWN)/floorplan-forcepipe.log

# Design review D2 at gate level: u_tile_0 to u_tile_7 are tile_dual in sign-off's netlist and in
# the routed database, and nothing links the one-lane tile. The script first runs on
# tests/cases/tile_instances_one_lane.v, where u_tile_5 is a tile, and fails unless it reports
# "u_tile_5 is tile, not tile_dual" there.
dual-own-tile-instances:
	$(DUAL_LOGGED) python3 scripts/tile_instances.py --top forcepipe_dual --master tile_dual --forbid tile \
	  --netlist $(FORCEPIPE_DUAL_RUN)/layout/final.v --odb $(FORCEPIPE_DUAL_FINAL_ODB) \
	  --work $(DUAL_OWN)/tile_instances 2>&1 | tee $(DUAL_OWN)/tile-instances.log

# Hand-off of both levels by the rules of make handoff, with the derivative's names, databases,
# sign-off runs, views and own-check logs
DUAL_HANDOFF      := build/handoff-dual
DUAL_HANDOFF_WORK := build/handoff_work_dual
DUAL_CHECK_VIEWS  := build/check_views_dual
DUAL_VIEWS_JOBS   ?= 3

.PHONY: dual-handoff dual-check-views

dual-handoff:
	$(MAKE) --no-print-directory handoff SIGNOFF_TILE=tile_dual SIGNOFF_TOP=forcepipe_dual SIGNOFF_TOP_CONFIG=forcepipe_dual_held \
	  SIGNOFF_OWN=$(DUAL_OWN) TILE_RESULTS=$(TILE_DUAL_RESULTS) TOP_RESULTS=$(DUAL_HELD_RESULTS) \
	  TOP_VIEWS_DIR=$(FORCEPIPE_DUAL_BUILD)/views_held HANDOFF=$(DUAL_HANDOFF) HANDOFF_WORK=$(DUAL_HANDOFF_WORK)

dual-check-views:
	mkdir -p $(DUAL_CHECK_VIEWS) && set -o pipefail && \
	python3 scripts/check_views.py --handoff $(DUAL_HANDOFF) --work $(DUAL_CHECK_VIEWS) --jobs $(DUAL_VIEWS_JOBS) \
	  --tile-master tile_dual --top forcepipe_dual 2>&1 | tee $(DUAL_CHECK_VIEWS)/check-views.log

# The derivative from a clean checkout, in the order of make signoff: the tile to GDS and views,
# then the top's stages with the tile's sign-off beside them, the top's sign-off, and the judging
# steps, each of which runs even when one before it failed. With DUAL_RELEASE = 1 each level's
# release run (signoff run --release) follows its recorded run: the tile's beside the top's build,
# and the top's beside the judging steps.
DUAL_RELEASE     ?= 0
DUAL_SIGNOFF_LOG := build/signoff/make_dual_signoff.log
DUAL_BUILD_TILE  := tile_dual-final tile_dual-views
DUAL_BUILD_TOP   := forcepipe_dual-place forcepipe_dual-cts forcepipe_dual-grt forcepipe_dual-route forcepipe_dual-eco forcepipe_dual-eco-2 \
  forcepipe_dual-eco-3 forcepipe_dual-final forcepipe_dual-held-synth forcepipe_dual-held-route forcepipe_dual-held-final \
  forcepipe_dual-held-views
DUAL_TOP_CORES    = $(patsubst FORCEPIPE_CORES=%,%,$(filter FORCEPIPE_CORES=%,$(FORCEPIPE_DUAL_LAYOUT)))

.PHONY: dual-signoff dual-build-tile dual-build-top dual-signoff-tile dual-signoff-forcepipe
.PHONY: dual-tile-runs dual-top-runs dual-judge dual-release-tile dual-release-forcepipe

dual-signoff:
	@mkdir -p build/signoff
	@echo "make dual-signoff: start $$(date -u +%FT%TZ), flow threads tile $(NUM_CORES), top $(DUAL_TOP_CORES), sign-off jobs tile $(SIGNOFF_JOBS), top $(SIGNOFF_TOP_JOBS), flat timing $(DUAL_FLAT_JOBS) x 4, view check $(DUAL_VIEWS_JOBS) x 4, release runs $(DUAL_RELEASE)" | tee $(DUAL_SIGNOFF_LOG)
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory dual-build-tile || failed="$$failed dual-build-tile"; \
	if [ -z "$$failed" ]; then \
	  $(MAKE) --no-print-directory -j 2 dual-tile-runs dual-build-top || failed="$$failed tile-runs-or-top-build"; \
	else \
	  $(MAKE) --no-print-directory dual-tile-runs || true; \
	fi; \
	$(MAKE) --no-print-directory dual-top-runs || failed="$$failed top-runs-or-judging"; \
	for run in tile_dual forcepipe_dual_held $(if $(filter 1,$(DUAL_RELEASE)),release-tile_dual release-forcepipe_dual_held); do \
	  report=build/signoff/$$run/report.json; \
	  if [ -f $$report ]; then echo "$$run: $$(grep -o '"verdict": *"[A-Z]*"' $$report)"; else echo "$$run: no sign-off report"; fi; \
	done | tee -a $(DUAL_SIGNOFF_LOG); \
	echo "make dual-signoff: end $$(date -u +%FT%TZ), $$(( ($$(date +%s) - start) / 60 )) minutes" | tee -a $(DUAL_SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make dual-signoff: failed:$$failed" | tee -a $(DUAL_SIGNOFF_LOG); exit 1; fi; \
	echo "make dual-signoff: every step passed" | tee -a $(DUAL_SIGNOFF_LOG)

dual-build-tile:
	for stage in $(DUAL_BUILD_TILE); do $(MAKE) -j 1 --no-print-directory $$stage || exit 1; done

dual-build-top:
	for stage in $(DUAL_BUILD_TOP); do $(MAKE) -j 1 --no-print-directory $$stage || exit 1; done

dual-signoff-tile:
	signoff run signoff/tile_dual.toml --record -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

dual-signoff-forcepipe:
	signoff run signoff/forcepipe_dual_held.toml --record -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS)

dual-release-tile:
	signoff run signoff/tile_dual.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release-tile_dual

dual-release-forcepipe:
	signoff run signoff/forcepipe_dual_held.toml --release -j $(SIGNOFF_TOP_JOBS) --out build/signoff/release-forcepipe_dual_held

dual-tile-runs:
	$(MAKE) --no-print-directory dual-signoff-tile
	$(if $(filter 1,$(DUAL_RELEASE)),$(MAKE) --no-print-directory dual-release-tile)

# The judging steps each run even when one before them failed
dual-judge:
	@failed=""; \
	for step in dual-own-checks dual-handoff dual-check-views; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "dual judging steps failed:$$failed"; exit 1; fi

dual-top-runs:
	$(MAKE) --no-print-directory dual-signoff-forcepipe; status=$$?; \
	$(MAKE) --no-print-directory -j 2 dual-judge $(if $(filter 1,$(DUAL_RELEASE)),dual-release-forcepipe) || status=1; \
	exit $$status

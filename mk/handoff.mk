# Hand-off views of the tile and the top, from the final routed databases and their sign-off runs

HANDOFF          := build/handoff
HANDOFF_TILE_RUN := build/signoff/tile
HANDOFF_TOP_RUN  := build/signoff/forcepipe_eco
TILE_VIEWS_DIR   := build/tile/views
TOP_VIEWS_DIR    := build/forcepipe/views_eco

HANDOFF_WORK     := build/handoff_work

# Runs named in the manifest, as make handoff HANDOFF_TILE_RUN_NAME=... HANDOFF_TOP_RUN_NAME=...
HANDOFF_TILE_RUN_NAME ?= not named
HANDOFF_TOP_RUN_NAME  ?= not named

# Each entry is level:file in the hand-off:source. The netlist for simulation is sign-off's, without
# physical-only cells; the routed netlist holds every cell and the supply connections. The netlist and the SPEF of a level come from
# the same sign-off run, so that their names agree. The SDC of a mode is the one that sign-off
# read at the slow corner.
HANDOFF_FILES = \
  tile:tile/tile.gds:$(TILE_RESULTS)/6_final.gds \
  tile:tile/tile.lef:$(TILE_VIEWS_DIR)/tile.lef \
  $(foreach side,late early,$(foreach corner,SS:slow TT:typical FF:fast,\
    tile:tile/tile_$(firstword $(subst :, ,$(corner)))_$(side).lib:$(TILE_VIEWS_DIR)/tile_$(lastword $(subst :, ,$(corner)))_$(side).lib)) \
  tile:tile/tile.v:$(HANDOFF_TILE_RUN)/layout/final.v \
  tile:tile/tile_routed.v:$(HANDOFF_WORK)/tile_routed.v \
  $(foreach corner,SS TT FF,tile:tile/tile_$(corner).spef:$(HANDOFF_TILE_RUN)/parasitics/$(corner).spef) \
  $(foreach mode,func shift,tile:tile/tile_$(mode).sdc:$(HANDOFF_TILE_RUN)/timing/$(mode)/SS/effective.sdc) \
  tile:tile/tile_vt_share.txt:$(SIGNOFF_OWN)/vt-share-tile.log \
  forcepipe:forcepipe/forcepipe.gds:$(ECO_RESULTS)/6_final.gds \
  forcepipe:forcepipe/forcepipe.lef:$(TOP_VIEWS_DIR)/forcepipe.lef \
  $(foreach side,late early,$(foreach corner,SS:slow TT:typical FF:fast,\
    forcepipe:forcepipe/forcepipe_$(firstword $(subst :, ,$(corner)))_$(side).lib:$(TOP_VIEWS_DIR)/forcepipe_$(lastword $(subst :, ,$(corner)))_$(side).lib)) \
  forcepipe:forcepipe/forcepipe.v:$(HANDOFF_TOP_RUN)/layout/final.v \
  forcepipe:forcepipe/forcepipe_routed.v:$(HANDOFF_WORK)/forcepipe_routed.v \
  $(foreach corner,SS TT FF,forcepipe:forcepipe/forcepipe_$(corner).spef:$(HANDOFF_TOP_RUN)/parasitics/$(corner).spef) \
  $(foreach mode,func shift,forcepipe:forcepipe/forcepipe_$(mode).sdc:$(HANDOFF_TOP_RUN)/timing/$(mode)/SS/effective.sdc) \
  forcepipe:forcepipe/forcepipe_vt_share.txt:$(SIGNOFF_OWN)/vt-share-forcepipe.log \
  forcepipe:ir_drop.txt:$(SIGNOFF_OWN)/ir-budget.log

.PHONY: handoff

# Sign-off writes its SDC in ns and fF, while the kit's Liberty counts in ps, so each hand-off
# SDC begins with its units
HANDOFF_SDC_UNITS := set_units -time ns -capacitance fF

# Every file must exist and be no older than its level's final database. The Vt and IR logs
# must hold their figures, since a check that could not read its input still writes a log.
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK); mkdir -p $(HANDOFF_WORK); \
	for level in tile:$(TILE_FINAL_ODB) forcepipe:$(TOP_FINAL_ODB); do \
	  NETLIST_DB=$${level#*:} NETLIST_OUT=$(HANDOFF_WORK)/$${level%%:*}_routed.v \
	    openroad -exit -no_init -no_splash flow/common/routed_netlist.tcl > $(HANDOFF_WORK)/$${level%%:*}_routed.log 2>&1 || \
	    { echo "handoff: no routed netlist of $${level%%:*}, see $(HANDOFF_WORK)"; exit 1; }; \
	done; \
	missing=""; stale=""; empty=""; \
	for entry in $(HANDOFF_FILES); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; target=$(HANDOFF)/$${rest%%:*}; source=$${rest#*:}; \
	  case $$level in tile) database=$(TILE_FINAL_ODB);; *) database=$(TOP_FINAL_ODB);; esac; \
	  if [ ! -s "$$source" ]; then missing="$$missing $$source"; \
	  elif [ ! -f "$$database" ] || [ "$$source" -ot "$$database" ]; then stale="$$stale $$source"; \
	  elif [ "$${target%.sdc}" != "$$target" ]; then mkdir -p $$(dirname $$target) && \
	    { echo "$(HANDOFF_SDC_UNITS)"; cat "$$source"; } > "$$target"; \
	  else mkdir -p $$(dirname $$target) && cp "$$source" "$$target"; fi; \
	done; \
	for figures in tile/tile_vt_share.txt:RVT forcepipe/forcepipe_vt_share.txt:RVT ir_drop.txt:VDD; do \
	  file=$(HANDOFF)/$${figures%%:*}; \
	  if [ -f $$file ] && ! grep -q "^$${figures#*:} " $$file; then empty="$$empty $$file"; fi; \
	done; \
	for item in $$missing; do echo "handoff: missing $$item"; done; \
	for item in $$stale; do echo "handoff: older than its final database: $$item"; done; \
	for item in $$empty; do echo "handoff: no figures in $$item"; done; \
	if [ -n "$$missing$$stale$$empty" ]; then exit 1; fi; \
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) $(foreach entry,$(HANDOFF_FILES),--entry $(entry)) \
	  --database tile:$(TILE_FINAL_ODB) --database forcepipe:$(TOP_FINAL_ODB) \
	  --run "tile:$(HANDOFF_TILE_RUN_NAME)" --run "forcepipe:$(HANDOFF_TOP_RUN_NAME)" || exit 1; \
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS; \
	echo "handoff: $$(wc -l < SHA256SUMS) files in $(HANDOFF)"

# Every view of the hand-off read with the kit's libraries alone, and the top's Liberty view timed
# against its own netlist and parasitics at SS and FF
.PHONY: check-views
check-views:
	mkdir -p build/check_views && set -o pipefail && \
	python3 scripts/check_views.py --handoff $(HANDOFF) --work build/check_views 2>&1 | tee build/check_views/check-views.log

# Hand-off views of the tile and the top, from the final routed databases and their sign-off runs

HANDOFF          := build/handoff
HANDOFF_TILE_RUN := build/signoff/$(SIGNOFF_TILE)
HANDOFF_TOP_RUN  := $(TOP_SIGNOFF_RUN)
TILE_VIEWS_DIR   := build/$(SIGNOFF_TILE)/views
TOP_VIEWS_DIR    := build/$(SIGNOFF_TOP)/views_held

HANDOFF_WORK     := build/handoff_work

# Runs named in the manifest, as make handoff HANDOFF_TILE_RUN_NAME=... HANDOFF_TOP_RUN_NAME=...
HANDOFF_TILE_RUN_NAME ?= not named
HANDOFF_TOP_RUN_NAME  ?= not named

# Each entry is level:file in the hand-off:source. The netlist for simulation is sign-off's, without
# physical-only cells; the routed netlist holds every cell and the supply connections. The netlist and the SPEF of a level come from
# the same sign-off run, so that their names agree. The SDC of a mode is the one that sign-off
# read at the slow corner.
HANDOFF_FILES = \
  $(SIGNOFF_TILE):$(SIGNOFF_TILE)/$(SIGNOFF_TILE).gds:$(TILE_RESULTS)/6_final.gds \
  $(SIGNOFF_TILE):$(SIGNOFF_TILE)/$(SIGNOFF_TILE).lef:$(TILE_VIEWS_DIR)/$(SIGNOFF_TILE).lef \
  $(foreach side,late early,$(foreach corner,SS:slow TT:typical FF:fast,\
    $(SIGNOFF_TILE):$(SIGNOFF_TILE)/$(SIGNOFF_TILE)_$(firstword $(subst :, ,$(corner)))_$(side).lib:$(TILE_VIEWS_DIR)/$(SIGNOFF_TILE)_$(lastword $(subst :, ,$(corner)))_$(side).lib)) \
  $(SIGNOFF_TILE):$(SIGNOFF_TILE)/$(SIGNOFF_TILE).v:$(HANDOFF_TILE_RUN)/layout/final.v \
  $(SIGNOFF_TILE):$(SIGNOFF_TILE)/$(SIGNOFF_TILE)_routed.v:$(HANDOFF_WORK)/$(SIGNOFF_TILE)_routed.v \
  $(foreach corner,SS TT FF,$(SIGNOFF_TILE):$(SIGNOFF_TILE)/$(SIGNOFF_TILE)_$(corner).spef:$(HANDOFF_TILE_RUN)/parasitics/$(corner).spef) \
  $(foreach mode,func shift,$(SIGNOFF_TILE):$(SIGNOFF_TILE)/$(SIGNOFF_TILE)_$(mode).sdc:$(HANDOFF_TILE_RUN)/timing/$(mode)/SS/effective.sdc) \
  $(SIGNOFF_TILE):$(SIGNOFF_TILE)/$(SIGNOFF_TILE)_vt_share.txt:$(SIGNOFF_OWN)/vt-share-tile.log \
  $(SIGNOFF_TOP):$(SIGNOFF_TOP)/$(SIGNOFF_TOP).gds:$(TOP_RESULTS)/6_final.gds \
  $(SIGNOFF_TOP):$(SIGNOFF_TOP)/$(SIGNOFF_TOP).lef:$(TOP_VIEWS_DIR)/$(SIGNOFF_TOP).lef \
  $(foreach side,late early,$(foreach corner,SS:slow TT:typical FF:fast,\
    $(SIGNOFF_TOP):$(SIGNOFF_TOP)/$(SIGNOFF_TOP)_$(firstword $(subst :, ,$(corner)))_$(side).lib:$(TOP_VIEWS_DIR)/$(SIGNOFF_TOP)_$(lastword $(subst :, ,$(corner)))_$(side).lib)) \
  $(SIGNOFF_TOP):$(SIGNOFF_TOP)/$(SIGNOFF_TOP).v:$(HANDOFF_TOP_RUN)/layout/final.v \
  $(SIGNOFF_TOP):$(SIGNOFF_TOP)/$(SIGNOFF_TOP)_routed.v:$(HANDOFF_WORK)/$(SIGNOFF_TOP)_routed.v \
  $(foreach corner,SS TT FF,$(SIGNOFF_TOP):$(SIGNOFF_TOP)/$(SIGNOFF_TOP)_$(corner).spef:$(HANDOFF_TOP_RUN)/parasitics/$(corner).spef) \
  $(foreach mode,func shift,$(SIGNOFF_TOP):$(SIGNOFF_TOP)/$(SIGNOFF_TOP)_$(mode).sdc:$(HANDOFF_TOP_RUN)/timing/$(mode)/SS/effective.sdc) \
  $(SIGNOFF_TOP):$(SIGNOFF_TOP)/$(SIGNOFF_TOP)_vt_share.txt:$(SIGNOFF_OWN)/vt-share-forcepipe.log \
  $(SIGNOFF_TOP):ir_drop.txt:$(SIGNOFF_OWN)/ir-budget.log

.PHONY: handoff

# Sign-off writes its SDC in ns and fF, while the kit's Liberty counts in ps, so each hand-off
# SDC begins with its units
HANDOFF_SDC_UNITS := set_units -time ns -capacitance fF

# Every file must exist and be no older than its level's final database. The Vt and IR logs
# must hold their figures, since a check that could not read its input still writes a log.
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK); mkdir -p $(HANDOFF_WORK); \
	for level in $(SIGNOFF_TILE):$(TILE_FINAL_ODB) $(SIGNOFF_TOP):$(TOP_FINAL_ODB); do \
	  NETLIST_DB=$${level#*:} NETLIST_OUT=$(HANDOFF_WORK)/$${level%%:*}_routed.v \
	    openroad -exit -no_init -no_splash flow/common/routed_netlist.tcl > $(HANDOFF_WORK)/$${level%%:*}_routed.log 2>&1 || \
	    { echo "handoff: no routed netlist of $${level%%:*}, see $(HANDOFF_WORK)"; exit 1; }; \
	done; \
	missing=""; stale=""; empty=""; \
	for entry in $(HANDOFF_FILES); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; target=$(HANDOFF)/$${rest%%:*}; source=$${rest#*:}; \
	  case $$level in $(SIGNOFF_TILE)) database=$(TILE_FINAL_ODB);; *) database=$(TOP_FINAL_ODB);; esac; \
	  if [ ! -s "$$source" ]; then missing="$$missing $$source"; \
	  elif [ ! -f "$$database" ] || [ "$$source" -ot "$$database" ]; then stale="$$stale $$source"; \
	  elif [ "$${target%.sdc}" != "$$target" ]; then mkdir -p $$(dirname $$target) && \
	    { echo "$(HANDOFF_SDC_UNITS)"; cat "$$source"; } > "$$target"; \
	  else mkdir -p $$(dirname $$target) && cp "$$source" "$$target"; fi; \
	done; \
	for figures in $(SIGNOFF_TILE)/$(SIGNOFF_TILE)_vt_share.txt:RVT $(SIGNOFF_TOP)/$(SIGNOFF_TOP)_vt_share.txt:RVT ir_drop.txt:VDD; do \
	  file=$(HANDOFF)/$${figures%%:*}; \
	  if [ -f $$file ] && ! grep -q "^$${figures#*:} " $$file; then empty="$$empty $$file"; fi; \
	done; \
	for item in $$missing; do echo "handoff: missing $$item"; done; \
	for item in $$stale; do echo "handoff: older than its final database: $$item"; done; \
	for item in $$empty; do echo "handoff: no figures in $$item"; done; \
	if [ -n "$$missing$$stale$$empty" ]; then exit 1; fi; \
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) $(foreach entry,$(HANDOFF_FILES),--entry $(entry)) \
	  --database $(SIGNOFF_TILE):$(TILE_FINAL_ODB) --database $(SIGNOFF_TOP):$(TOP_FINAL_ODB) \
	  --run "$(SIGNOFF_TILE):$(HANDOFF_TILE_RUN_NAME)" --run "$(SIGNOFF_TOP):$(HANDOFF_TOP_RUN_NAME)" || exit 1; \
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS; \
	echo "handoff: $$(wc -l < SHA256SUMS) files in $(HANDOFF)"

# Every view of the hand-off read with the kit's libraries alone, and the top's Liberty view timed
# against its own netlist and parasitics at SS and FF
.PHONY: check-views
check-views:
	mkdir -p build/check_views && set -o pipefail && \
	python3 scripts/check_views.py --handoff $(HANDOFF) --work build/check_views --tile-master $(SIGNOFF_TILE) --top $(SIGNOFF_TOP) \
	  2>&1 | tee build/check_views/check-views.log

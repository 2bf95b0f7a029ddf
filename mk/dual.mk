# Dual-lane derivative: its sources are a copy of rtl/ and tb/ with the ECO's patches of release 1.2
# and then its own, so that the one-lane block's files stay as released

DUAL_PATCHES := $(ECO_PATCHES) dual/lanes_rtl.patch dual/lanes_bench.patch
DUAL_SOURCE  := build/dual/source

.PHONY: dual-source

# The copy is made again each time, and only files whose content changed get a new date
dual-source:
	python3 scripts/eco_source.py --patches $(DUAL_PATCHES) --out $(DUAL_SOURCE)

# The one-lane block after the changes that serve the derivative: its tile through global placement,
# the released top through its floorplan and the ECO's synthesis are built again with the default
# names in build/equality, and must equal release 1.2's files by SHA-256. The top takes its tile
# views from the routed tile in build/tile, as make signoff leaves it.
EQUALITY := $(BUILD)/equality

.PHONY: one-lane-equality
one-lane-equality: one-lane-release
	rm -rf $(EQUALITY)/tile $(EQUALITY)/forcepipe
	+$(TILE_FLOW) WORK_HOME=$(EQUALITY)/tile 3_3_place_gp
	$(MAKE) --no-print-directory FORCEPIPE_BUILD=$(EQUALITY)/forcepipe top-floorplan eco-synth
	cd $(EQUALITY) && sha256sum --check --strict $(CURDIR)/tests/cases/one_lane_release_1.2.sha256
	$(MAKE) --no-print-directory one-lane-stages

# Every stage of make signoff whose files changed since release 1.2 (scripts/stage_scripts.py) is
# run again from release 1.2's own input databases, each in its own folder under
# build/equality/stages, and its outputs must equal release 1.2's by SHA-256. RELEASE_BUILD is the
# build folder of make signoff at eecc626. The stages run on that build's thread counts
# (RELEASE_CORES, tile and top), which its make signoff log gives, because the router and the
# repair steps need not give the same database on another count. EQUALITY_STAGES names stages
# to run instead of the changed ones.
#
# To see the check fail, copy RELEASE_BUILD with cp -al, replace one output by a copy with one
# byte changed (tile/results/asap7/tile/base/2_3_floorplan_tapcell.odb, for example), and run
# make one-lane-stages with RELEASE_BUILD set to the copy and EQUALITY_STAGES=tile-floorplan.
# sha256sum reports that file as FAILED, and make stops with "one-lane-stages: not equal to
# release 1.2: tile-floorplan".
RELEASE_BUILD   ?=
RELEASE_CORES   ?=
EQUALITY_STAGES ?=
STAGES_DIR      := $(EQUALITY)/stages

# Inputs and outputs of each stage, relative to a build folder. The inputs are the databases that
# the flow's steps load and the files that our own scripts read from the results and reports
# folders: the top's floorplan reads the netlist, and its timing ECO reroutes the nets of the
# router's DRC report, which it skips without a word when the report is missing.
ONE_LANE_REPORTS := forcepipe/reports/asap7/forcepipe/base
ONE_LANE_TILE := tile/results/asap7/tile/base
ONE_LANE_TOP  := forcepipe/results/asap7/forcepipe/base
ONE_LANE_ECO  := forcepipe/results/asap7/forcepipe/eco
ONE_LANE_VIEW_NAMES := tile.lef tile.v tile.spef $(foreach corner,slow typical fast,tile_$(corner).lib tile_$(corner).clock \
  tile_$(corner)_late.lib tile_$(corner)_early.lib)
ONE_LANE_TILE_VIEWS := $(addprefix forcepipe/tile_views/,$(ONE_LANE_VIEW_NAMES))

tile-synth.in       :=
tile-synth.out      := $(addprefix $(ONE_LANE_TILE)/,1_2_yosys.v 1_synth.odb 1_synth.sdc)
tile-floorplan.in   := $(addprefix $(ONE_LANE_TILE)/,1_synth.odb 1_synth.sdc)
tile-floorplan.out  := $(addprefix $(ONE_LANE_TILE)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
  2_4_floorplan_pdn.odb 2_floorplan.odb 2_1_floorplan.sdc 2_floorplan.sdc)
tile-place.in       := $(addprefix $(ONE_LANE_TILE)/,2_floorplan.odb 2_floorplan.sdc)
tile-place.out      := $(addprefix $(ONE_LANE_TILE)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb \
  3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc) tile/scan_chains.txt
tile-cts.in         := $(addprefix $(ONE_LANE_TILE)/,3_place.odb 3_place.sdc) tile/scan_chains.txt
tile-cts.out        := $(addprefix $(ONE_LANE_TILE)/,4_1_cts.odb 4_cts.odb 4_cts.sdc) tile/scan_chains_cts.txt
tile-grt.in         := $(addprefix $(ONE_LANE_TILE)/,4_cts.odb 4_cts.sdc)
tile-grt.out        := $(addprefix $(ONE_LANE_TILE)/,5_1_grt.odb 5_1_grt.sdc route.guide)
tile-route.in       := $(addprefix $(ONE_LANE_TILE)/,5_1_grt.odb 5_1_grt.sdc route.guide)
tile-route.out      := $(addprefix $(ONE_LANE_TILE)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
tile-final.in       := $(addprefix $(ONE_LANE_TILE)/,5_route.odb 5_route.sdc)
tile-final.out      := $(addprefix $(ONE_LANE_TILE)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v)
tile-views.in       := $(ONE_LANE_TILE)/6_final.odb
tile-views.out      := $(addprefix tile/views/,$(ONE_LANE_VIEW_NAMES))
top-tile-views.in   := $(addprefix tile/views/,$(ONE_LANE_VIEW_NAMES))
top-tile-views.out  := $(ONE_LANE_TILE_VIEWS)
top-synth.in        := $(ONE_LANE_TILE_VIEWS)
top-synth.out       := $(addprefix $(ONE_LANE_TOP)/,1_2_yosys.v 1_synth.odb 1_synth.sdc)
top-floorplan.in    := $(ONE_LANE_TILE_VIEWS) $(addprefix $(ONE_LANE_TOP)/,1_2_yosys.v 1_synth.odb 1_synth.sdc)
top-floorplan.out   := $(addprefix $(ONE_LANE_TOP)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
  2_4_floorplan_pdn.odb 2_floorplan.odb 2_1_floorplan.sdc 2_floorplan.sdc power_sources.toml)
top-place.in        := $(ONE_LANE_TILE_VIEWS) $(addprefix $(ONE_LANE_TOP)/,2_floorplan.odb 2_floorplan.sdc)
top-place.out       := $(addprefix $(ONE_LANE_TOP)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb \
  3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc) forcepipe/scan_chains.txt
top-cts.in          := $(ONE_LANE_TILE_VIEWS) $(addprefix $(ONE_LANE_TOP)/,3_place.odb 3_place.sdc) forcepipe/scan_chains.txt
top-cts.out         := $(addprefix $(ONE_LANE_TOP)/,4_1_tree.odb 4_1_cts.odb 4_cts.odb 4_cts.sdc) forcepipe/scan_chains_cts.txt
top-grt.in          := $(ONE_LANE_TILE_VIEWS) $(addprefix $(ONE_LANE_TOP)/,4_cts.odb 4_cts.sdc)
top-grt.out         := $(addprefix $(ONE_LANE_TOP)/,5_1_grt.odb 5_1_grt.sdc route.guide)
top-route.in        := $(ONE_LANE_TILE_VIEWS) $(addprefix $(ONE_LANE_TOP)/,5_1_grt.odb 5_1_grt.sdc route.guide)
top-route.out       := $(addprefix $(ONE_LANE_TOP)/,5_2_route.odb 5_3_fillcell.odb) $(ONE_LANE_REPORTS)/5_route_drc.rpt
top-eco.in          := $(ONE_LANE_TILE_VIEWS) $(addprefix $(ONE_LANE_TOP)/,5_3_fillcell.odb 5_1_grt.sdc) \
  $(ONE_LANE_REPORTS)/5_route_drc.rpt
top-eco.out         := $(addprefix $(ONE_LANE_TOP)/,5_4_eco.odb 5_route.odb 5_route.sdc)
top-final.in        := $(ONE_LANE_TILE_VIEWS) $(addprefix $(ONE_LANE_TOP)/,5_route.odb 5_route.sdc) $(ONE_LANE_TILE)/6_final.gds
top-final.out       := $(addprefix $(ONE_LANE_TOP)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v)
eco-synth.in        := $(ONE_LANE_TILE_VIEWS)
eco-synth.out       := $(addprefix $(ONE_LANE_ECO)/,1_2_yosys.v 1_synth.odb 1_synth.sdc)
eco-route.in        := $(ONE_LANE_TILE_VIEWS) $(ONE_LANE_ECO)/1_2_yosys.v $(addprefix $(ONE_LANE_TOP)/,6_final.odb 6_final.sdc)
eco-route.out       := $(addprefix $(ONE_LANE_ECO)/,cones.tcl 6_1_fill.odb 6_1_fill.sdc 6_final.sdc)
eco-route.skip      := eco-synth
eco-final.in        := $(ONE_LANE_TILE_VIEWS) $(addprefix $(ONE_LANE_ECO)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) $(ONE_LANE_TOP)/6_final.def \
  $(ONE_LANE_TILE)/6_final.gds
eco-final.out       := $(addprefix $(ONE_LANE_ECO)/,6_final.odb 6_final.def 6_final.v) forcepipe/eco_frozen.toml
eco-views.in        := $(ONE_LANE_TILE_VIEWS) $(ONE_LANE_ECO)/6_final.odb
eco-views.out       := $(addprefix forcepipe/views_eco/,forcepipe.lef $(foreach corner,slow typical fast,\
  forcepipe_$(corner)_late.lib forcepipe_$(corner)_early.lib))

.PHONY: one-lane-release one-lane-stages one-lane-stage

one-lane-release:
	@if [ -z "$(RELEASE_BUILD)" ]; then \
	  echo "one-lane-equality: set RELEASE_BUILD to the build folder of make signoff at eecc626 (release 1.2)"; exit 1; fi
	@if [ ! -d "$(RELEASE_BUILD)" ]; then echo "one-lane-equality: RELEASE_BUILD $(RELEASE_BUILD) is no folder"; exit 1; fi

# Stages run one after another, and every stage runs even when one before it failed
one-lane-stages: one-lane-release
	@cores="$(RELEASE_CORES)"; \
	if [ -z "$$cores" ]; then \
	  cores=$$(sed -n 's/.*flow threads tile \([0-9]*\), top \([0-9]*\),.*/\1 \2/p' $(RELEASE_BUILD)/signoff/make_signoff.log 2>/dev/null | head -1); fi; \
	if [ -z "$$cores" ]; then \
	  echo "one-lane-stages: no thread counts in $(RELEASE_BUILD)/signoff/make_signoff.log; set RELEASE_CORES='TILE TOP' as that build ran"; exit 1; fi; \
	stages="$(EQUALITY_STAGES)"; \
	if [ -z "$$stages" ]; then stages=$$(python3 scripts/stage_scripts.py --changed) || exit 1; fi; \
	echo "one-lane-stages: $$(echo $$stages | wc -w) stages on $$cores threads (tile, top): $$stages"; \
	failed=""; \
	for stage in $$stages; do \
	  $(MAKE) --no-print-directory one-lane-stage STAGE=$$stage STAGE_CORES="$$cores" || failed="$$failed $$stage"; \
	done; \
	if [ -n "$$failed" ]; then echo "one-lane-stages: not equal to release 1.2:$$failed"; exit 1; fi; \
	echo "one-lane-stages: every stage equals release 1.2"

# One stage: release 1.2's inputs copied into the stage's folder, the stage run by HEAD's make
# targets, and the outputs checked against a list made from release 1.2's files. SDC files are
# compared as sorted lines, because write_sdc puts the top's two SRAM derate lines in either order:
# release 1.2's own floorplan, run again on its own synthesized database in another folder, wrote
# them the other way round and an equal database.
STAGE_FOLDER = $(STAGES_DIR)/$(STAGE)
STAGE_LIST   = $(STAGE_FOLDER)/release_1.2.sha256

one-lane-stage: one-lane-release
	@if [ -z "$(strip $($(STAGE).out))" ]; then echo "one-lane-stage: no inputs and outputs are given for stage '$(STAGE)'"; exit 1; fi
	@if [ $$(echo $(STAGE_CORES) | wc -w) != 2 ]; then echo "one-lane-stage: STAGE_CORES must give the tile's and the top's thread counts"; exit 1; fi
	@missing=""; for file in $($(STAGE).in) $($(STAGE).out); do \
	  [ -s "$(RELEASE_BUILD)/$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "one-lane-stage: $(STAGE): not in $(RELEASE_BUILD):$$missing"; exit 1; fi
	rm -rf $(STAGE_FOLDER)
	mkdir -p $(STAGE_FOLDER)
	for file in $($(STAGE).in); do mkdir -p $$(dirname $(STAGE_FOLDER)/$$file) && cp $(RELEASE_BUILD)/$$file $(STAGE_FOLDER)/$$file || exit 1; done
	cd $(RELEASE_BUILD) && for file in $($(STAGE).out); do \
	  case $$file in \
	    *.sdc) sorted=$$(LC_ALL=C sort $$file | sha256sum) || exit 1; echo "$${sorted%% *}  $$file.sorted" ;; \
	    *) sha256sum $$file || exit 1 ;; \
	  esac; \
	done > $(STAGE_LIST)
	set -- $(STAGE_CORES); \
	$(MAKE) --no-print-directory BUILD=$(STAGE_FOLDER) FORCEPIPE_BUILD=$(STAGE_FOLDER)/forcepipe \
	  FORCEPIPE_TILE_BUILD=$(STAGE_FOLDER)/tile TILE_GDS=$(STAGE_FOLDER)/$(ONE_LANE_TILE)/6_final.gds \
	  NUM_CORES=$$1 FORCEPIPE_CORES=$$2 $(addprefix -o ,$($(STAGE).skip)) \
	  one-lane-run-$(STAGE) > $(STAGE_FOLDER)/run.log 2>&1 || { tail -20 $(STAGE_FOLDER)/run.log; echo "one-lane-stage: $(STAGE) failed, see $(STAGE_FOLDER)/run.log"; exit 1; }
	cd $(STAGE_FOLDER) && for file in $(filter %.sdc,$($(STAGE).out)); do LC_ALL=C sort $$file > $$file.sorted || exit 1; done
	cd $(STAGE_FOLDER) && sha256sum --check --strict $(STAGE_LIST)

# Each stage as make signoff runs it. Stages whose own target builds through the flow's file
# dependencies would rebuild the stages before them here, so they call the flow's do- steps.
.PHONY: $(addprefix one-lane-run-,tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views)
.PHONY: $(addprefix one-lane-run-,top-tile-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final)
.PHONY: $(addprefix one-lane-run-,eco-synth eco-route eco-final eco-views)

one-lane-run-tile-synth: tile-synth
one-lane-run-tile-views: tile-views
one-lane-run-top-tile-views: top-tile-views
one-lane-run-top-synth: top-synth
one-lane-run-top-cts: top-cts
one-lane-run-top-grt: top-grt
one-lane-run-top-route: top-route
one-lane-run-top-eco: top-eco
one-lane-run-top-final: top-final
one-lane-run-eco-synth: eco-synth
one-lane-run-eco-route: eco-route
one-lane-run-eco-final: eco-final
one-lane-run-eco-views: eco-views

one-lane-run-tile-floorplan:
	+$(TILE_FLOW) do-floorplan

one-lane-run-tile-place:
	+$(TILE_FLOW) do-place

one-lane-run-tile-cts:
	+$(TILE_FLOW) do-cts

one-lane-run-tile-grt:
	+$(TILE_FLOW) do-5_1_grt

one-lane-run-tile-route:
	+$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

one-lane-run-tile-final:
	+$(TILE_FLOW) do-finish do-gds

one-lane-run-top-floorplan:
	$(FORCEPIPE_ORFS) do-floorplan
	cp $(FORCEPIPE_RESULTS)/power_sources.toml $(FORCEPIPE_BUILD)/power_sources.toml

one-lane-run-top-place:
	$(FORCEPIPE_ORFS) do-place

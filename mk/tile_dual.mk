# Two-lane tile of the dual-lane derivative, by the tile's own flow on the derivative's copy

TILE_DUAL_BUILD   := $(BUILD)/tile_dual
TILE_DUAL_RESULTS := $(TILE_DUAL_BUILD)/results/asap7/tile_dual/base
TILE_DUAL_PLACED  := $(TILE_DUAL_RESULTS)/3_3_place_gp.odb
TILE_DUAL_FLOW     = $(TILE_FLOW) WORK_HOME=$(TILE_DUAL_BUILD) TILE_MASTER=tile_dual

.PHONY: tile_dual-synth tile_dual-floorplan tile_dual-place tile_dual-early tile_dual-check-floorplan
.PHONY: tile_dual-report tile_dual-picture

# The copy is refreshed first, and the flow's stages rerun only where its files changed
tile_dual-synth: dual-source
	+$(TILE_DUAL_FLOW) synth

tile_dual-floorplan: dual-source
	+$(TILE_DUAL_FLOW) floorplan

tile_dual-place: dual-source
	+$(TILE_DUAL_FLOW) 3_3_place_gp

# Outline, cells and slack of the placed tile, with its worst paths
tile_dual-report: tile_dual-place
	+$(TILE_DUAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/tile/report_place.tcl RUN_LOG_NAME_STEM=3_place_report run
	cat $(TILE_DUAL_BUILD)/reports/asap7/tile_dual/base/tile_dual_place.txt

tile_dual-early: tile_dual-place
	signoff run signoff/tile_dual.toml --early $(TILE_DUAL_PLACED) --out build/signoff/early-tile_dual

tile_dual-check-floorplan: tile_dual-place
	python3 scripts/check_floorplan.py --level tile_dual --odb $(TILE_DUAL_PLACED)

# Picture of the placed tile, its cells coloured by unit and lane
TILE_DUAL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
tile_dual-picture: tile_dual-place
	ODB_FILE=$(TILE_DUAL_PLACED) DEF_FILE=$(TILE_DUAL_BUILD)/place.def \
	  openroad -exit -no_init -no_splash $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -r flow/tile/place_picture.py -rd placement=$(TILE_DUAL_BUILD)/place.def \
	  -rd lefs='$(TILE_DUAL_LEFS)' -rd picture=$(TILE_DUAL_BUILD)/place.png

# Two-lane tile of the dual-lane derivative, by the tile's own flow on the derivative's copy

TILE_DUAL_BUILD   := $(BUILD)/tile_dual
TILE_DUAL_RESULTS := $(TILE_DUAL_BUILD)/results/asap7/tile_dual/base
TILE_DUAL_PLACED  := $(TILE_DUAL_RESULTS)/3_3_place_gp.odb
# The outline allows for the growth after placement that tile_dual showed: in run tile_dual-final-1
# its cells grew 5.6% after placement where the one-lane tile's outline allows 4%, and the final
# database filled 59.18% of the core against 58% within one point (design review D1)
TILE_DUAL_GROWTH   := 5.6
# Drivers that the detailed route overloads go from the Vt return to the hold ECO, which repairs
# slew and load on the extracted wires (flow/tile/vt_return.tcl, flow/tile/eco.tcl)
TILE_DUAL_FLOW     = $(TILE_FLOW) WORK_HOME=$(TILE_DUAL_BUILD) TILE_MASTER=tile_dual TILE_FINAL_GROWTH=$(TILE_DUAL_GROWTH) \
  VT_RETURN_LEAVE_OVERLOADED=1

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
	python3 scripts/check_floorplan.py --level tile_dual --odb $(TILE_DUAL_PLACED) --growth $(TILE_DUAL_GROWTH)

# Picture of the placed tile, its cells coloured by unit and lane
TILE_DUAL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
tile_dual-picture: tile_dual-place
	ODB_FILE=$(TILE_DUAL_PLACED) DEF_FILE=$(TILE_DUAL_BUILD)/place.def \
	  openroad -exit -no_init -no_splash $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -r flow/tile/place_picture.py -rd placement=$(TILE_DUAL_BUILD)/place.def \
	  -rd lefs='$(TILE_DUAL_LEFS)' -rd picture=$(TILE_DUAL_BUILD)/place.png

# Stages after placement, as the one-lane tile's: each starts from the database that the stage
# before it saved
.PHONY: tile_dual-cts tile_dual-grt tile_dual-route tile_dual-eco tile_dual-final tile_dual-views

tile_dual-cts: tile_dual-place
	+$(TILE_DUAL_FLOW) cts

tile_dual-grt: tile_dual-cts
	+$(TILE_DUAL_FLOW) grt

# Detailed route, the Vt return and fill
tile_dual-route: tile_dual-grt
	+$(TILE_DUAL_FLOW) route

# Hold ECO on the filled route, as a stage of its own: run tile_dual-final-1 read +4.3 ps of hold at
# FF in sign-off, where the tile must keep 5 ps. The ECO's extraction read the same 4.3 ps, so its
# margin is the requirement with a picosecond to spare. Its database is the route that the final
# stage reads. It runs again when the filled route or the script is newer than its database.
TILE_DUAL_ECO_HOLD_MARGIN := 6
TILE_DUAL_ECO_PADDING     := 3
tile_dual-eco: tile_dual-route
	if [ ! $(TILE_DUAL_RESULTS)/5_4_eco.odb -nt $(TILE_DUAL_RESULTS)/5_3_fillcell.odb ] || \
	   [ ! $(TILE_DUAL_RESULTS)/5_4_eco.odb -nt flow/tile/eco.tcl ]; then \
	  $(TILE_DUAL_FLOW) TILE_ECO_HOLD_MARGIN=$(TILE_DUAL_ECO_HOLD_MARGIN) TILE_ECO_PADDING=$(TILE_DUAL_ECO_PADDING) TILE_ECO_REPAIR_DESIGN=1 \
	    RUN_SCRIPT=$(CURDIR)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run || exit 1; \
	  test $(TILE_DUAL_RESULTS)/5_4_eco.odb -nt $(TILE_DUAL_RESULTS)/5_3_fillcell.odb || exit 1; \
	  cp $(TILE_DUAL_RESULTS)/5_4_eco.odb $(TILE_DUAL_RESULTS)/5_route.odb; \
	fi

# Final database and GDS, the Vt shares and the layout picture
tile_dual-final: tile_dual-eco
	+$(TILE_DUAL_FLOW) do-finish do-gds
	python3 scripts/vt_share.py --odb $(TILE_DUAL_RESULTS)/6_final.odb | tee $(TILE_DUAL_BUILD)/vt_share.txt
	klayout -zz -r flow/tile/picture.py -rd gds=$(TILE_DUAL_RESULTS)/6_final.gds -rd picture=$(TILE_DUAL_BUILD)/final.png

# Abstract and Liberty views of the routed tile, one corner a session
tile_dual-views:
	TILE_MASTER=tile_dual flow/tile/views.sh $(TILE_DUAL_RESULTS)/6_final.odb $(TILE_DUAL_BUILD)/views

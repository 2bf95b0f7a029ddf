# Hermite gravity pipeline block: flows of the tile and the top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
BUILD     := $(CURDIR)/build

# The platform sets its dont-use list with '=', so only the command line can add to it. Yosys maps
# flops to DFFHQx4 unless told not to, and that cell has no scan twin.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Tile

TILE_RESULTS := $(BUILD)/tile/results/asap7/tile/base
TILE_PLACED  := $(TILE_RESULTS)/3_3_place_gp.odb
TILE_FLOW     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
                WORK_HOME=$(BUILD)/tile FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS='$(ASAP7_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-early check-floorplan
.PHONY: tile-cts tile-grt tile-route tile-final tile-views tile-signoff

tile-synth:
	+$(TILE_FLOW) synth

tile-floorplan:
	+$(TILE_FLOW) floorplan

tile-place:
	+$(TILE_FLOW) 3_3_place_gp

tile-early: tile-place
	signoff run signoff/tile.toml --early $(TILE_PLACED)

check-floorplan: tile-place
	python3 scripts/check_floorplan.py --level tile --odb $(TILE_PLACED)

# Stages after placement. Each starts from the database that the stage before it saved, so a
# change of a stage's script reruns that stage and those after it.
tile-cts:
	+$(TILE_FLOW) cts

tile-grt:
	+$(TILE_FLOW) grt

# Detailed route, the Vt return and fill
tile-route:
	+$(TILE_FLOW) route

# Final database and GDS, the Vt shares and the layout picture
tile-final:
	+$(TILE_FLOW) finish
	python3 scripts/vt_share.py --odb $(TILE_RESULTS)/6_final.odb | tee $(BUILD)/tile/vt_share.txt
	klayout -zz -r flow/tile/picture.py -rd gds=$(TILE_RESULTS)/6_final.gds -rd picture=$(BUILD)/tile/final.png

# Abstract and Liberty views of the routed tile for the top
tile-views:
	flow/tile/views.sh $(TILE_RESULTS)/6_final.odb $(BUILD)/tile/views

tile-signoff:
	signoff run signoff/tile.toml -j $(NUM_CORES)

-include flow/forcepipe/forcepipe.mk
-include mk/ci.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/eco.mk
-include mk/dual.mk
-include mk/tile_dual.mk
-include mk/forcepipe_dual.mk
-include mk/dual_checks.mk
-include mk/held.mk

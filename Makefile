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

-include flow/forcepipe/forcepipe.mk
-include mk/ci.mk

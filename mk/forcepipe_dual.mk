# Top of the dual-lane derivative through its floorplan, by the one-lane top's own flow on the
# derivative's copy of the sources

FORCEPIPE_DUAL_BUILD   := $(BUILD)/forcepipe_dual
FORCEPIPE_DUAL_RESULTS := $(FORCEPIPE_DUAL_BUILD)/results/asap7/forcepipe_dual/base
FORCEPIPE_DUAL_NETLIST := $(FORCEPIPE_DUAL_RESULTS)/1_2_yosys.v
FORCEPIPE_DUAL_PLAN    := $(FORCEPIPE_DUAL_RESULTS)/2_floorplan.odb

# The top's own targets with the derivative's names, sources and build folder. Its flow takes six
# threads, since the two-lane tile's flow runs beside it on eight.
FORCEPIPE_DUAL_MAKE = $(MAKE) --no-print-directory FORCEPIPE_TOP=forcepipe_dual FORCEPIPE_TILE=tile_dual \
  FORCEPIPE_RTL=$(CURDIR)/$(DUAL_SOURCE)/rtl FORCEPIPE_BUILD=$(FORCEPIPE_DUAL_BUILD) FORCEPIPE_CORES=6

.PHONY: forcepipe_dual-tile-views forcepipe_dual-synth forcepipe_dual-floorplan
.PHONY: forcepipe_dual-check-floorplan forcepipe_dual-early forcepipe_dual-picture

# Views of tile_dual from its latest placed database, in build/forcepipe_dual/tile_views
forcepipe_dual-tile-views:
	$(FORCEPIPE_DUAL_MAKE) top-tile-views

# Synthesis makes the views again when tile_dual has a newer placed stage
forcepipe_dual-synth: dual-source
	$(FORCEPIPE_DUAL_MAKE) top-synth

# Outline, macros, pins, M7 reservation and grid; the grid's bump list goes to
# build/forcepipe_dual/power_sources.toml
forcepipe_dual-floorplan: dual-source
	$(FORCEPIPE_DUAL_MAKE) top-floorplan

forcepipe_dual-check-floorplan: forcepipe_dual-floorplan
	python3 scripts/check_floorplan.py --level forcepipe_dual --odb $(FORCEPIPE_DUAL_PLAN)

forcepipe_dual-early: forcepipe_dual-synth
	signoff run signoff/forcepipe_dual.toml --early $(FORCEPIPE_DUAL_NETLIST) --out build/signoff/early-forcepipe_dual


# Floorplan picture, build/forcepipe_dual/floorplan.png
forcepipe_dual-picture: forcepipe_dual-floorplan
	$(FORCEPIPE_DUAL_MAKE) top-floorplan-picture

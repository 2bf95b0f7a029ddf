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
one-lane-equality:
	rm -rf $(EQUALITY)/tile $(EQUALITY)/forcepipe
	+$(TILE_FLOW) WORK_HOME=$(EQUALITY)/tile 3_3_place_gp
	$(MAKE) --no-print-directory FORCEPIPE_BUILD=$(EQUALITY)/forcepipe top-floorplan eco-synth
	cd $(EQUALITY) && sha256sum --check --strict $(CURDIR)/tests/cases/one_lane_release_1.2.sha256

# Dual-lane derivative: its sources are a copy of rtl/ and tb/ with the ECO's patches of release 1.2
# and then its own, so that the one-lane block's files stay as released

DUAL_PATCHES := $(ECO_PATCHES) dual/lanes_rtl.patch dual/lanes_bench.patch
DUAL_SOURCE  := build/dual/source

.PHONY: dual-source

# The copy is made again each time, and only files whose content changed get a new date
dual-source:
	python3 scripts/eco_source.py --patches $(DUAL_PATCHES) --out $(DUAL_SOURCE)

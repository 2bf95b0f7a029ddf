# Tile settings for OpenROAD-flow-scripts on asap7

# Tile master, tile_dual for the dual-lane derivative
TILE_MASTER ?= tile
export DESIGN_NAME     = $(TILE_MASTER)
export DESIGN_NICKNAME = $(TILE_MASTER)
export PLATFORM        = asap7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(TILE_FLOW)/../..)
COMMON    := $(PROJECT)/flow/common

FLOW_VARIANT ?= base
WORK_HOME    ?= .
TILE_RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

# Synthesis

export VERILOG_FILES := $(shell python3 $(COMMON)/rtl_files.py $(DESIGN_NAME))
export SDC_FILE       = $(PROJECT)/flow/constraints/tile.sdc

# The SDC picks its period by mode, which the flow's own parser can't read
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The RTL uses SystemVerilog types and functions that Yosys's own reader refuses
export SYNTH_HDL_FRONTEND = slang

# Keep every module, so that path reports name the RTL's modules and the two lanes keep their
# own pipeline registers instead of sharing merged copies
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Synthesis and timing at the slow corner; the stock corner is the fast one
export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# RVT first, so flops, ties and clock buffers are RVT; synthesis and repair may use LVT and SLVT
export ASAP7_USE_VT = RVT LVT SLVT

# Multipliers and adders come out faster without the stock full-adder cells (FAx1, HAxp5) and
# with the flow's ABC speed script as the only mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Floorplan

# Own outline from the synthesized area, pins and scan swap
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/post_floorplan.tcl
export TILE_UTILIZATION   = 58

# Growth from the cells that placement starts with to the final database. Run tile-final-1 grew
# 5.6% (3,049 to 3,219 um2), 77 um2 of it in 1,057 hold buffers; with the control inputs' hold
# budget from the top most of those at ucode and jword go away.
export TILE_FINAL_GROWTH  = 4
export TILE_ASPECT        = 1.5
export SCAN_INSERT_TCL    = $(COMMON)/scan_insert.tcl
export SCAN_CELL          = SDFHx1_ASAP7_75t_R
export SCAN_CHAINS        = 4
export SCAN_CHAINS_FILE   = $(WORK_HOME)/scan_chains.txt

# The tile routes on M1 to M6 and leaves M7 to the top
export MAX_ROUTING_LAYER = M6

export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Placement

export GPL_TIMING_DRIVEN = 1

# The target density follows the real one, which scan and taps put above the stock 0.60
export PLACE_DENSITY_LB_ADDON = 0.20

export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl

# Clock tree and repair

# Our own tree (clock_tree.tcl, sourced before the stock builder) leaves the clk net driving the root
# buffer alone. Named as the only net, it gives the stock builder nothing to build.
export PRE_CTS_TCL          = $(TILE_FLOW)/pre_cts.tcl
export CLOCK_TREE_TCL       = $(TILE_FLOW)/clock_tree.tcl
export CTS_ARGS             = -clk_nets clk
export CLOCK_ROOT_BUFFER    = BUFx24_ASAP7_75t_R
export CLOCK_TRUNK_BUFFER   = BUFx24_ASAP7_75t_R
export CLOCK_TRUNKS         = 8
export CLOCK_BRANCH_BUFFER  = BUFx12f_ASAP7_75t_R
export CLOCK_BRANCH_LEAVES  = 6
export CLOCK_BRANCH_SPAN    = 40
export CLOCK_GATE_CELL      = ICGx5_ASAP7_75t_R
export CLOCK_LEAF_BUFFER    = BUFx12_ASAP7_75t_R
export CLOCK_LEAF_SINKS     = 24
export CLOCK_LEAF_SPAN      = 40
export SCAN_REORDER_TCL     = $(COMMON)/scan_reorder.tcl
export SCAN_CHAINS_CTS_FILE = $(WORK_HOME)/scan_chains_cts.txt

# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/post_cts.tcl
export TILE_SDC               = $(SDC_FILE)

# Hold is repaired at both corners. Flat timing at the top reads hold inside the tile 4 to 6 ps
# worse than the tile alone, and routing moves the global route's estimate by a few ps more; with
# this margin sign-off reads 10 ps at FF.
export HOLD_SLACK_MARGIN = 18

# Routing

# M1 to M6 (MAX_ROUTING_LAYER above); clock nets from M4
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW)/pre_global_route.tcl

# Vt return after routing, then fill. Rounds take cells with at least this much setup slack (ps)
# and at most this output slew (ps, against the library's 320), and no round may leave a path with
# less than the margin.
export PRE_FILLCELL_TCL       = $(TILE_FLOW)/vt_return.tcl
export EXTRACT_TCL            = $(TILE_FLOW)/extract.tcl
export VT_RETURN_ROUNDS       = 300 200 140 100 70 50 35
export VT_RETURN_MAX_SLEW     = 200
export VT_RETURN_SETUP_MARGIN = 15

# Restart a stage when its own scripts change
$(TILE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(TILE_RESULTS)/rtl_files.txt
$(TILE_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(SCAN_INSERT_TCL)
$(TILE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(SCAN_INSERT_TCL)
$(TILE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(CLOCK_TREE_TCL) $(SCAN_REORDER_TCL) $(POST_CTS_TCL)
$(TILE_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) $(EXTRACT_TCL)

# The list of RTL files, rewritten only when it changes, so that an edit of the design description
# elsewhere does not start synthesis again
.PHONY: tile-rtl-list
$(TILE_RESULTS)/rtl_files.txt: tile-rtl-list
	@mkdir -p $(@D)
	@echo $(VERILOG_FILES) | cmp -s - $@ || echo $(VERILOG_FILES) > $@

# Tile settings for OpenROAD-flow-scripts on asap7

export DESIGN_NAME     = tile
export DESIGN_NICKNAME = tile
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

# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TILE_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TILE_FLOW)/post_cts.tcl
export TILE_SDC               = $(SDC_FILE)

# Hold is repaired at both corners with a margin for the flat timing of the top
export HOLD_SLACK_MARGIN = 10

# Restart a stage when its own scripts change
$(TILE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(wildcard $(PROJECT)/designs/$(DESIGN_NAME).json)
$(TILE_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(SCAN_INSERT_TCL)
$(TILE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(SCAN_INSERT_TCL)

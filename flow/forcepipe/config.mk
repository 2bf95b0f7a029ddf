# Top of the force pipeline for OpenROAD-flow-scripts on asap7

# Level and tile master; the dual-lane derivative gives forcepipe_dual and tile_dual
TOP_NAME    ?= forcepipe
TILE_MASTER ?= tile
export DESIGN_NAME     = $(TOP_NAME)
export DESIGN_NICKNAME = $(TOP_NAME)
export PLATFORM        = asap7
export TILE_MASTER

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(TOP_FLOW)/../..)
COMMON   := $(PROJECT)/flow/common

FLOW_VARIANT ?= base
WORK_HOME    ?= .
TOP_RESULTS   = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

# Synthesis

# The tile is a hardened macro, so its Liberty view stands for it and its own RTL stays out: the
# top's files are those that its modules reach without passing through the tile. The derivative's
# RTL is the patched copy in build/dual/source.
RTL_DIR ?= $(PROJECT)/rtl
TOP_RTL = import sys; sys.path.insert(0, "$(COMMON)"); from rtl_files import hierarchy_files; \
  reach = lambda top: hierarchy_files(top, "$(RTL_DIR)"); \
  tile = set(reach("$(TILE_MASTER)")); own = [f for f in reach("$(DESIGN_NAME)") if f not in tile]; \
  print(" ".join(sorted({str(g) for f in own for g in ([f] if f.stem == "$(DESIGN_NAME)" else reach(f.stem))})))
ifeq ($(origin VERILOG_FILES), undefined)
  export VERILOG_FILES := $(shell python3 -c '$(TOP_RTL)')
endif

# The flow reads one SDC: a two-line file in WORK_HOME that sources both of ours (forcepipe.mk)
export SDC_FILE    ?= $(WORK_HOME)/forcepipe_flow.sdc
export TOP_SDC      = $(PROJECT)/flow/constraints/forcepipe.sdc
export TOP_SCAN_SDC = $(PROJECT)/flow/constraints/forcepipe_scan.sdc

# The SDC picks its period by mode, which the platform's parser can't read
export ABC_CLOCK_PERIOD_IN_PS = 1250

export SYNTH_HDL_FRONTEND = slang

# Keep the RTL's modules, so that each column keeps its own pipeline registers and path reports
# name the units
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Synthesis and timing at the slow corner; the stock corner is the fast one
export CORNER  = WC
export CORNERS = slow fast

# Flops and clock buffers take the first flavour, repair the faster ones
export ASAP7_USE_VT = RVT LVT SLVT

# The stock full-adder map gave ripple chains of FAx1 and HAxp5 in the column adders and the
# host counters, 330 to 510 ps short at placement; without it and without Yosys's own ABC pass,
# ORFS's speed script maps the adders
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Hardened tile and SRAMs. The SRAMs have one typical view, used at both corners with the SDC's
# 10% derate. The tile's views come from its own database (tile_abstract.sh), one corner each.
TILE_VIEWS ?= $(PROJECT)/build/$(TOP_NAME)/tile_views
SRAM_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS   = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/$(TILE_MASTER).lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/$(TILE_MASTER)_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/$(TILE_MASTER)_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/$(TILE_MASTER)_fast.lib

# Floorplan

# Outline, macros, pins, M7 reservation and grid come from the tile's and the SRAMs' own sizes
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PRE_PDN_TCL         = $(TOP_FLOW)/m7_reserve.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# Keep-out of 2 um around every macro
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Signals on M2 to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: flops swapped after the floorplan, four chains stitched by location after global placement
export SCAN_INSERT_TCL  = $(COMMON)/scan_insert.tcl
export SCAN_CELL        = SDFHx1_ASAP7_75t_R
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.txt

# Placement

export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl

# Clock tree and repair

# Our own trees (clock_tree.tcl, sourced before the stock builder) leave each clock net driving
# its root buffer alone. Named as the only nets, they give the stock builder nothing to build.
# The tiles' and SRAMs' clock pins join the register tree at taps after it, the tiles by their
# Liberty insertion delay and the SRAMs ahead of their input registers. Port budgets count from
# the built tree, so the repair that the tree step would run waits for the SDC to be read again.
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export CLOCK_TREE_TCL         = $(TOP_FLOW)/clock_tree.tcl
export CTS_ARGS               = -clk_nets {clk hclk}
export CLOCK_ROOT_BUFFER      = BUFx24_ASAP7_75t_R
export CLOCK_TRUNK_BUFFER     = BUFx24_ASAP7_75t_R
export CLOCK_TRUNK_SPAN       = 110
export CLOCK_TRUNK_LOADS      = 12
export CLOCK_BRANCH_BUFFER    = BUFx12f_ASAP7_75t_R
export CLOCK_BRANCH_LEAVES    = 6
export CLOCK_BRANCH_SPAN      = 40
export CLOCK_GATE_CELL        = ICGx5_ASAP7_75t_R
export CLOCK_GATE_LEAVES      = 8
export CLOCK_GATE_SPAN        = 60
export CLOCK_LEAF_BUFFER      = BUFx12_ASAP7_75t_R
export CLOCK_LEAF_SINKS       = 24
export CLOCK_LEAF_SPAN        = 40
export CLOCK_TAP_REACH        = 60
export CLOCK_TILE_TAP_REACH   = 120
# Delay stage for early branches: about 20 ps, the mean of SS and FF, so a branch takes one when
# it is more than 10 ps early
# A tile's clock pin aims 5 ps before its goal (post_cts.tcl), from the best of four taps by the
# timer, and is trimmed up to it in BUFx2 stages (about 10 ps each at FF)
export CLOCK_TILE_LEAD        = 5
export CLOCK_TILE_TAP_TRIES   = 4
export CLOCK_TILE_TRIM_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_TILE_TRIM_STAGES = 6
# A tile's clock buffer beside its pin (0) or at its tap (1, the derivative, see post_cts.tcl)
export CLOCK_TILE_BUFFER_AT_TAP ?= 0
export CLOCK_DELAY_BUFFER     = BUFx4f_ASAP7_75t_R
export CLOCK_DELAY_STEP       = 20
export SCAN_REORDER_TCL       = $(COMMON)/scan_reorder.tcl
export SCAN_CHAINS_CTS_FILE   = $(WORK_HOME)/scan_chains_cts.txt
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired at both corners with room for the flat timing across the tiles' edge
export HOLD_SLACK_MARGIN = 10

# Slew and load are repaired 20% inside the kit's limits. The global route's estimate read slews
# up to 16% below the extracted ones on long nets to clock-gate enables (run top-route-2).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Routing

# Clock nets route on M4 and above, as the tree's wire model assumes
export MIN_CLK_ROUTING_LAYER = M4

# Scan inputs that miss hold get their delay buffers in one pass before global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl

# Detailed routing of run rebuild-1 reached 12 violations after 7 iterations and then kept between
# 10 and 25 for 18 more of about 3 minutes each. The route stops after 8 iterations, and the ECO
# stage routes the nets that the router's report names again.
export DETAILED_ROUTE_END_ITERATION = 8

# ASAP7's technology LEF has no antenna rules, so antenna repair can add no diode and each
# check_antennas finds nothing, while one check took 16 minutes at the top. The repair loops after
# global and detailed routing, which run the check again each round, are left out.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The tile's GDS from its own flow is merged into the top's. Until the tile is routed, the top
# streams with the tile as an empty cell of its abstract.
TILE_GDS ?= $(PROJECT)/build/$(TILE_MASTER)/results/asap7/$(TILE_MASTER)/base/6_final.gds
ifneq ($(wildcard $(TILE_GDS)),)
  export ADDITIONAL_GDS = $(TILE_GDS)
else
  export GDS_ALLOW_EMPTY = fakeram.*|$(TILE_MASTER)
endif

# Timing ECO on the filled route (eco.tcl). Parasitics come from the routed wires, extracted in a
# session of their own as on the tile. Hold gets the flow's margin again.
export EXTRACT_TCL      = $(PROJECT)/flow/tile/extract.tcl
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 10
# Markers of sign-off's DRC whose cells' nets are routed again (x y in um), and port registers
# that move to another clock leaf (register and leaf net); none on this build
export ECO_DRC_MARKERS  =
export ECO_CLOCK_MOVES  =
# Tile control inputs get a BUFx2 stage (ECO_TILE_INPUT_BUFFER) a round, up to ECO_TILE_INPUT_ROUNDS - 1
# rounds, until each arrives ECO_TILE_INPUT_MIN ps after its tile's mean clock arrival: the tile's
# SDC assumes 25 ps, and 5 ps more cover the wire from the pin to the tile's first cell and the
# difference between the tile's view and flat timing.
# Outputs whose driver stands more than ECO_PORT_REACH um from the pin get ECO_PORT_BUFFER beside it
export ECO_PORT_REACH        = 40
export ECO_PORT_BUFFER       = BUFx4f_ASAP7_75t_R
export ECO_TILE_VIEWS        = $(TILE_VIEWS)
export ECO_TILE_INPUT_MIN    = 30
export ECO_TILE_INPUT_BUFFER = BUFx2_ASAP7_75t_R
export ECO_TILE_INPUT_ROUNDS = 5

# Final report

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl

# Restart a stage when its own scripts change
$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil: $(TILE_VIEWS)/$(TILE_MASTER).lef $(TILE_VIEWS)/$(TILE_MASTER)_slow.lib
$(TOP_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(TOP_FLOW)/plan.tcl $(SCAN_INSERT_TCL)
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_FLOW)/plan.tcl
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(PRE_PDN_TCL) $(TOP_FLOW)/plan.tcl
$(TOP_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(SCAN_INSERT_TCL)
$(TOP_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(TOP_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(CLOCK_TREE_TCL) $(SCAN_REORDER_TCL) $(POST_CTS_TCL)
$(TOP_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)

# Top of the dual-lane derivative through its floorplan, by the one-lane top's own flow on the
# derivative's copy of the sources

FORCEPIPE_DUAL_BUILD   := $(BUILD)/forcepipe_dual
FORCEPIPE_DUAL_RESULTS := $(FORCEPIPE_DUAL_BUILD)/results/asap7/forcepipe_dual/base
FORCEPIPE_DUAL_NETLIST := $(FORCEPIPE_DUAL_RESULTS)/1_2_yosys.v
FORCEPIPE_DUAL_PLAN    := $(FORCEPIPE_DUAL_RESULTS)/2_floorplan.odb

# The top's own targets with the derivative's names, sources and build folder. Its flow takes
# FORCEPIPE_DUAL_CORES threads: six through the floorplan, where the two-lane tile's flow runs
# beside it on eight in CI, and eight from placement on, where the tile's sign-off runs beside it.
FORCEPIPE_DUAL_CORES ?= 6
FORCEPIPE_DUAL_NAMES = FORCEPIPE_TOP=forcepipe_dual FORCEPIPE_TILE=tile_dual \
  FORCEPIPE_RTL=$(CURDIR)/$(DUAL_SOURCE)/rtl FORCEPIPE_BUILD=$(FORCEPIPE_DUAL_BUILD)
FORCEPIPE_DUAL_MAKE = $(MAKE) --no-print-directory $(FORCEPIPE_DUAL_NAMES) FORCEPIPE_CORES=$(FORCEPIPE_DUAL_CORES)
# The derivative's tiles hang their clock buffers at their taps, and reach 250 um for them: within
# 120 um the west column's tiles found only taps that clocked them 62 to 99 ps after their goals at
# FF (run forcepipe_dual-cts-2), and the timing ECO then put 349 delay buffers on their control
# inputs, which the router could not clear (382 violations).
# Tiles that still come late get their control inputs delayed by the timing ECO in HB4xp67 stages
# (about 35 ps at FF each), because BUFx2 stages left 203 pins short after four rounds.
# The timing ECO counts the port budgets from the extracted tree's mean (ECO_PORT_SDC), because the
# routed SDC's register came 13 ps after the mean at FF and the ECO read the scan inputs' hold 13 ps
# better than sign-off did; and it keeps 20 ps of hold at the tiles' scan inputs on their views
# (ECO_TILE_SCAN_HOLD), 10 ps of margin and 10 ps for the derate that flat timing puts on the
# tile's own clock insertion (flow/forcepipe/eco.tcl and eco_ports.tcl).
FORCEPIPE_DUAL_ECO = CLOCK_TILE_BUFFER_AT_TAP=1 CLOCK_TILE_TAP_REACH=250 \
  ECO_TILE_INPUT_BUFFER=HB4xp67_ASAP7_75t_R ECO_TILE_INPUT_ROUNDS=6 ECO_PORT_SDC=1 ECO_TILE_SCAN_HOLD=20
FORCEPIPE_DUAL_LAYOUT = $(MAKE) --no-print-directory $(FORCEPIPE_DUAL_NAMES) FORCEPIPE_CORES=8 $(FORCEPIPE_DUAL_ECO)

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

# Picture of the placed top, build/forcepipe_dual/place.png: its own cells by unit, the tiles and
# SRAMs as outlines (flow/forcepipe/place_picture.py)
FORCEPIPE_DUAL_LEFS = $(TILE_DUAL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef) \
  $(FORCEPIPE_DUAL_BUILD)/tile_views/tile_dual.lef
.PHONY: forcepipe_dual-place-picture
forcepipe_dual-place-picture:
	ODB_FILE=$(FORCEPIPE_DUAL_RESULTS)/3_place.odb DEF_FILE=$(FORCEPIPE_DUAL_BUILD)/place.def \
	  openroad -exit -no_init -no_splash $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -r flow/forcepipe/place_picture.py -rd placement=$(FORCEPIPE_DUAL_BUILD)/place.def \
	  -rd lefs='$(FORCEPIPE_DUAL_LEFS)' -rd tile=tile_dual -rd picture=$(FORCEPIPE_DUAL_BUILD)/place.png

# Stages from placement to the hand-off views, by the one-lane top's targets. The derivative's RTL
# already holds the ECO's patch, so its own timing ECO (top-eco) is its last routed stage and no
# round on a released database follows. Each stage starts from the database of the stage before.
.PHONY: forcepipe_dual-place forcepipe_dual-cts forcepipe_dual-grt forcepipe_dual-route
.PHONY: forcepipe_dual-eco forcepipe_dual-final forcepipe_dual-views

forcepipe_dual-place: dual-source
	$(FORCEPIPE_DUAL_LAYOUT) top-place

forcepipe_dual-cts:
	$(FORCEPIPE_DUAL_LAYOUT) top-cts

forcepipe_dual-grt:
	$(FORCEPIPE_DUAL_LAYOUT) top-grt

forcepipe_dual-route:
	$(FORCEPIPE_DUAL_LAYOUT) top-route

forcepipe_dual-eco:
	$(FORCEPIPE_DUAL_LAYOUT) top-eco

forcepipe_dual-final:
	$(FORCEPIPE_DUAL_LAYOUT) top-final

# The views take BUFx2's delay into each input net from the input's slack (VIEW_DRIVE_BY_SLACK),
# because the routed res_ready runs 3.5 kohm to its port buffer, and the delay at the net's loads
# left its setup arcs 5.4 ps high and its hold arcs 5.3 ps low at SS (flow/forcepipe/views_model.tcl)
forcepipe_dual-views:
	$(FORCEPIPE_DUAL_LAYOUT) VIEW_DRIVE_BY_SLACK=1 top-views

# Slack of the control word, the j-stream and the reset into each tile on the placed top, in
# build/forcepipe_dual/reports/asap7/forcepipe_dual/base/forcepipe_control.txt
.PHONY: forcepipe_dual-control-report
forcepipe_dual-control-report: FORCEPIPE_TOP = forcepipe_dual
forcepipe_dual-control-report: FORCEPIPE_TILE = tile_dual
forcepipe_dual-control-report: FORCEPIPE_RTL = $(CURDIR)/$(DUAL_SOURCE)/rtl
forcepipe_dual-control-report: FORCEPIPE_BUILD = $(FORCEPIPE_DUAL_BUILD)
forcepipe_dual-control-report:
	$(FORCEPIPE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/forcepipe/report_control.tcl RUN_LOG_NAME_STEM=forcepipe_control_report run

# Second round of the timing ECO on the first round's routed database, for what sign-off still
# finds: run forcepipe_dual-layout-1 missed hold by 3.4 ps on one scan input after the first round
.PHONY: forcepipe_dual-eco-2
forcepipe_dual-eco-2: FORCEPIPE_TOP = forcepipe_dual
forcepipe_dual-eco-2: FORCEPIPE_TILE = tile_dual
forcepipe_dual-eco-2: FORCEPIPE_RTL = $(CURDIR)/$(DUAL_SOURCE)/rtl
forcepipe_dual-eco-2: FORCEPIPE_BUILD = $(FORCEPIPE_DUAL_BUILD)
forcepipe_dual-eco-2:
	cp $(FORCEPIPE_RESULTS)/5_4_eco.odb $(FORCEPIPE_RESULTS)/5_5_eco_start.odb
	cp $(FORCEPIPE_REPORTS)/forcepipe_eco.txt $(FORCEPIPE_REPORTS)/forcepipe_eco_round_1.txt
	$(FORCEPIPE_ORFS) $(FORCEPIPE_DUAL_ECO) ECO_START=5_5_eco_start RUN_SCRIPT=$(CURDIR)/flow/forcepipe/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	test $(FORCEPIPE_RESULTS)/5_4_eco.odb -nt $(FORCEPIPE_RESULTS)/5_5_eco_start.odb
	cp $(FORCEPIPE_RESULTS)/5_4_eco.odb $(FORCEPIPE_RESULTS)/5_route.odb

# Third round on the second round's routed database, for the one marker that sign-off's DRC found
# in run dual-release-1: V1.S.2 (corner-to-corner spacing of two V1 cuts) at (522.24, 124.57) um,
# where the clock trunk reaches the CLK pin of entry 7's clock gate in the result port. Routing
# that gate's nets again put the same via back, so the round moves the gate to the free gap of
# 2.75 um 17 rows (4.6 um) up (ECO_CELL_MOVES), 5 um from the middle of the four leaf buffers that it drives,
# and routes its nets again. Markers and gaps belong to one build, so this round serves that build
# only; with the flow threads pinned, a rebuild from the same commit repeats it.
FORCEPIPE_DUAL_ECO_3_MARKERS := 522.24 124.57
FORCEPIPE_DUAL_ECO_3_MOVES   := u_result_port/g_entry[7].u_gate/u_icg 520.884 129.06
.PHONY: forcepipe_dual-eco-3
forcepipe_dual-eco-3:
	$(MAKE) --no-print-directory forcepipe_dual-eco-2 ECO_DRC_MARKERS='$(FORCEPIPE_DUAL_ECO_3_MARKERS)' \
	  ECO_CELL_MOVES='$(FORCEPIPE_DUAL_ECO_3_MOVES)'

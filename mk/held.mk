# Second functional ECO of both tops: the AHB slave keeps an address phase sampled at the first hclk
# edge after hresetn rises until its own reset has ended (eco/held_phase.patch for the one-lane top,
# dual/held_phase.patch for the derivative). Each round starts from its top's signed-off routed
# database. The frozen designs' RTL, flows and constraints stay as they are; the patches are applied
# to copies, each with its own design file for sign-off.

# The scenario that the bench patches add joins the bench run of reset_ahb, with its seed and hclk
# phase, since the bench allows twelve runs
HELD_BENCH_JOIN := reset_ahb:ahb_first_edge_after_release:20:1129

# Changed registers: the slave's state, one-hot in seven flops, and HREADYOUT, whose register the
# new synthesis names after the port. Every other register keeps its logic, which sign-off's
# equivalence check against the round's synthesis proves.
HELD_ENDPOINTS := $(foreach bit,0 1 2 3 4 5 6,u_ahb_slave/slave_state[$(bit)]$$_DFF_P_/D) u_ahb_slave/hreadyout_q$$_DFFE_PP_/D
HELD_RENAMES   := u_ahb_slave/ahb_hreadyout$$_DFFE_PP_=u_ahb_slave/hreadyout_q$$_DFFE_PP_

# The derivative was synthesised from the patched RTL of release 1.2, so its database names the
# HREADYOUT register as the new synthesis does
DUAL_HELD_ENDPOINTS := $(foreach bit,0 1 2 3 4 5 6,u_ahb_slave/slave_state[$(bit)]$$_DFF_P_/D) u_ahb_slave/ahb_hreadyout$$_DFFE_PP_/D

# Cells of the released database are not moved, the round adds no pin buffer, its fill has names
# of its own, and the cones take the ports behind their input buffers. The round's script is
# eco/held_eco.tcl; release 1.2's round keeps eco/eco.tcl as released.
HELD_ECO_ARGS = RUN_SCRIPT=$(CURDIR)/eco/held_eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_PIN_BUFFER=$(ECO_PIN_BUFFER) ECO_PORT_BUFFERED=1 ECO_FILL_PREFIX=HELD_FILL_ \
  ECO_PIN_BUFFER_PORTS=

# One-lane top, on the database of release 1.2's ECO

HELD_PATCHES := eco/hreadyout_register.patch eco/held_phase.patch eco/hreadyout_bench.patch
HELD_SOURCE  := build/held/source
HELD_DESIGN  := build/held/design.json
HELD_RESULTS  = $(FORCEPIPE_BUILD)/results/asap7/forcepipe/held
HELD_REPORTS  = $(FORCEPIPE_BUILD)/reports/asap7/forcepipe/held
HELD_ORFS     = $(FORCEPIPE_ORFS) FLOW_VARIANT=held
HELD_VERILOG_FILES = $(subst $(CURDIR)/$(ECO_SOURCE)/,$(CURDIR)/$(HELD_SOURCE)/,$(ECO_VERILOG_FILES))

.PHONY: held-source held-synth held-route held-final held-views

$(HELD_DESIGN): $(HELD_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv) scripts/eco_source.py mk/held.mk
	python3 scripts/eco_source.py --patches $(HELD_PATCHES) --out $(HELD_SOURCE) --design $(HELD_DESIGN) \
	  --bench-join $(HELD_BENCH_JOIN)

held-source: $(HELD_DESIGN)

# Synthesis inside the copy, so that the netlist's source names read as the frozen design's
held-synth: $(HELD_DESIGN) $(FORCEPIPE_BUILD)/forcepipe_flow.sdc
	cd $(realpath $(HELD_SOURCE)) && $(HELD_ORFS) VERILOG_FILES='$(foreach file,$(HELD_VERILOG_FILES),$(realpath $(file)))' synth

held-route:
	python3 eco/cone_patch.py --synth $(HELD_RESULTS)/1_2_yosys.v --prefix held \
	  $(foreach endpoint,$(HELD_ENDPOINTS),--endpoint '$(endpoint)') $(foreach rename,$(HELD_RENAMES),--rename '$(rename)') \
	  --out $(HELD_RESULTS)/cones.tcl
	cp $(ECO_RESULTS)/6_final.odb $(HELD_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(HELD_RESULTS)/6_0_start.sdc
	$(HELD_ORFS) $(HELD_ECO_ARGS) ECO_CONES=$(HELD_RESULTS)/cones.tcl run
	test $(HELD_RESULTS)/6_1_fill.odb -nt $(HELD_RESULTS)/6_0_start.odb
	cp $(HELD_RESULTS)/6_0_start.sdc $(HELD_RESULTS)/6_1_fill.sdc
	cp $(HELD_RESULTS)/6_0_start.sdc $(HELD_RESULTS)/6_final.sdc

held-final:
	$(HELD_ORFS) do-6_report do-gds
	python3 eco/frozen_except.py --start $(ECO_RESULTS)/6_final.def --final $(HELD_RESULTS)/6_final.def \
	  --out $(FORCEPIPE_BUILD)/held_frozen.toml
	python3 scripts/vt_share.py --odb $(HELD_RESULTS)/6_final.odb | tee $(FORCEPIPE_BUILD)/vt_share_held.txt
	klayout -zz -r flow/forcepipe/picture.py -rd gds=$(HELD_RESULTS)/6_final.gds \
	  -rd picture=$(FORCEPIPE_BUILD)/final_held.png

held-views:
	flow/forcepipe/views.sh $(HELD_RESULTS)/6_final.odb $(FORCEPIPE_TILE_VIEWS) $(FORCEPIPE_BUILD)/views_held

# Derivative, on the database of its third timing-ECO round

DUAL_HELD_PATCHES := $(DUAL_PATCHES) dual/held_phase.patch
DUAL_HELD_SOURCE  := build/dual_held/source
DUAL_HELD_DESIGN  := build/dual_held/design.json
DUAL_HELD_RESULTS  = $(FORCEPIPE_DUAL_BUILD)/results/asap7/forcepipe_dual/held
DUAL_HELD_NAMES    = FORCEPIPE_TOP=forcepipe_dual FORCEPIPE_TILE=tile_dual FORCEPIPE_RTL=$(CURDIR)/$(DUAL_HELD_SOURCE)/rtl \
  FORCEPIPE_BUILD=$(FORCEPIPE_DUAL_BUILD) FORCEPIPE_CORES=8

.PHONY: forcepipe_dual-held-source forcepipe_dual-held-synth forcepipe_dual-held-route forcepipe_dual-held-final
.PHONY: forcepipe_dual-held-views

$(DUAL_HELD_DESIGN): $(DUAL_HELD_PATCHES) designs/forcepipe_dual.json $(wildcard rtl/*.sv tb/*.sv) scripts/eco_source.py mk/held.mk
	python3 scripts/eco_source.py --patches $(DUAL_HELD_PATCHES) --out $(DUAL_HELD_SOURCE) --design $(DUAL_HELD_DESIGN) \
	  --base-design designs/forcepipe_dual.json --base-source $(DUAL_SOURCE) --bench-join $(HELD_BENCH_JOIN)

forcepipe_dual-held-source: $(DUAL_HELD_DESIGN)

# The derivative's own synthesis reads its copy from the project's root, and so does this one
forcepipe_dual-held-synth: $(DUAL_HELD_DESIGN)
	$(MAKE) --no-print-directory $(DUAL_HELD_NAMES) dual-held-orfs DUAL_HELD_STEP=synth

forcepipe_dual-held-route:
	python3 eco/cone_patch.py --synth $(DUAL_HELD_RESULTS)/1_2_yosys.v --top forcepipe_dual --prefix held \
	  $(foreach endpoint,$(DUAL_HELD_ENDPOINTS),--endpoint '$(endpoint)') --out $(DUAL_HELD_RESULTS)/cones.tcl
	cp $(FORCEPIPE_DUAL_RESULTS)/6_final.odb $(DUAL_HELD_RESULTS)/6_0_start.odb
	cp $(FORCEPIPE_DUAL_RESULTS)/6_final.sdc $(DUAL_HELD_RESULTS)/6_0_start.sdc
	$(MAKE) --no-print-directory $(DUAL_HELD_NAMES) dual-held-orfs DUAL_HELD_STEP='$(HELD_ECO_ARGS) ECO_CONES=$(DUAL_HELD_RESULTS)/cones.tcl run'
	test $(DUAL_HELD_RESULTS)/6_1_fill.odb -nt $(DUAL_HELD_RESULTS)/6_0_start.odb
	cp $(DUAL_HELD_RESULTS)/6_0_start.sdc $(DUAL_HELD_RESULTS)/6_1_fill.sdc
	cp $(DUAL_HELD_RESULTS)/6_0_start.sdc $(DUAL_HELD_RESULTS)/6_final.sdc

forcepipe_dual-held-final:
	$(MAKE) --no-print-directory $(DUAL_HELD_NAMES) dual-held-orfs DUAL_HELD_STEP='do-6_report do-gds'
	python3 eco/frozen_except.py --start $(FORCEPIPE_DUAL_RESULTS)/6_final.def --final $(DUAL_HELD_RESULTS)/6_final.def \
	  --out $(FORCEPIPE_DUAL_BUILD)/held_frozen.toml
	python3 scripts/vt_share.py --odb $(DUAL_HELD_RESULTS)/6_final.odb | tee $(FORCEPIPE_DUAL_BUILD)/vt_share_held.txt
	klayout -zz -r flow/forcepipe/picture.py -rd gds=$(DUAL_HELD_RESULTS)/6_final.gds \
	  -rd picture=$(FORCEPIPE_DUAL_BUILD)/final_held.png

forcepipe_dual-held-views:
	TOP_NAME=forcepipe_dual TILE_MASTER=tile_dual VIEW_DRIVE_BY_SLACK=1 \
	  flow/forcepipe/views.sh $(DUAL_HELD_RESULTS)/6_final.odb $(FORCEPIPE_DUAL_BUILD)/tile_views $(FORCEPIPE_DUAL_BUILD)/views_held

.PHONY: dual-held-orfs
dual-held-orfs: $(FORCEPIPE_BUILD)/forcepipe_flow.sdc
	$(FORCEPIPE_ORFS) FLOW_VARIANT=held $(DUAL_HELD_STEP)

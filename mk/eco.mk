# ECO of the top for release 1.2 on its released routed database. The frozen design's RTL, flow and
# constraints stay as they are; the RTL and bench change is a patch that is applied to a copy.

ECO_PATCHES := eco/hreadyout_register.patch eco/hreadyout_bench.patch
ECO_SOURCE  := build/eco/source
ECO_DESIGN  := build/eco/design.json
ECO_RESULTS  = $(FORCEPIPE_BUILD)/results/asap7/forcepipe/eco
ECO_REPORTS  = $(FORCEPIPE_BUILD)/reports/asap7/forcepipe/eco

# The top's own files, as the flow's configuration lists them, taken from the patched copy
ECO_VERILOG_FILES = $(subst $(CURDIR)/rtl/,$(CURDIR)/$(ECO_SOURCE)/rtl/,$(shell cd flow/common && python3 -c \
  'from rtl_files import hierarchy_files as reach; tile = set(reach("tile")); \
   print(" ".join(sorted({str(g) for f in reach("forcepipe") if f not in tile for g in ([f] if f.stem == "forcepipe" else reach(f.stem))})))'))

ECO_ORFS = $(FORCEPIPE_ORFS) FLOW_VARIANT=eco

.PHONY: eco-source eco-synth

$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv) scripts/eco_source.py
	python3 scripts/eco_source.py --patches $(ECO_PATCHES) --out $(ECO_SOURCE) --design $(ECO_DESIGN)

eco-source: $(ECO_DESIGN)

# Synthesis of the patched RTL, by the top's own synthesis settings. It runs inside the copy, so
# that the source names in the netlist read as the frozen design's (rtl/NAME.sv).
eco-synth: $(ECO_DESIGN) $(FORCEPIPE_BUILD)/forcepipe_flow.sdc
	cd $(realpath $(ECO_SOURCE)) && $(ECO_ORFS) VERILOG_FILES='$(foreach file,$(ECO_VERILOG_FILES),$(realpath $(file)))' synth

# Changed endpoints of the patch: the output ahb_hreadyout, whose register the new synthesis names
# after the port. Every other register and output keeps its logic, which sign-off's equivalence
# check against the new synthesis proves.
ECO_ENDPOINTS := ahb_hreadyout
ECO_RENAMES   := u_ahb_slave/ahb_hreadyout$$_DFFE_PP_=u_ahb_slave/hreadyout_q$$_DFFE_PP_

# Inputs whose first buffer stands far from the pin get one beside it
ECO_PIN_BUFFER       := BUFx4f_ASAP7_75t_R
ECO_PIN_BUFFER_PORTS := scan_in[8] scan_in[9] scan_in[10] scan_in[11]

.PHONY: eco-route eco-final eco-views

# The round starts from the released database and its constraints, and writes the filled route
# that the flow's final report takes
eco-route: eco-synth
	python3 eco/cone_patch.py --synth $(ECO_RESULTS)/1_2_yosys.v $(foreach endpoint,$(ECO_ENDPOINTS),--endpoint '$(endpoint)') \
	  $(foreach rename,$(ECO_RENAMES),--rename '$(rename)') --out $(ECO_RESULTS)/cones.tcl
	cp $(FORCEPIPE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(FORCEPIPE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_CONES=$(ECO_RESULTS)/cones.tcl \
	  ECO_PIN_BUFFER=$(ECO_PIN_BUFFER) ECO_PIN_BUFFER_PORTS='$(ECO_PIN_BUFFER_PORTS)' run
	test $(ECO_RESULTS)/6_1_fill.odb -nt $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_final.sdc

# Final report, GDS with the tile merged in, the list of changed cells for sign-off's [frozen]
# table, the Vt shares and the layout picture
eco-final:
	$(ECO_ORFS) do-6_report do-gds
	python3 eco/frozen_except.py --start $(FORCEPIPE_RESULTS)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	  --out $(FORCEPIPE_BUILD)/eco_frozen.toml
	python3 scripts/vt_share.py --odb $(ECO_RESULTS)/6_final.odb | tee $(FORCEPIPE_BUILD)/vt_share_eco.txt
	klayout -zz -r flow/forcepipe/picture.py -rd gds=$(ECO_RESULTS)/6_final.gds \
	  -rd picture=$(FORCEPIPE_BUILD)/final_eco.png

# Hand-off views of the ECO'd top, one corner a session
eco-views:
	flow/forcepipe/views.sh $(ECO_RESULTS)/6_final.odb $(FORCEPIPE_TILE_VIEWS) $(FORCEPIPE_BUILD)/views_eco

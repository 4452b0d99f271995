# REVISION 2 METAL-ONLY ECO
# The stage starts on release 1.1's routed top as make rebuilds it and writes revision 2's layout and
# sign-off inputs to ECO1_BUILD. Each step is redone when the content of its inputs changes.
ECO1_BUILD ?= build/asfe_eco1
ECO1_START ?= $(ASFE_BUILD)/final.odb
ECO1_THREADS := 8
ECO1_ROUTE_ITERATIONS := 8
ECO1_OPENROAD = openroad -exit -no_init
ECO1_VIEWS ?= $(ASFE_BUILD)/views
ECO1_LEFS = $(ASFE_PLATFORM)/lef/sg13g2_tech.lef $(ASFE_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(ASFE_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(abspath $(ECO1_VIEWS))/track_group.lef
ECO1_GDS = $(ASFE_PLATFORM)/gds/sg13g2_stdcell.gds $(ASFE_SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(ASFE_PARTITION)/final.gds
ECO1_RTL = $(addprefix $(ECO1)/,$(filter-out rtl/track_group.sv,$(sort $(wildcard rtl/*.sv))))
export ECO1_BUILD ECO1_THREADS ECO1_ROUTE_ITERATIONS

.PHONY: eco1-netlist eco1-route eco1-final eco1-synth

eco1-netlist: $(ECO1_BUILD)/eco_netlist.odb
eco1-route: $(ECO1_BUILD)/eco_routed.odb
eco1-synth: $(ECO1_BUILD)/synth.v
eco1-final: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/synth.v $(ECO1_BUILD)/asfe_eco1_final.png

$(ECO1_BUILD)/logs:
	mkdir -p $@

$(addprefix $(ECO1_BUILD)/stamps/,netlist route apply finish): | $(ECO1_BUILD)/logs

# NETLIST
$(ECO1_BUILD)/stamps/netlist: $(ECO1_START) FORCE
	STAMP_SETTINGS="$(ASFE_TOOLS)" $(STAMP) $@ $(ECO1_START) eco/eco1/netlist.tcl eco/eco1/eco_netlist.tcl
$(ECO1_BUILD)/eco_netlist.odb: $(ECO1_BUILD)/stamps/netlist
	ECO1_START=$(ECO1_START) $(ECO1_OPENROAD) -threads 2 -log $(ECO1_BUILD)/logs/eco_netlist.log eco/eco1/eco_netlist.tcl

# ROUTE
# The router runs in a scratch copy, and only its routes of the changed nets leave it.
$(ECO1_BUILD)/stamps/route: $(ECO1_BUILD)/eco_netlist.odb FORCE
	STAMP_SETTINGS="$(ASFE_TOOLS) $(ECO1_THREADS) $(ECO1_ROUTE_ITERATIONS)" $(STAMP) $@ $(ECO1_BUILD)/eco_netlist.def \
	  $(ECO1_BUILD)/eco_nets.csv $(ECO1_BUILD)/eco_pins.csv $(ECO1_LEFS) eco/eco1/eco_route.py
$(ECO1_BUILD)/eco_routes.json: $(ECO1_BUILD)/stamps/route
	ECO1_LEFS="$(ECO1_LEFS)" $(ECO1_OPENROAD) -python -threads $(ECO1_THREADS) eco/eco1/eco_route.py \
	  2>&1 | tee $(ECO1_BUILD)/logs/eco_route.log | grep -E '^(branch of|scratch copy|router markers|routes written)'

$(ECO1_BUILD)/stamps/apply: $(ECO1_BUILD)/eco_routes.json FORCE
	STAMP_SETTINGS="$(ASFE_TOOLS)" $(STAMP) $@ $(ECO1_BUILD)/eco_netlist.odb $< eco/eco1/eco_apply.py
$(ECO1_BUILD)/eco_routed.odb: $(ECO1_BUILD)/stamps/apply
	$(ECO1_OPENROAD) -python -threads 2 eco/eco1/eco_apply.py > $(ECO1_BUILD)/logs/eco_apply.log 2>&1 || \
	  { tail -n 20 $(ECO1_BUILD)/logs/eco_apply.log; exit 1; }
	tail -n 1 $(ECO1_BUILD)/logs/eco_apply.log

# SIGN-OFF INPUTS
$(ECO1_BUILD)/stamps/finish: $(ECO1_BUILD)/eco_routed.odb FORCE
	STAMP_SETTINGS="$(ASFE_TOOLS)" $(STAMP) $@ $< $(ASFE_COMMON) $(ASFE_SDC) $(ASFE_FLOW)/backend.tcl eco/eco1/eco_finish.tcl
$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/stamps/finish
	ASFE_BUILD=$(ECO1_BUILD) ASFE_VIEWS=$(ECO1_VIEWS) $(ECO1_OPENROAD) -threads 6 -log $(ECO1_BUILD)/logs/eco_finish.log \
	  eco/eco1/eco_finish.tcl
$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final/asfe.v: $(ECO1_BUILD)/final.odb

$(ECO1_BUILD)/klayout.lyt: $(ASFE_PLATFORM)/sg13g2.lyt $(ECO1_VIEWS)/track_group.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ECO1_LEFS) --reference-dir $(ECO1_BUILD) --map-files $(ASFE_PLATFORM)/sg13g2.map
$(ECO1_BUILD)/final.gds: export GDS_ALLOW_EMPTY = $(ASFE_EMPTY_CELLS)
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/klayout.lyt $(ASFE_PARTITION)/final.gds $(TG_FLOW)/stream_check.py
	klayout -zz -rd design_name=asfe -rd in_def=$(ECO1_BUILD)/final.def -rd in_files="$(ECO1_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO1_BUILD)/klayout.lyt -rd layer_map=$(ASFE_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_BUILD)/logs/eco_stream.log
	klayout -zz -r $(TG_FLOW)/stream_check.py -rd gds=$@ -rd def_path=$(ECO1_BUILD)/final.def 2>&1 | \
	  tee -a $(ECO1_BUILD)/logs/eco_stream.log

$(ECO1_BUILD)/asfe_eco1_final.png: $(ECO1_BUILD)/final.gds $(ASFE_FLOW)/image.py flow/common/layout_marks.py
	klayout -zz -r $(ASFE_FLOW)/image.py -rd def_file=$(ECO1_BUILD)/final.def -rd png=$@ -rd lefs="$(ECO1_LEFS)"

# EQUIVALENCE REFERENCE
# The patched RTL's synthesis, by the released top's synthesis settings.
$(ECO1_BUILD)/synth.v: $(ECO1)/design.json
	$(MAKE) synth-asfe ASFE_BUILD=$(ECO1_BUILD)/synth ASFE_RTL="$(ECO1_RTL)"
	cp $(ECO1_BUILD)/synth/1_synth.v $@

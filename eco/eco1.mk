# ECO 1 on the final database of release 1.0.1. It runs at commit 55682f9,
# where the Makefile includes this file; make no longer does.
# The released flow builds the start database, and the ECO never writes into
# its folder.
ECO1       := $(DESIGN)_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_START := $(BUILD)/final.odb

# Ports whose net carries more wire than this get a buffer at the pin (fF).
# The run record derives the value from the model check of release 1.0.
export ECO1_PORT_WIRE_FF  := 5.0
export ECO1_INPUT_BUFFER  := BUFx4f_ASAP7_75t_L
export ECO1_OUTPUT_BUFFER := BUFx2_ASAP7_75t_L
# Clock tree inputs are brought below this slew at TT by the start
# extraction (ps), which leaves 5 ps of the specification's 60 ps to the
# reroute.
export ECO1_CLOCK_SLEW_PS := 55

ECO1_VARS := ECO1_PORT_WIRE_FF ECO1_INPUT_BUFFER ECO1_OUTPUT_BUFFER ECO1_CLOCK_SLEW_PS RCX_RULES DONT_USE FILL_CELLS \
  MACRO_HALO GRT_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_ROUTE_TRIES ECO_ROUTE_MARGIN
ECO1_SCRIPTS := eco/eco1.tcl eco/eco1_edit.tcl eco/eco1_sites.tcl eco/eco1_window.tcl eco/eco1_report.tcl flow/common.tcl \
  flow/extract.tcl flow/eco_route.tcl flow/eco_merge.tcl flow/eco_wires.tcl $(SDC_FUNC)
.PHONY: eco1 eco1-gds

# Edit, routed round and merge
$(eval $(call stamp,eco1,$(ECO1_START),$(ECO1_SCRIPTS),$(ECO1_VARS)))
$(ECO1_BUILD)/10_eco.odb: $(STAMPS)/eco1.sha
	$(call start_log,eco1)
	$(call run,eco1,env ECO1_BUILD=$(ECO1_BUILD) ECO1_START=$(ECO1_START) $(OPENROAD_DRT) eco/eco1.tcl)
	@grep -E "^(ECO step|ECO route|window [0-9]+:|[0-9]+ ports to buffer|pass [0-9]+:|(release 1.0.1|ECO 1): )" $(LOGS)/eco1.log
	@sed -n '/^Change/,/^Nets to reroute/p' $(ECO1_BUILD)/reports/eco1_plan.txt

# Fill of the gaps beside the new cells, netlist, DEF and constraints, by
# the flow's finish stage in the ECO's folder
$(eval $(call stamp,eco1_finish,$(ECO1_BUILD)/10_eco.odb,flow/common.tcl flow/finish.tcl $(SDC_FUNC),FILL_CELLS))
$(ECO1_BUILD)/final.odb: $(STAMPS)/eco1_finish.sha
	$(call start_log,eco1_final)
	$(call run,eco1_final,env BUILD=$(ECO1_BUILD) REPORTS=$(ECO1_BUILD)/reports $(OPENROAD_ROUTE) flow/finish.tcl)
$(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.def: $(ECO1_BUILD)/final.odb ;

$(eval $(call stamp,eco1_gds,$(ECO1_BUILD)/final.odb,scripts/stream_gds.py,GDS_FILES GDS_ALLOW_EMPTY))
$(ECO1_BUILD)/final.gds: $(STAMPS)/eco1_gds.sha
	$(call start_log,eco1_gds)
	$(call run,eco1_gds,$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO1_BUILD)/final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEF) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)
	@grep -E "^(DEF|GDS):" $(LOGS)/eco1_gds.log

eco1: $(ECO1_BUILD)/10_eco.odb
eco1-gds: $(ECO1_BUILD)/final.gds

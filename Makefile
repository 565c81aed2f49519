SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk

export BUILD       ?= build/$(DESIGN)
export REPORTS     := $(BUILD)/reports
export KIT_LIB_DIR := $(BUILD)/kit
LOGS               := $(BUILD)/logs
STAMPS             := $(BUILD)/stamps

# Runs repeat exactly only with a fixed thread count
THREADS  := 4
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS    := yosys

.PHONY: ci picture all synth floorplan place reports ci-flow check-floorplan check-floorplan-fault clean FORCE
all: place

# A stage reruns when the content of its inputs changes, never for a date
# alone. Each stamp holds the sha256 of the stage's files and the values of
# its settings, and is rewritten only when that text changes.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) $(3) && printf '%s\n' $(foreach v,$(4),'$(v)=$($(v))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A stage's log, with its run time at the end
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@/usr/bin/time -f "elapsed %e s, peak memory %M kB" -a -o $(LOGS)/$(1).log \
	  $(2) >> $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }
	@tail -n 1 $(LOGS)/$(1).log
endef
start_log = @mkdir -p $(LOGS) && : > $(LOGS)/$(1).log

# ABC reads no compressed Liberty, so synthesis gets unzipped copies
export SYNTH_LIBS := $(addprefix $(KIT_LIB_DIR)/,$(notdir $(patsubst %.gz,%,$(call kit_libs,$(SYNTH_VT),SS))))
$(KIT_LIB_DIR)/%.lib:
	@mkdir -p $(KIT_LIB_DIR)
	@if [ -f $(LIB_DIR)/$*.lib.gz ]; then zcat $(LIB_DIR)/$*.lib.gz > $@; else cp $(LIB_DIR)/$*.lib $@; fi

# 1. Synthesis
SYNTH_VARS := LANES SYNTH_VT ABC_SCRIPT ABC_PERIOD_PS ABC_LOAD_FF ABC_DRIVER ADDER_MAP DONT_USE TIE_HI TIE_LO BUF_CELL
$(eval $(call stamp,synth,$(SYNTH_LIBS),$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) $(MACRO_LIB),$(SYNTH_VARS)))
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(call start_log,1_synth)
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(REPORTS)/synth_units.txt
	@grep -E "Number of cells|Chip area for (top )?module '?.?$(DESIGN)" $(REPORTS)/synth_stat.txt | tail -n 2

# 2. Floorplan
FLOORPLAN_VARS := DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_CHANNEL MACRO_HALO LOCAL_DENSITY_MAX STRIP_LANES STRIP_EDGE_ROOM TAP_DISTANCE \
  LANE_MODULE MACRO_BANK MACRO_HALF SYNC_MODULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_PITCH SIDE_PIN_PITCH REGION_TYPE
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v,$(BUILD)/1_synth.hier flow/common.tcl flow/floorplan.tcl $(SDC_FUNC),$(FLOORPLAN_VARS)))
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call start_log,2_floorplan)
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# 3. Scan flops
SCAN_VARS := SCAN_FLOP SYNC_MODULES
$(eval $(call stamp,scan,$(BUILD)/2_floorplan.odb,flow/common.tcl flow/scan_swap.tcl $(SDC_FUNC),$(SCAN_VARS)))
$(BUILD)/3_scan.odb: $(STAMPS)/scan.sha
	$(call start_log,3_scan)
	$(call run,3_scan,$(OPENROAD) flow/scan_swap.tcl)

# 4. Power grid
$(eval $(call stamp,pdn,$(BUILD)/3_scan.odb,flow/common.tcl flow/pdn.tcl,))
$(BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha
	$(call start_log,4_pdn)
	$(call run,4_pdn,$(OPENROAD) flow/pdn.tcl)

# 5. Global placement and scan stitching
GPL_VARS := PLACE_DENSITY TIMING_DRIVEN SCAN_CHAINS
$(eval $(call stamp,global_place,$(BUILD)/4_pdn.odb,flow/common.tcl flow/global_place.tcl $(SDC_FUNC),$(GPL_VARS)))
$(BUILD)/5_global_place.odb: $(STAMPS)/global_place.sha
	$(call start_log,5_global_place)
	$(call run,5_global_place,$(OPENROAD) flow/global_place.tcl)

# 6. Repair and detailed placement
DPL_VARS := SETUP_MARGIN SLVT_CAP
$(eval $(call stamp,detail_place,$(BUILD)/5_global_place.odb,flow/common.tcl flow/timing.tcl flow/detail_place.tcl flow/legalize.tcl $(SDC_FUNC),$(DPL_VARS)))
$(BUILD)/6_detail_place.odb: $(STAMPS)/detail_place.sha
	$(call start_log,6_detail_place)
	$(call run,6_detail_place,$(OPENROAD) flow/detail_place.tcl)

# 7. Timing and utilization reports, both modes
$(eval $(call stamp,reports,$(BUILD)/6_detail_place.odb,flow/common.tcl flow/timing.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT),REPORT_PATHS SLVT_CAP LANE_SUMS))
$(REPORTS)/timing.done: $(STAMPS)/reports.sha
	$(call start_log,7_reports_func)
	$(call run,7_reports_func,env MODE=func $(OPENROAD) flow/report.tcl)
	$(call start_log,7_reports_shift)
	$(call run,7_reports_shift,env MODE=shift $(OPENROAD) flow/report.tcl)
	@cat $(REPORTS)/summary_func.txt $(REPORTS)/summary_shift.txt | tee $(REPORTS)/summary.txt
	@touch $@

# The back end runs at a thread count of its own, fixed so that its runs
# repeat exactly.
ROUTE_THREADS  := 8
OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
# Detailed routing is most of the run and has the machine to itself. At 14
# threads it passed 43 GB of the 47 GB here in its first iteration.
DRT_THREADS    := 10
OPENROAD_DRT   := openroad -no_init -no_splash -threads $(DRT_THREADS) -exit
.PHONY: cts route eco final gds clock-report maps

# 8. Clock tree, then setup and hold repair at both corners
CTS_VARS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_STRAY_DISTANCE CTS_STRAY_BUFFER CTS_GATE_CELL \
  CTS_ENTRY_REACH CTS_ENTRY_LEAD CTS_ENTRY_BUFFER CTS_DELAY_BUFFER CTS_MAX_SLEW CTS_WIRE_BUFFER CTS_SETUP_MARGIN HOLD_MARGIN
$(eval $(call stamp,cts,$(BUILD)/6_detail_place.odb,flow/common.tcl flow/timing.tcl flow/cts.tcl flow/scan_order.tcl flow/legalize.tcl $(SDC_FUNC),$(CTS_VARS)))
$(BUILD)/7_cts.odb: $(STAMPS)/cts.sha
	$(call start_log,7_cts)
	$(call run,7_cts,$(OPENROAD_ROUTE) flow/cts.tcl)
	@grep -E "^(ss|ff) setup WNS" $(LOGS)/7_cts.log

# 9. Global route, a repair round on its parasitics, antennas
GRT_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER GRT_ADJUSTMENTS GRT_SETUP_MARGIN GRT_REPAIR_ROUNDS \
  GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_HOLD_MARGIN
$(eval $(call stamp,global_route,$(BUILD)/7_cts.odb,flow/common.tcl flow/timing.tcl flow/global_route.tcl $(SDC_FUNC),$(GRT_VARS)))
$(BUILD)/8_global_route.odb: $(STAMPS)/global_route.sha
	$(call start_log,8_global_route)
	$(call run,8_global_route,$(OPENROAD_ROUTE) flow/global_route.tcl)
	@grep -E "overflow|^(global route|after the electrical repair|after repair round [0-9]+): |^antenna" $(LOGS)/8_global_route.log

# 10. Detailed route
DRT_VARS := DROUTE_END_ITER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
$(eval $(call stamp,detail_route,$(BUILD)/8_global_route.odb,flow/common.tcl flow/detail_route.tcl,$(DRT_VARS)))
$(BUILD)/9_detail_route.odb: $(STAMPS)/detail_route.sha
	$(call start_log,9_detail_route)
	$(call run,9_detail_route,$(OPENROAD_DRT) flow/detail_route.tcl)
	@grep -E "^detailed route violations" $(LOGS)/9_detail_route.log

# 11. Timing ECO on the routed layout's extraction
ECO_VARS := RCX_RULES ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SWAP_PASSES ECO_ROUTE_TRIES ECO_ROUTE_MARGIN GRT_ADJUSTMENTS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
$(eval $(call stamp,eco,$(BUILD)/9_detail_route.odb,flow/common.tcl flow/timing.tcl flow/extract.tcl flow/eco.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_merge.tcl flow/eco_wires.tcl flow/eco_check.tcl $(SDC_FUNC),$(ECO_VARS)))
$(BUILD)/10_eco.odb: $(STAMPS)/eco.sha
	$(call start_log,10_eco)
	$(call run,10_eco,$(OPENROAD_DRT) flow/eco.tcl)
	@grep -E "^(routed|after ECO round [0-9]+|ECO step|ECO route)" $(LOGS)/10_eco.log

# 12. Fill, final checks and the views: database, DEF, netlist and constraints
$(eval $(call stamp,finish,$(BUILD)/10_eco.odb,flow/common.tcl flow/finish.tcl $(SDC_FUNC),FILL_CELLS))
$(BUILD)/final.odb: $(STAMPS)/finish.sha
	$(call start_log,final)
	$(call run,final,$(OPENROAD_ROUTE) flow/finish.tcl)

# 13. GDS from the final DEF and the kit's cell layouts
$(eval $(call stamp,gds,$(BUILD)/final.odb,scripts/stream_gds.py,GDS_FILES GDS_ALLOW_EMPTY))
$(BUILD)/final.gds: $(STAMPS)/gds.sha
	$(call start_log,final_gds)
	$(call run,final_gds,$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEF) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)
	@grep -E "^(DEF|GDS):" $(LOGS)/final_gds.log

cts: $(BUILD)/7_cts.odb
route: $(BUILD)/9_detail_route.odb
eco: $(BUILD)/10_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Clock tree report over every register and macro clock pin, three corners
CLOCK_DB ?= $(BUILD)/7_cts.odb
CLOCK_SPEF_DIR ?=
clock-report:
	@mkdir -p $(REPORTS)
	env CLOCK_DB=$(CLOCK_DB) SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_REPORT=$(REPORTS)/clock_tree.txt $(OPENROAD_ROUTE) scripts/clock_tree_report.tcl

# The clock report must fail on a tree whose longest buffered net is driven
# by a BUFx2, and name a load of that net. The cells change and the nets do
# not, so the copy is timed on the parasitics of the good database.
CLOCK_FAULT := $(BUILD)/fault/weak_clock_buffer.odb
CLOCK_FAULT_LOADS := $(BUILD)/fault/weak_clock_loads.txt
.PHONY: clock-report-fault
clock-report-fault: $(CLOCK_DB)
	@mkdir -p $(dir $(CLOCK_FAULT))
	env CLOCK_DB=$(CLOCK_DB) CLOCK_FAULT=$(CLOCK_FAULT) CLOCK_FAULT_LOADS=$(CLOCK_FAULT_LOADS) $(OPENROAD) \
	  scripts/clock_tree_fault.tcl > $(dir $(CLOCK_FAULT))make_clock_fault.log 2>&1
	@grep "^weakening" $(dir $(CLOCK_FAULT))make_clock_fault.log
	@if env CLOCK_DB=$(CLOCK_FAULT) SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_REPORT=$(dir $(CLOCK_FAULT))clock_tree.txt $(OPENROAD_ROUTE) \
	    scripts/clock_tree_report.tcl > $(dir $(CLOCK_FAULT))clock_check.log 2>&1; then \
	  echo "clock_tree_report passed a tree with a weak buffer"; exit 1; \
	elif ! grep -E "^FAIL: [0-9]+ clock tree pins? over 60 ps at tt" $(dir $(CLOCK_FAULT))clock_check.log; then \
	  tail -n 20 $(dir $(CLOCK_FAULT))clock_check.log; echo "clock_tree_report failed without counting pins over 60 ps"; exit 1; \
	elif ! grep -E "^ +[0-9.]+ " $(dir $(CLOCK_FAULT))clock_tree.txt | awk '{print $$2}' | grep -qxFf $(CLOCK_FAULT_LOADS); then \
	  echo "clock_tree_report failed, but on no load of the weak buffer"; exit 1; \
	else echo "clock_tree_report rejected the weak buffer, as it must"; fi

# The Vt report must fail on a layout whose SLVT share is above the cap
VT_DB ?= $(BUILD)/6_detail_place.odb
VT_FAULT := $(BUILD)/fault/slvt_over_cap.odb
.PHONY: vt-cap-fault
vt-cap-fault: $(VT_DB)
	@mkdir -p $(dir $(VT_FAULT))reports
	env VT_DB=$(VT_DB) VT_FAULT=$(VT_FAULT) $(OPENROAD) scripts/vt_cap_fault.tcl > $(dir $(VT_FAULT))make_vt_fault.log 2>&1
	@grep "^swapped" $(dir $(VT_FAULT))make_vt_fault.log
	@if env MODE=func REPORT_DB=$(VT_FAULT) REPORTS=$(dir $(VT_FAULT))reports $(OPENROAD) flow/report.tcl \
	    > $(dir $(VT_FAULT))vt_check.log 2>&1; then \
	  echo "report.tcl passed a layout above the SLVT cap"; exit 1; \
	elif ! grep -E "SLVT share [0-9.]+% is above the cap" $(dir $(VT_FAULT))vt_check.log; then \
	  tail -n 20 $(dir $(VT_FAULT))vt_check.log; echo "report.tcl failed without naming the SLVT share"; exit 1; \
	else echo "report.tcl rejected the SLVT share, as it must"; fi

# Hold slack of the routed layout's worst endpoints against the global
# route's estimate of the same endpoints, by endpoint class and corner
HC_COUNT ?= 400
.PHONY: hold-correlation
hold-correlation:
	$(call start_log,hold_routed)
	$(call run,hold_routed,env HC_DB=$(BUILD)/9_detail_route.odb HC_SPEF=$(BUILD)/9_detail_route.spef HC_PINS= \
	  HC_COUNT=$(HC_COUNT) HC_OUT=$(REPORTS)/hold_routed $(OPENROAD_ROUTE) scripts/hold_correlation.tcl)
	python3 scripts/hold_correlation.py $(REPORTS)/hold_estimate $(REPORTS)/hold_routed --pins $(REPORTS)/hold_pins.txt
	$(call start_log,hold_estimate)
	$(call run,hold_estimate,env HC_DB=$(BUILD)/8_global_route.odb HC_SPEF= HC_PINS=$(REPORTS)/hold_pins.txt \
	  HC_COUNT=$(HC_COUNT) HC_OUT=$(REPORTS)/hold_estimate $(OPENROAD_ROUTE) scripts/hold_correlation.tcl)
	python3 scripts/hold_correlation.py $(REPORTS)/hold_estimate $(REPORTS)/hold_routed | tee $(REPORTS)/hold_correlation.txt

# Digest of each stage's checkpoint, with instances, nets and wires listed
# by name, for comparing two builds stage by stage
DIGEST_STAGES ?= 2_floorplan 3_scan 4_pdn 5_global_place 6_detail_place 7_cts 8_global_route 9_detail_route 10_eco final
.PHONY: digests
digests:
	@mkdir -p $(REPORTS)/digests $(LOGS)
	@{ echo "1_synth.v $$(sha256sum < $(BUILD)/1_synth.v | cut -d' ' -f1)"; \
	  for stage in $(DIGEST_STAGES); do \
	    env DIGEST_DB=$(BUILD)/$$stage.odb DIGEST_OUT=$(REPORTS)/digests/$$stage.txt \
	      $(OPENROAD) scripts/checkpoint_digest.tcl > $(LOGS)/digest_$$stage.log 2>&1 \
	      || { echo "FAIL: no digest of $$stage, see $(LOGS)/digest_$$stage.log" >&2; exit 1; }; \
	    echo "$$stage.odb $$(sha256sum < $(REPORTS)/digests/$$stage.txt | cut -d' ' -f1)"; \
	  done; } > $(REPORTS)/digests.txt
	@cat $(REPORTS)/digests.txt

# Hold buffers traced to their endpoints, and timed without them in both modes
HOLD_DB ?= $(BUILD)/7_cts.odb
.PHONY: hold-report
hold-report:
	$(call start_log,hold_func)
	$(call run,hold_func,env MODE=func HOLD_DB=$(HOLD_DB) HOLD_CHAINS=$(REPORTS)/hold_chains_func.txt $(OPENROAD) scripts/hold_buffers.tcl)
	$(call start_log,hold_shift)
	$(call run,hold_shift,env MODE=shift HOLD_DB=$(HOLD_DB) HOLD_CHAINS=$(REPORTS)/hold_chains_shift.txt $(OPENROAD) scripts/hold_buffers.tcl)
	tclsh scripts/hold_table.tcl $(REPORTS)/hold_chains_func.txt $(REPORTS)/hold_chains_shift.txt > $(REPORTS)/hold_buffers.txt
	@cat $(REPORTS)/hold_buffers.txt

# Placed density (review finding R7) and global-route congestion (R6)
MAP_DB ?= $(BUILD)/8_global_route.odb
maps:
	@mkdir -p $(REPORTS)
	env MAP_DB=$(MAP_DB) MAP_GRIDS=$(REPORTS)/map_grids.txt $(OPENROAD_ROUTE) flow/maps.tcl
	python3 scripts/maps_png.py $(REPORTS)/map_grids.txt runs/density.png density
	python3 scripts/maps_png.py $(REPORTS)/map_grids.txt runs/congestion.png horizontal vertical

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(REPORTS)/timing.done
reports: $(REPORTS)/timing.done

# CI: synthesis through global placement, then the floorplan targets
ci-flow: $(BUILD)/5_global_place.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/5_global_place.odb LEGALIZED=0

CHECK_DB ?= $(BUILD)/6_detail_place.odb
LEGALIZED ?= 1
check-floorplan:
	env CHECK_DB=$(CHECK_DB) LEGALIZED=$(LEGALIZED) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a floorplan with one macro turned over
FAULT_DB := $(BUILD)/fault/rotated_macro.odb
check-floorplan-fault: $(BUILD)/5_global_place.odb
	@mkdir -p $(dir $(FAULT_DB))
	env GOOD_DB=$(BUILD)/5_global_place.odb FAULT_DB=$(FAULT_DB) $(OPENROAD) scripts/check_floorplan_fault.tcl > $(dir $(FAULT_DB))make_fault.log 2>&1
	@if env CHECK_DB=$(FAULT_DB) LEGALIZED=0 $(OPENROAD) scripts/check_floorplan.tcl > $(dir $(FAULT_DB))check.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	else grep FAIL $(dir $(FAULT_DB))check.log; echo "check_floorplan rejected the faulty floorplan, as it must"; fi

# Layout picture for the README, cells coloured by unit
PICTURE_DB ?= $(BUILD)/6_detail_place.odb
picture:
	@mkdir -p $(REPORTS)
	env PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(REPORTS)/layout_boxes.txt $(OPENROAD) flow/picture.tcl
	python3 scripts/layout_png.py $(REPORTS)/layout_boxes.txt runs/layout.png

# Static IR drop by rail from a sign-off run's node voltages, the worst node
# of each bin drawn
IR_DIR ?= $(SIGNOFF_OUT)/ir
IR_RAILS := VDD VSS
.PHONY: ir-map ir-map-fault
ir-map:
	python3 scripts/ir_map.py --die $(DIE_WIDTH) $(DIE_HEIGHT) --out runs/ir_drop.png $(foreach rail,$(IR_RAILS),$(IR_DIR)/$(rail).voltage.csv)

# The map must fail on a rail whose last line is cut short
IR_FAULT := $(BUILD)/fault/ir
ir-map-fault:
	@mkdir -p $(IR_FAULT)
	{ head -n 1000 $(IR_DIR)/VDD.voltage.csv; head -n 1001 $(IR_DIR)/VDD.voltage.csv | tail -n 1 | cut -d, -f1-4; } > $(IR_FAULT)/VDD.voltage.csv
	@if python3 scripts/ir_map.py --die $(DIE_WIDTH) $(DIE_HEIGHT) --out $(IR_FAULT)/ir_drop.png $(IR_FAULT)/VDD.voltage.csv \
	    > $(IR_FAULT)/check.log 2>&1; then \
	  echo "ir_map drew a rail with a broken line"; exit 1; \
	elif grep -E "VDD.voltage.csv:1001: 4 fields" $(IR_FAULT)/check.log; then \
	  echo "ir_map rejected the broken rail, as it must"; \
	else cat $(IR_FAULT)/check.log; echo "ir_map failed without naming line 1001"; exit 1; fi

# Bump feed points for sign-off's drop check
# The M9 straps stay as the power grid stage made them, so any later
# database gives the same points.
SOURCES_DB ?= $(BUILD)/6_detail_place.odb
.PHONY: power-sources
power-sources: $(SOURCES_DB)
	env SOURCES_DB=$(SOURCES_DB) SOURCES_TOML=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# Continuous integration: model, sign-off's function checks, the status
# snapshot assertion, the flow through global placement, the early sign-off
# checks and the floorplan check
CI_OUT := build/ci
ci:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 12 --out $(CI_OUT)/function
	$(MAKE) --no-print-directory status-assert
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_global_place.odb --out $(CI_OUT)/early
	$(MAKE) --no-print-directory check-floorplan-fault

# Gate-level simulations. The scan shift runs through every chain of the
# final netlist, and the four-state check after reset runs on the final and
# the synthesized netlist.
GATE_NETLIST  ?= $(BUILD)/final.v
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
SCAN_REPORT   ?= $(REPORTS)/scan_chains.txt
GATESIM       := build/gatesim

.PHONY: scan-shift scan-shift-fault xcheck xcheck-fault
scan-shift: $(GATE_NETLIST)
	python3 scripts/scan_shift.py --netlist $(GATE_NETLIST) --chains $(SCAN_REPORT) --out $(GATESIM)/scan_shift

# The scan shift must fail on a netlist with the SI pins of two chain ends swapped
SHIFT_FAULT := $(GATESIM)/scan_shift_fault
scan-shift-fault: $(GATE_NETLIST)
	python3 scripts/scan_shift_fault.py --netlist $(GATE_NETLIST) --chains $(SCAN_REPORT) --out $(SHIFT_FAULT)/swapped_si.v
	@if python3 scripts/scan_shift.py --netlist $(SHIFT_FAULT)/swapped_si.v --chains $(SCAN_REPORT) \
	    --out $(SHIFT_FAULT) > $(SHIFT_FAULT)/check.log 2>&1; then \
	  echo "scan_shift passed a netlist with swapped SI pins"; exit 1; \
	elif grep -E "^FAIL: chain [56]:" $(SHIFT_FAULT)/check.log; then \
	  echo "scan_shift rejected the faulty netlist, as it must"; \
	else tail -n 20 $(SHIFT_FAULT)/check.log; echo "scan_shift failed without naming chain 5 or 6"; exit 1; fi

xcheck: $(GATE_NETLIST) $(SYNTH_NETLIST)
	python3 scripts/xcheck.py --netlist $(GATE_NETLIST) --out $(GATESIM)/xcheck_final
	python3 scripts/xcheck.py --netlist $(SYNTH_NETLIST) --out $(GATESIM)/xcheck_synth

# The four-state check must fail on a netlist whose ring reset never asserts
XCHECK_FAULT := $(GATESIM)/xcheck_fault
xcheck-fault: $(GATE_NETLIST)
	python3 scripts/xcheck_fault.py --netlist $(GATE_NETLIST) --out $(XCHECK_FAULT)/no_ring_reset.v
	@if python3 scripts/xcheck.py --netlist $(XCHECK_FAULT)/no_ring_reset.v --out $(XCHECK_FAULT) \
	    > $(XCHECK_FAULT)/check.log 2>&1; then \
	  echo "xcheck passed a netlist without a ring reset"; exit 1; \
	elif grep -E "^FAIL: \S+ is \S+ in (core|ring) cycle" $(XCHECK_FAULT)/check.log; then \
	  echo "xcheck rejected the faulty netlist, as it must"; \
	else tail -n 20 $(XCHECK_FAULT)/check.log; echo "xcheck failed without naming an unknown output"; exit 1; fi

# Status snapshot assertion. Sign-off's bench may not reach inside the
# engine, so this check builds a bench of its own with
# tb/check/status_snap_check.sv bound into the engine, and runs the reset
# sweeps under it. The fault target clears the snapshot in a core reset
# again, in a copy of the sequencer, and the check must fail on it.
STATUS_CHECK_OUT  := build/status_check
STATUS_CHECK_RUNS := core_reset_crossing,+verilator+rand+reset+2 core_reset,+verilator+rand+reset+2 both_reset,+gaps=1
define status_check
	@rm -rf $(1) && mkdir -p $(1)
	@if ! $(VERILATOR_LANES) --Mdir $(1)/obj $(LANES_MODELS) $(2) tb/check/status_snap_check.sv $(LANES_BENCH) \
	    > $(1)/build.log 2>&1; then \
	  tail -n 20 $(1)/build.log; echo "FAIL  the status check bench did not build"; exit 1; \
	fi
	@failed=0; \
	for entry in $(STATUS_CHECK_RUNS); do \
	  test=$${entry%%,*}; args=$$(echo $${entry#*,} | tr ',' ' '); \
	  $(1)/obj/bench +test=$$test $$args > $(1)/$$test.log 2>&1; \
	  status=$$?; \
	  windows=$$(sed -n 's/^status_snap_check: \([0-9]*\) acknowledge windows$$/\1/p' $(1)/$$test.log); \
	  if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $(1)/$$test.log && grep -qx "BENCH PASS" $(1)/$$test.log && [ "$${windows:-0}" -gt 0 ]; then \
	    echo "PASS  $$test: $$windows acknowledge windows"; \
	  else \
	    grep -m 1 "BENCH FAIL" $(1)/$$test.log || tail -n 5 $(1)/$$test.log; echo "FAIL  $$test"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: status-assert status-assert-fault
status-assert:
	$(call status_check,$(STATUS_CHECK_OUT)/good,$(RTL_FILES))

status-assert-fault:
	@mkdir -p $(STATUS_CHECK_OUT)
	@sed 's/^    if (rst_n \&\& status_take) begin$$/    if (!rst_n) begin\n      status_snap <= '"'"'0;\n    end else if (status_take) begin/' \
	  rtl/pass_sequencer.sv > $(STATUS_CHECK_OUT)/pass_sequencer.sv
	@if cmp -s rtl/pass_sequencer.sv $(STATUS_CHECK_OUT)/pass_sequencer.sv; then \
	  echo "FAIL  the snapshot's load was not found in rtl/pass_sequencer.sv"; exit 1; fi
	@if $(MAKE) --no-print-directory status-check-faulty > $(STATUS_CHECK_OUT)/fault.log 2>&1; then \
	  cat $(STATUS_CHECK_OUT)/fault.log; echo "the status snapshot check passed a snapshot cleared in reset"; exit 1; \
	elif grep -E "^BENCH FAIL status_snap_check: status_snap changed" $(STATUS_CHECK_OUT)/fault.log; then \
	  echo "the status snapshot check rejected the snapshot cleared in reset, as it must"; \
	else cat $(STATUS_CHECK_OUT)/fault.log; echo "the status snapshot check failed without naming the snapshot"; exit 1; fi

.PHONY: status-check-faulty
status-check-faulty:
	$(call status_check,$(STATUS_CHECK_OUT)/fault,$(filter-out rtl/pass_sequencer.sv,$(RTL_FILES)) $(STATUS_CHECK_OUT)/pass_sequencer.sv)

# Workload run at seven and fourteen lanes (review finding R9). Sign-off
# rejects a bench that overrides the engine's parameters, so each run builds a
# copy of the bench that passes its LANES on to the engine. Outside the
# sign-off command the macro and the clock gate need models of our own.
# Verilator ends a run with lines of its own that start with "- ", so the pass
# line is looked for above them.
LANES_OUT    := build/lanes
LANES_COUNTS := 7 14
LANES_MODELS := tb/fakeram_256x128.sv tb/gate/icg_cell.v
LANES_BENCH  := tb/rgbd_odometry_tb.sv
LANES_DUT    := rgbd_odometry \#(.LANES (LANES)) dut (
VERILATOR_LANES := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module rgbd_odometry_tb -o bench
.PHONY: lanes
lanes:
	@failed=0; \
	for count in $(LANES_COUNTS); do \
	  out=$(LANES_OUT)/lanes_$$count; \
	  mkdir -p $$out; \
	  echo "== LANES=$$count"; \
	  sed 's/^  rgbd_odometry dut ($$/  $(LANES_DUT)/' $(LANES_BENCH) > $$out/rgbd_odometry_tb.sv; \
	  if [ "$$(grep -cF '$(LANES_DUT)' $$out/rgbd_odometry_tb.sv)" != 1 ]; then \
	    echo "FAIL  LANES=$$count: the engine's instance was not found in $(LANES_BENCH)"; failed=1; continue; \
	  fi; \
	  if ! $(VERILATOR_LANES) -GLANES=$$count --Mdir $$out/obj $(LANES_MODELS) $(RTL_FILES) $$out/rgbd_odometry_tb.sv \
	      > $$out/build.log 2>&1; then \
	    tail -n 20 $$out/build.log; echo "FAIL  LANES=$$count: the bench did not build"; failed=1; continue; \
	  fi; \
	  /usr/bin/time -f "elapsed %e s" -o $$out/time.txt $$out/obj/bench +test=workload +period_ns=1.0 \
	    > $$out/run.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FIGURE pixel_cycles|note:)" $$out/run.log; \
	  cat $$out/time.txt; \
	  last=$$(grep -v "^- " $$out/run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $$out/run.log && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS  LANES=$$count"; \
	  else \
	    tail -n 20 $$out/run.log; echo "FAIL  LANES=$$count"; failed=1; \
	  fi; \
	done; \
	exit $$failed

include flow/signoff.mk
include flow/views.mk

clean:
	rm -rf $(BUILD)

FORCE:

# Hand-off views of the routed block

export VIEWS     := $(BUILD)/views
export VIEW_WORK := $(BUILD)/views_work
# The folder of the routed database that the views are written from, by
# default this build's. Another run's folder is only read, never written.
VIEW_FROM        ?= $(BUILD)
VIEW_DB          ?= $(VIEW_FROM)/final.odb
VIEW_GDS         ?= $(VIEW_FROM)/final.gds
export VIEW_SDC  ?= $(VIEW_FROM)/final.sdc
VIEW_CORNERS     := ss ff tt
export VIEW_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# Estimated parasitics only serve to try the views on a database without
# routes. Every view that is handed off is written from extracted ones.
export VIEW_PARASITICS ?= extract

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .sdc _shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

.PHONY: views
views: $(VIEWS)/checks.txt

# Ports as bus bits, in a copy of the database
$(eval $(call stamp,views_ports,$(VIEW_DB),flow/common.tcl flow/views.tcl,))
$(VIEW_WORK)/ports.odb: $(STAMPS)/views_ports.sha
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	$(call start_log,views_ports)
	$(call run,views_ports,env VIEW_STEP=ports VIEW_DB=$(VIEW_DB) $(OPENROAD) flow/views.tcl)

# Netlist and abstract
$(eval $(call stamp,views_abstract,$(VIEW_WORK)/ports.odb,flow/common.tcl flow/views.tcl,FILL_CELLS TAP_CELL))
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef &: $(STAMPS)/views_abstract.sha
	$(call start_log,views_abstract)
	$(call run,views_abstract,env VIEW_STEP=abstract $(OPENROAD) flow/views.tcl)

# Constraints of each mode, flat on this layout as the finish stage writes them
$(eval $(call stamp,views_sdc_func,$(VIEW_WORK)/ports.odb,flow/common.tcl flow/views.tcl $(wildcard constraints/*.sdc),SDC_FUNC))
$(VIEWS)/$(DESIGN).sdc: $(STAMPS)/views_sdc_func.sha
	$(call start_log,views_sdc_func)
	$(call run,views_sdc_func,env VIEW_STEP=constraints VIEW_MODE=func $(OPENROAD) flow/views.tcl)

$(eval $(call stamp,views_sdc_shift,$(VIEW_WORK)/ports.odb,flow/common.tcl flow/views.tcl $(wildcard constraints/*.sdc),SDC_SHIFT))
$(VIEWS)/$(DESIGN)_shift.sdc: $(STAMPS)/views_sdc_shift.sha
	$(call start_log,views_sdc_shift)
	$(call run,views_sdc_shift,env VIEW_STEP=constraints VIEW_MODE=shift $(OPENROAD) flow/views.tcl)

# Functional constraints for the timing models
# write_timing_model counts the driving cell of the clock port into every
# arc, so the models are written from a copy of the constraints without
# set_driving_cell. The output load goes too: the writer sets it aside only
# after the parasitics were reduced with it, so on R1 every clock-to-output
# table carried the 4 fF twice (8 to 13 ps at SS). Clocks, uncertainties and
# port delays stay as they are.
VIEW_MODEL_SDC := $(VIEW_WORK)/sdc/$(notdir $(SDC_FUNC))
$(VIEW_MODEL_SDC): $(wildcard constraints/*.sdc) flow/views.mk
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@for file in $(filter %.sdc,$^); do sed '/^[[:space:]]*set_driving_cell /d; /^[[:space:]]*set_load /d' $$file > $(dir $@)$${file##*/}; done
	@if grep -nE 'set_driving_cell|set_load' $(dir $@)*.sdc; then echo "FAIL: driving cell or load left in the model constraints"; exit 1; fi
	@echo "model constraints: $$(cat $(filter %.sdc,$^) | grep -cE '^[[:space:]]*(set_driving_cell|set_load) ') set_driving_cell and set_load lines left out"

# Liberty and SPEF, one session a corner with only that corner loaded
# With several corners in one session the fast model took the slow
# clock-to-output delays, which hides hold misses at the chip top.
# The stamp hashes every file of the model constraints, since func.sdc only
# sources the others.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_$(corner),$(VIEW_WORK)/ports.odb $(VIEW_MODEL_SDC),flow/common.tcl flow/views.tcl $(VIEW_RULES) $(addprefix $(dir $(VIEW_MODEL_SDC)),$(notdir $(wildcard constraints/*.sdc))),VIEW_PARASITICS)))
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/views_%.sha
	$(call start_log,views_$*)
	$(call run,views_$*,env VIEW_STEP=corner VIEW_CORNER=$* VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

# Port lists, the abstract against the database, arcs and sample timing of
# every view
$(VIEWS)/checks.txt: $(VIEW_FILES) flow/common.tcl flow/views_check.tcl flow/liberty.tcl
	$(call start_log,views_check)
	$(call run,views_check,env VIEW_GDS=$(VIEW_GDS) VIEW_CORNERS='$(VIEW_CORNERS)' $(OPENROAD) flow/views_check.tcl)
	@cat $@

# Timing models against flat timing of the netlist and its SPEF, one
# session a corner, then the comparison in plain Tcl
# Every arc is compared without derates or uncertainty, since the model
# writer sets them aside, and outputs at the load of the port budgets (fF).
# An arc may differ by the tolerance (ps) for interpolation and rounding,
# and an output also by the delay that its table adds for that load.
export VIEW_CHECK_TOLERANCE := 1.0
export VIEW_CHECK_LOAD      := 4.0
# Most register checks that one input reaches; the check stops above it
export VIEW_CHECK_ENDPOINTS := 2000
VIEW_CHECK := $(VIEWS)/model_check.txt
.PHONY: views-check views-check-fault

views-check: $(VIEW_CHECK)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_flat_$(corner),$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_$(corner).spef $(VIEW_MODEL_SDC),flow/common.tcl flow/views_flat.tcl $(addprefix $(dir $(VIEW_MODEL_SDC)),$(notdir $(wildcard constraints/*.sdc))),VIEW_CHECK_LOAD VIEW_CHECK_ENDPOINTS)))
$(VIEW_WORK)/flat_%.txt: $(STAMPS)/views_flat_%.sha
	$(call start_log,views_flat_$*)
	$(call run,views_flat_$*,env VIEW_CORNER=$* VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) $(OPENROAD) flow/views_flat.tcl)

$(VIEW_CHECK): $(VIEWS)/checks.txt $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/flat_$(corner).txt $(VIEWS)/$(DESIGN)_$(corner).lib) flow/views_timing.tcl flow/liberty.tcl
	$(call start_log,views_timing)
	$(call run,views_timing,env VIEW_CORNERS='$(VIEW_CORNERS)' tclsh flow/views_timing.tcl)
	@cat $@

# The model check must fail on a slow model with the setup arc of pose_valid
# 50 ps late, and the view checks on an abstract with one pin of sums_data
# a track off. The other views are links to the good ones.
VIEW_FAULT := $(BUILD)/views_fault
views-check-fault: $(VIEW_CHECK)
	@rm -rf $(VIEW_FAULT) && mkdir -p $(VIEW_FAULT)
	@for file in $(VIEW_FILES); do ln -s $$(realpath $$file) $(VIEW_FAULT)/$${file##*/}; done
	python3 scripts/views_fault.py liberty --in $(VIEWS)/$(DESIGN)_ss.lib --out $(VIEW_FAULT)/$(DESIGN)_ss.lib \
	  --pin pose_valid --type setup_rising --shift 50
	python3 scripts/views_fault.py lef --in $(VIEWS)/$(DESIGN).lef --out $(VIEW_FAULT)/$(DESIGN).lef \
	  --pin 'sums_data[5]' --shift 0.192
	@if env VIEWS=$(VIEW_FAULT) VIEW_CORNERS='$(VIEW_CORNERS)' tclsh flow/views_timing.tcl \
	    > $(VIEW_FAULT)/timing.log 2>&1; then \
	  echo "the model check passed a model with a shifted arc"; exit 1; \
	elif grep -E "^FAIL  ss pose_valid (rise|fall) setup from clk" $(VIEW_FAULT)/timing.log; then \
	  echo "the model check rejected the shifted arc, as it must"; \
	else tail -n 20 $(VIEW_FAULT)/timing.log; echo "the model check failed without naming pose_valid"; exit 1; fi
	@if env VIEWS=$(VIEW_FAULT) VIEW_GDS=$(VIEW_GDS) VIEW_CORNERS='$(VIEW_CORNERS)' $(OPENROAD) flow/views_check.tcl \
	    > $(VIEW_FAULT)/views.log 2>&1; then \
	  echo "the view checks passed an abstract with a moved pin"; exit 1; \
	elif grep -E "^FAIL .*signal pin shapes.*sums_data\[5\]" $(VIEW_FAULT)/views.log; then \
	  echo "the view checks rejected the moved pin, as they must"; \
	else tail -n 20 $(VIEW_FAULT)/views.log; echo "the view checks failed without naming sums_data[5]"; exit 1; fi

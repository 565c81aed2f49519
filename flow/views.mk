# Hand-off views of the routed block

export VIEWS     := $(BUILD)/views
export VIEW_WORK := $(BUILD)/views_work
VIEW_DB          ?= $(BUILD)/final.odb
VIEW_GDS         ?= $(BUILD)/final.gds
export VIEW_SDC  ?= $(BUILD)/final.sdc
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
# set_driving_cell. Clocks, uncertainties and port delays stay as they are.
VIEW_MODEL_SDC := $(VIEW_WORK)/sdc/$(notdir $(SDC_FUNC))
$(VIEW_MODEL_SDC): $(wildcard constraints/*.sdc)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@for file in $^; do sed '/^[[:space:]]*set_driving_cell /d' $$file > $(dir $@)$${file##*/}; done
	@if grep -n set_driving_cell $(dir $@)*.sdc; then echo "FAIL: set_driving_cell left in the model constraints"; exit 1; fi
	@echo "model constraints: $$(cat $^ | grep -c '^[[:space:]]*set_driving_cell ') set_driving_cell lines left out"

# Liberty and SPEF, one session a corner with only that corner loaded
# With several corners in one session the fast model took the slow
# clock-to-output delays, which hides hold misses at the chip top.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_$(corner),$(VIEW_WORK)/ports.odb $(VIEW_MODEL_SDC),flow/common.tcl flow/views.tcl $(VIEW_RULES),VIEW_PARASITICS)))
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/views_%.sha
	$(call start_log,views_$*)
	$(call run,views_$*,env VIEW_STEP=corner VIEW_CORNER=$* VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

# Port lists, pins, arcs and sample timing of every view
$(VIEWS)/checks.txt: $(VIEW_FILES) flow/views.tcl
	$(call start_log,views_check)
	$(call run,views_check,env VIEW_STEP=check VIEW_CORNERS='$(VIEW_CORNERS)' $(OPENROAD) flow/views.tcl)
	@cat $@

# Whole sign-off: the layout from a clean build, the sign-off command on it
# in both modes at SS, TT and FF, then the project's own checks on its final
# netlist. A miss of an own check is open only while signoff/pending lists
# its key.
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS := 14
OWN_CHECKS := scan_shift:scan-shift xcheck:xcheck vt_and_utilization:final-reports \
  clock_tree:clock-report
.PHONY: signoff signoff-run release own-checks final-reports

# The own checks run whatever the sign-off command's verdict, so that one
# run reports every miss.
signoff:
	$(MAKE) --no-print-directory gds power-sources
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The release run compares its figures with this run's record, so it is a
# run of its own (make release) on the same layout.
SIGNOFF_FLAGS ?= --record
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_OUT).log; \
	  exit $${PIPESTATUS[0]}

release:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)_release --release 2>&1 | tee $(SIGNOFF_OUT)_release.log; \
	  exit $${PIPESTATUS[0]}

# Each check reads the layout of OWN_BUILD and writes its reports and
# simulations there.
OWN_BUILD ?= $(BUILD)
OWN_SETTINGS = REPORTS=$(OWN_BUILD)/reports FINAL_DB=$(OWN_BUILD)/final.odb CLOCK_DB=$(OWN_BUILD)/final.odb \
  CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics GATE_NETLIST=$(OWN_BUILD)/final.v SCAN_REPORT=$(REPORTS)/scan_chains.txt \
  GATESIM=$(OWN_BUILD)/gatesim
own-checks:
	@mkdir -p $(OWN_BUILD)/logs $(OWN_BUILD)/reports
	@failed=0; \
	for entry in $(OWN_CHECKS); do \
	  key=$${entry%%:*}; target=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target $(OWN_SETTINGS) > $(OWN_BUILD)/logs/own_$$key.log 2>&1; then \
	    echo "PASS  $$key"; \
	  elif grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then \
	    echo "OPEN  $$key (listed in signoff/pending)"; tail -n 5 $(OWN_BUILD)/logs/own_$$key.log; \
	  else \
	    echo "FAIL  $$key"; tail -n 20 $(OWN_BUILD)/logs/own_$$key.log; failed=1; \
	  fi; \
	done; exit $$failed

# Vt mix, lane-loop group and utilization of the final layout, on the
# parasitics that the sign-off run extracted
FINAL_DB ?= $(BUILD)/final.odb
final-reports:
	env MODE=func REPORT_DB=$(FINAL_DB) SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(OPENROAD) flow/report.tcl

# The finish stage writes the netlist and DEF beside the database
$(BUILD)/final.v $(BUILD)/final.def: $(BUILD)/final.odb ;

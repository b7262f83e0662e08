REPORTS := $(FLOW_DIR)/views_out/reports
REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
RESET_ARCS_REPORT := $(FLOW_DIR)/checks/reset_arcs/report.txt
# The levels between the sleep unit and the clock controller, by the name of their synchronizers
SLEEP_LEVELS ?= run ready parked

.PHONY: handoff-reports handoff-reports-bad views-compare

# HAND-OFF REPORTS
# Resets and clock stops of each mode at the slow and the fast corner, one session each, on that corner's
# extraction of the final layout. The reset-arc check runs first on the routed netlist of the views, and its
# result is quoted into every reset report. The reports' own check then reads them all.
handoff-reports: $(FLOW_DIR)/views_out/done scripts/handoff_reports.tcl scripts/check_reports.py
	@mkdir -p $(REPORTS)
	rm -f $(REPORTS)/*.rpt $(RESET_ARCS_REPORT)
	-$(MAKE) --no-print-directory check-reset-arcs RESET_ARCS_NETLIST=$(FLOW_DIR)/views_out/barrow_acq.v \
	  CHECKS_DIR=$(FLOW_DIR)/checks
	for corner in $(REPORT_CORNERS); do \
	  for mode in $(MODES); do \
	    SIGNOFF_CORNER=$$corner REPORT_MODE=$$mode REPORTS=$(REPORTS) RESET_ARCS_REPORT=$(RESET_ARCS_REPORT) \
	      $(PNR_RUN) $(FLOW_DIR)/handoff_$${mode}_$$corner.log scripts/handoff_reports.tcl > /dev/null || exit 1; \
	  done; \
	done
	@python3 scripts/check_reports.py $(REPORTS) --modes "$(MODES)" --corners "$(REPORT_CORNERS)" --levels "$(SLEEP_LEVELS)" \
	  > $(REPORTS)/check.txt; status=$$?; cat $(REPORTS)/check.txt; exit $$status

# The reports under tests/cases/handoff lack a section and a figure, and the check must refuse them.
handoff-reports-bad:
	@if python3 scripts/check_reports.py tests/cases/handoff --modes func --corners ss_100C_1v60; then \
	  echo "handoff-reports-bad: FAIL (the broken reports passed)"; exit 1; \
	else echo "handoff-reports-bad: PASS (the broken reports were refused)"; fi

# LIBERTY COMPARISON
# Each corner's timing model against the full layout at its ports, both timed on the same plain constraints
views-compare: $(FLOW_DIR)/views_out/done scripts/liberty_compare.tcl
	@failed=0; for corner in $(CORNERS); do \
	  SIGNOFF_CORNER=$$corner COMPARE_SIDE=design $(PNR_RUN) $(FLOW_DIR)/compare_design_$$corner.log \
	    scripts/liberty_compare.tcl > /dev/null || { echo "liberty-compare: FAIL (layout side at $$corner)"; failed=1; continue; }; \
	  SIGNOFF_CORNER=$$corner COMPARE_SIDE=model $(PNR_RUN) $(FLOW_DIR)/compare_model_$$corner.log \
	    scripts/liberty_compare.tcl > $(FLOW_DIR)/views_out/compare_$$corner.txt 2>&1 || failed=1; \
	  grep -E '^(largest|liberty-compare|  unread)' $(FLOW_DIR)/views_out/compare_$$corner.txt \
	    || { echo "liberty-compare: FAIL (no verdict at $$corner)"; failed=1; }; \
	done; exit $$failed

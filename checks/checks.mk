# Own sign-off scripts: rule compliance, targets and scan shift
# Each prints its figures and fails on a miss or on a figure it could not measure. RULES_DB,
# TARGETS_DB, TARGETS_PLACED_DEF, TARGETS_SPEF and SCAN_DB point them at other inputs.

CHECKS_DIR = $(CURDIR)/build/checks

.PHONY: rules-report targets-check scan-sim own-checks views-check

# $(call checked_run,LOG,COMMAND,PREFIX) runs COMMAND into LOG, prints its lines that start with
# PREFIX and its errors, and keeps its exit status
define checked_run
	@mkdir -p $(CHECKS_DIR) $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	grep -E '^($(3)|Error|ERROR|FATAL)' $(1); \
	if [ $$status -ne 0 ]; then echo "FAIL: exit $$status, log in $(1)"; fi; \
	exit $$status
endef

rules-report:
	$(call checked_run,$(CHECKS_DIR)/rules_report.log,$(PNR) checks/rules_report.tcl,rules)

targets-check:
	$(call checked_run,$(CHECKS_DIR)/targets.log,$(PNR) checks/targets.tcl,targets)

# Scan shift: the netlist and the traced chains come from the stitched database, then the
# simulator shifts a pattern through every chain
SCAN_SIM_DIR = $(CHECKS_DIR)/scan_shift

scan-sim:
	$(call checked_run,$(SCAN_SIM_DIR)/prepare.log,$(PNR) checks/scan_shift/prepare.tcl,scan shift)
	$(call checked_run,$(SCAN_SIM_DIR)/sim.log,$(SIM) $(SIM_OPTIONS) $(GATE_SIM_OPTIONS) -f checks/scan_shift/files.f $(SCAN_SIM_DIR)/netlist_rvt.v --top scan_shift_tb --seed 1 +chains=$(SCAN_SIM_DIR)/chains.txt,chain|SCAN SHIFT)
	@grep -q '^SCAN SHIFT PASS' $(SCAN_SIM_DIR)/sim.log || { echo "FAIL: no SCAN SHIFT PASS in $(SCAN_SIM_DIR)/sim.log"; exit 1; }

# All three, each run even when another fails
own-checks:
	@failed=0; for check in rules-report targets-check scan-sim; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL: $$failed of 3"; exit 1; fi

# Hand-off views against the netlist and the final DEF; VIEWS_CHECK_DIR points it at another set of views
VIEWS_CHECK_DIR = $(BUILD_DIR)/views

views-check:
	$(call checked_run,$(CHECKS_DIR)/views_check.log,$(PYTHON_EXE) checks/views_check.py $(VIEWS_CHECK_DIR) $(BUILD_DIR)/final/srch.def,views check|[[:space:]])

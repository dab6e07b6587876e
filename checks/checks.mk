# Own sign-off scripts: rule compliance, targets and scan shift
# Each prints its figures and fails on a miss or on a figure it could not measure. RULES_DB,
# TARGETS_DB, TARGETS_PLACED_DEF, TARGETS_SPEF, TARGETS_SPARES_DEF, TARGETS_SPARES_LIST and SCAN_DB
# point them at other inputs. TARGETS_SPARES_USED names the change list of a metal-only ECO, for the
# used spares' row.

# CHECKS_DIR puts the reports of another layout, such as the fast grade's, into a folder of its own
CHECKS_DIR ?= $(CURDIR)/build/checks
export CHECKS_DIR

.PHONY: rules-report targets-check targets-spares-faults scan-sim own-checks views-check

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
	$(call checked_run,$(CHECKS_DIR)/targets.log,PYTHON_EXE=$(PYTHON_EXE) $(PNR) checks/targets.tcl,targets)

# Spare rows on two damaged copies of the final DEF: one cell of one island moved 20 um, which must
# fail the islands row, and every island within 40 um of ECO 2's flop taken out, with the list to
# match, which must fail the reach row. Each run must also print the damage itself (the pattern in
# NAME.expect), so that a design that already fails the row does not pass this, and a row that fails
# as not measured does not count. With a change list, two more copies must fail the used spares' row:
# one more spare pin on a changed net, and a change list without one spare output's row.
SPARE_LIST ?= $(BUILD_DIR)/spares/insertion.csv
SPARE_FAULTS_DIR = $(BUILD_DIR)/spare_faults
SPARE_FAULT_CELL = u_seq.smem_reset_at_abort*

# $(call spare_fault,NAME,ROW[,CHANGES]) runs the spare rows alone on NAME.def and NAME.csv, with the
# change list CHANGES if given
define spare_fault
	@TARGETS_ROWS=spares TARGETS_SPARES_USED=$(3) TARGETS_SPARES_DEF=$(SPARE_FAULTS_DIR)/$(1).def TARGETS_SPARES_LIST=$(SPARE_FAULTS_DIR)/$(1).csv \
	  TARGETS_REPORT=$(SPARE_FAULTS_DIR)/$(1).rpt PYTHON_EXE=$(PYTHON_EXE) $(PNR) checks/targets.tcl > $(SPARE_FAULTS_DIR)/$(1).log 2>&1; \
	status=$$?; log=$(SPARE_FAULTS_DIR)/$(1).log; grep -E '^targets: spare_[a-z]+ ' $$log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the spare rows passed on $(1).def"; exit 1; fi; \
	grep -E '^targets: $(2) ' $$log | grep -v 'not measured' | grep -qE ' FAIL$$' || \
	  { echo "FAIL: $(1).def did not fail the $(2) row"; exit 1; }; \
	grep -qE -f $(SPARE_FAULTS_DIR)/$(1).expect $$log || { echo "FAIL: no line of $(1).log shows the damage"; exit 1; }; \
	echo "$(1): the $(2) row fails on the damage, log in $$log"
endef

targets-spares-faults:
	@mkdir -p $(SPARE_FAULTS_DIR)
	$(PYTHON_EXE) checks/spare_damage.py move --def $(FINAL_DIR)/srch.def --list $(SPARE_LIST) --out $(SPARE_FAULTS_DIR)/moved
	$(call spare_fault,moved,spare_islands)
	$(PYTHON_EXE) checks/spare_damage.py remove --def $(FINAL_DIR)/srch.def --list $(SPARE_LIST) --out $(SPARE_FAULTS_DIR)/removed \
	  --cell '$(SPARE_FAULT_CELL)'
	$(call spare_fault,removed,spare_reach)
ifneq ($(TARGETS_SPARES_USED),)
	$(PYTHON_EXE) checks/spare_damage.py rewire --def $(FINAL_DIR)/srch.def --list $(SPARE_LIST) \
	  --changes $(TARGETS_SPARES_USED) --out $(SPARE_FAULTS_DIR)/rewired
	$(call spare_fault,rewired,spare_used,$(SPARE_FAULTS_DIR)/rewired.changes.csv)
	$(PYTHON_EXE) checks/spare_damage.py unlist --def $(FINAL_DIR)/srch.def --list $(SPARE_LIST) \
	  --changes $(TARGETS_SPARES_USED) --out $(SPARE_FAULTS_DIR)/unlisted
	$(call spare_fault,unlisted,spare_used,$(SPARE_FAULTS_DIR)/unlisted.changes.csv)
endif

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

# Hand-off views against the netlist, the final DEF and the spare insertion list; VIEWS_CHECK_DIR points
# it at another set of views
VIEWS_CHECK_DIR = $(BUILD_DIR)/views

views-check:
	$(call checked_run,$(CHECKS_DIR)/views_check.log,$(PYTHON_EXE) checks/views_check.py $(VIEWS_CHECK_DIR) $(BUILD_DIR)/final/srch.def $(SPARE_LIST),views check|[[:space:]])

# Setup paths of the final database by unit and cause, an analysis and no check (checks/path_table.py).
# PATH_TABLE_PERIOD_PS is the clk_srch period of the constraints in FUNC_SDC.
PATH_TABLE_PERIOD_PS ?= 930

.PHONY: path-table
path-table:
	$(call checked_run,$(BUILD_DIR)/path_table/run.log,$(PNR) checks/path_table.tcl,path table)
	python3 checks/path_table.py $(BUILD_DIR)/path_table --period-ps $(PATH_TABLE_PERIOD_PS) | tee $(BUILD_DIR)/path_table/table.txt

# Clock gating check, idle pulse allowance, fault runs and register activity

# Inputs and run folders, which the command line can move. GATING_SOURCE is the project root
# whose testbench, cases and design.json the run takes, such as a patched copy.
GATING_NETLIST ?= $(BUILD_DIR)/synth.v
GATING_SOURCE ?= $(CURDIR)
GATING_TEST ?= workload
GATING_DIR ?= $(SIM_DIR)/gating
GATING_ACTIVITY_DIR ?= $(SIM_DIR)/gating-activity
GATING_ALLOWANCE ?= checks/gating/allowance.txt
GATING_RESETS = --reset 'clk_srch=u_reset_srch.stages[2]' --reset 'clk_smem=u_reset_smem.stages[1]'
GATING_NOT_JUDGED = u_gate_step1 u_gate_step2 u_gate_step3
GATING_FAULT_SET ?= checks/gating/faults
GATING_FAULT_RTL ?= rtl
GATING_FAULTS = $(basename $(notdir $(wildcard $(GATING_FAULT_SET)/*.patch)))
GATING_FAULT_DIR ?= $(CURDIR)/build/gating

# Start state of the flops in the workload run: random, as in silicon, or unknown. A fault patch
# can ask for an unknown start on its line "Start state:".
GATING_START ?= random

# A run that has not ended by then fails
GATING_TIMEOUT = 3600

.PHONY: gating-run gating-check gating-allowance gating-activity gating-faults gating-fault

# $(call gating_sim,DIR,MODE,TOP) writes the monitor of GATING_NETLIST and the file list into DIR, then
# runs the testbench's GATING_TEST with the monitor as a second top. The report judges the exit
# status and the log.
# The flops start from a random state, as in silicon, unless GATING_START is unknown. From an unknown
# state, a register behind a gate that never opens would stay unknown, so its misses could not be counted.
define gating_sim
	@case "$(GATING_START)" in random|unknown) ;; *) echo "GATING FAIL: GATING_START is $(GATING_START), not random or unknown"; exit 1 ;; esac
	@test "$(GATING_START)" = unknown || test -n "$(GATE_SIM_RANDOM_STATE)" || { echo "GATING FAIL: GATE_SIM_RANDOM_STATE, the simulator's option for a random start state of the flops, is not set"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	@python3 checks/gating/monitor.py $(2) $(GATING_NETLIST) $(1) $(GATING_RESETS) || { echo "GATING FAIL: no monitor for $(GATING_NETLIST)"; exit 1; }
	@test -f $(GATING_SOURCE)/design.json || { echo "GATING FAIL: no design.json in $(GATING_SOURCE)"; exit 1; }
	@{ cat checks/gating/cells.f; ls macros/*.v; echo tests/xcheck/icg_model.sv; \
	  cd $(GATING_SOURCE) && python3 -c "import json, os; print('\n'.join(os.path.abspath(name if os.path.exists(name) else os.path.join('$(CURDIR)', name)) for name in json.load(open('design.json'))['bench']['files']))"; } > $(1)/files.f
	@start=$$(date +%s); \
	timeout $(GATING_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(GATE_SIM_OPTIONS) $(if $(filter random,$(GATING_START)),$(GATE_SIM_RANDOM_STATE)) -f $(1)/files.f $(1)/netlist_rvt.v $(1)/monitor.sv \
	  --top srch_tb --top $(3) --seed 1 +$(2)_counts=$(1)/counts.tsv +test=$(GATING_TEST) \
	  +cases=$(abspath $(GATING_SOURCE))/tests/cases +period_ns=0.93 > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.status; \
	echo "$(2): $(GATING_TEST) simulation ($(GATING_START) start) took $$(($$(date +%s) - start)) s, exit status $$(cat $(1)/sim.status), log in $(1)/sim.log"
endef

gating-run: $(GATING_NETLIST)
	$(call gating_sim,$(GATING_DIR),gating,gating_monitor)

gating-check: gating-run
	@python3 checks/gating/report.py check $(GATING_DIR) --allowance $(GATING_ALLOWANCE)

# Both runs that sign-off needs: the workload, and table_window, in which a table write waits through
# the running job's decode, so that the group table gate sees its hold term
GATING_RUNS = workload table_window

.PHONY: gating-checks
gating-checks:
	@failed=0; for run in $(GATING_RUNS); do \
	  $(MAKE) --no-print-directory gating-check GATING_TEST=$$run GATING_DIR=$(SIM_DIR)/gating-$$run || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "GATING PASS: $(GATING_RUNS) on $(GATING_NETLIST)"; \
	else echo "GATING FAIL: $$failed of the runs $(GATING_RUNS) failed on $(GATING_NETLIST)"; exit 1; fi

# Writes a new allowance table from the design as built; the table is committed
gating-allowance: gating-run
	@python3 checks/gating/report.py allowance $(GATING_DIR) --out $(GATING_ALLOWANCE) --not-judged $(GATING_NOT_JUDGED)

gating-activity: $(GATING_NETLIST)
	$(call gating_sim,$(GATING_ACTIVITY_DIR),activity,activity_monitor)
	@python3 checks/gating/report.py activity $(GATING_ACTIVITY_DIR) --out $(GATING_ACTIVITY_DIR)/activity.tsv

# Fault runs
# Each patch of GATING_FAULT_SET is applied to a copy of GATING_FAULT_RTL, which is synthesized on
# its own, and the check must fail on that netlist for the reason that the patch names on its line
# "Expected result:". The run starts from a random state unless the patch's line "Start state:" says
# unknown, and plays the workload unless its line "Test run:" names another run of the testbench.
gating-faults:
	@test -n "$(GATING_FAULTS)" || { echo "GATING FAULTS FAIL: no patch in $(GATING_FAULT_SET)"; exit 1; }
	@failed=0; for fault in $(GATING_FAULTS); do \
	  $(MAKE) --no-print-directory gating-fault FAULT=$$fault || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "GATING FAULTS PASS: every fault failed the check as expected"; \
	else echo "GATING FAULTS FAIL: $$failed faults not caught as expected"; exit 1; fi

gating-fault:
	@test -n "$(FAULT)" || { echo "gating-fault: give FAULT=NAME"; exit 1; }
	@test -f $(GATING_FAULT_SET)/$(FAULT).patch || { echo "FAIL $(FAULT): no patch $(GATING_FAULT_SET)/$(FAULT).patch"; exit 1; }
	@rm -rf $(GATING_FAULT_DIR)/$(FAULT)
	@mkdir -p $(GATING_FAULT_DIR)/$(FAULT)
	@cp -rp $(GATING_FAULT_RTL) $(GATING_FAULT_DIR)/$(FAULT)/rtl
	@patch -d $(GATING_FAULT_DIR)/$(FAULT) -p1 --batch --forward --quiet < $(GATING_FAULT_SET)/$(FAULT).patch \
	  || { echo "FAIL $(FAULT): the patch does not apply"; exit 1; }
	@start=$$(date +%s); \
	$(SYNTH) $(GATING_FAULT_DIR)/$(FAULT)/synth $$(LC_ALL=C ls $(GATING_FAULT_DIR)/$(FAULT)/rtl/*.sv) \
	  > $(GATING_FAULT_DIR)/$(FAULT)/synth.log 2>&1 \
	  || { tail -20 $(GATING_FAULT_DIR)/$(FAULT)/synth.log; echo "FAIL $(FAULT): synthesis failed"; exit 1; }; \
	echo "$(FAULT): synthesis took $$(($$(date +%s) - start)) s"
	@start_state=$$(sed -n 's/^Start state: //p' $(GATING_FAULT_SET)/$(FAULT).patch); \
	test_run=$$(sed -n 's/^Test run: //p' $(GATING_FAULT_SET)/$(FAULT).patch); \
	$(MAKE) --no-print-directory gating-check GATING_NETLIST=$(GATING_FAULT_DIR)/$(FAULT)/synth/synth.v \
	  GATING_DIR=$(SIM_DIR)/gating-$(FAULT) GATING_START=$${start_state:-random} GATING_TEST=$${test_run:-workload} \
	  GATING_SOURCE=$(GATING_SOURCE) > $(GATING_FAULT_DIR)/$(FAULT)/check.log 2>&1; \
	status=$$?; \
	expected=$$(sed -n 's/^Expected result: //p' $(GATING_FAULT_SET)/$(FAULT).patch); \
	verdict=$$(grep '^GATING ' $(GATING_FAULT_DIR)/$(FAULT)/check.log | tail -n 1); \
	grep -E "( FAIL$$|^gating: [a-z])" $(GATING_FAULT_DIR)/$(FAULT)/check.log; \
	echo "$(FAULT): $$verdict"; \
	if [ -z "$$expected" ]; then echo "FAIL $(FAULT): the patch has no Expected result line"; exit 1; fi; \
	case "$$verdict" in \
	  "GATING FAIL: "*"$$expected"*) [ $$status -ne 0 ] && echo "PASS $(FAULT): failed with $$expected" && exit 0 ;; \
	esac; \
	echo "FAIL $(FAULT): expected GATING FAIL with $$expected, log in $(GATING_FAULT_DIR)/$(FAULT)/check.log"; exit 1


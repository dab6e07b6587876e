# Clock gating check of release 2.2 (ECO 3)

# The patched copy of the project, and the netlist that the check runs on: the routed netlist of the
# ECO database, or ECO3_GATING_NETLIST=$(ECO3_DIR)/synth.v for the patched RTL's synthesized netlist
ECO3_DIR ?= $(CURDIR)/build/eco3
ECO3_SRC ?= $(ECO3_DIR)/src
ECO3_GATING_NETLIST ?= $(ECO3_DIR)/final/srch.v

# table_window has a table write to the running job's bank waiting through the decode, so it is the
# run in which the group table gate sees the hold term
ECO3_GATING_RUNS = workload table_window
ECO3_GATING_FAULT_SET = checks/gating/faults_eco3

.PHONY: eco3-gating-check eco3-gating-faults

eco3-gating-check: $(ECO3_GATING_NETLIST)
	@test -f $(ECO3_SRC)/design.json || { echo "ECO3 GATING FAIL: no patched copy in $(ECO3_SRC)"; exit 1; }
	@failed=0; for run in $(ECO3_GATING_RUNS); do \
	  $(MAKE) --no-print-directory gating-check GATING_NETLIST=$(ECO3_GATING_NETLIST) GATING_SOURCE=$(ECO3_SRC) \
	    GATING_TEST=$$run GATING_DIR=$(SIM_DIR)/gating-eco3-$$run || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO3 GATING PASS: $(ECO3_GATING_RUNS) on $(ECO3_GATING_NETLIST)"; \
	else echo "ECO3 GATING FAIL: $$failed of the runs $(ECO3_GATING_RUNS) failed on $(ECO3_GATING_NETLIST)"; exit 1; fi

eco3-gating-faults:
	@test -d $(ECO3_SRC)/rtl || { echo "GATING FAULTS FAIL: no patched RTL in $(ECO3_SRC)/rtl"; exit 1; }
	@$(MAKE) --no-print-directory gating-faults GATING_FAULT_SET=$(ECO3_GATING_FAULT_SET) GATING_FAULT_RTL=$(ECO3_SRC)/rtl \
	  GATING_SOURCE=$(ECO3_SRC) GATING_FAULT_DIR=$(CURDIR)/build/gating/eco3

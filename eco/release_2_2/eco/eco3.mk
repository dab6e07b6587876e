# ECO 3 (release 2.2): the patch applied to a copy, its synthesis and register comparison, the
# metal-only stage on the routed release 2.1 database, and the copy's own checks, views and simulations

ECO3_DIR = $(CURDIR)/build/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_SRC_ROOTED = build/eco3/src
ECO3_FINAL = $(ECO3_DIR)/final
ECO3_SIGNOFF_CONFIG = signoff/srch_eco3.toml
ECO3_SIGNOFF_OUT = build/signoff/srch_eco3$(if $(RELEASE),-release)

.PHONY: eco3-src eco3-synth eco3-diff eco3-layout eco3-own-checks eco3-views eco3-checks eco3-bench eco3-bench-run \
  eco3-unit eco3-xcheck eco3-sims eco3-gate eco3-gate-run eco3-signoff eco3-ci

# Patched copy
# The copy is rebuilt beside the old one and swapped in, so a failed patch leaves nothing half done.
# Its design.json then names its files from the project's root, where sign-off runs. The copy's own
# build folder, with the reports of its checks and simulations, moves over to the new copy.
eco3-src:
	@rm -rf $(ECO3_SRC).new && mkdir -p $(ECO3_SRC).new
	@tar -cf - --exclude=./build --exclude=./.git . | tar -C $(ECO3_SRC).new -xf -
	patch -p1 -s --batch --forward -d $(ECO3_SRC).new < eco/eco3.patch
	cp $(ECO3_SRC).new/design.json $(ECO3_DIR)/design.patched.json
	python3 eco/root_paths.py $(ECO3_SRC).new/design.json $(ECO3_SRC_ROOTED)
	@if [ -d $(ECO3_SRC)/build ]; then mv $(ECO3_SRC)/build $(ECO3_SRC).new/build; fi
	@rm -rf $(ECO3_SRC) && mv $(ECO3_SRC).new $(ECO3_SRC)

# Synthesis of the copy, with its own copy of the synthesis script and settings
ECO3_RTL = $(sort $(wildcard $(ECO3_SRC)/rtl/*.sv))
$(ECO3_DIR)/synth.sha: eco3-src FORCE
	$(call stamp,$(ECO3_RTL) $(ECO3_SRC)/constraints/func.sdc $(ECO3_SRC)/tools/synth.tcl $(ECO3_SRC)/flow/settings.tcl)

$(ECO3_DIR)/synth.v: $(ECO3_DIR)/synth.sha
	cd $(ECO3_SRC) && $(SYNTH) $(ECO3_DIR)/synth $(ECO3_RTL) > $(ECO3_DIR)/synth.log 2>&1 || { tail -20 $(ECO3_DIR)/synth.log; exit 1; }
	cp $(ECO3_DIR)/synth/synth.v $@
	@grep '^synthesis: [0-9]* cells' $(ECO3_DIR)/synth.log

eco3-synth: $(ECO3_DIR)/synth.v

# Registers whose next state changed between release 2.1's synthesized netlist and the copy's
$(ECO3_DIR)/diff.sha: $(ECO3_DIR)/synth.v $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(ECO3_DIR)/synth.v $(BUILD_DIR)/synth.v tools/register_diff.tcl)

$(ECO3_DIR)/diff/differences.txt: $(ECO3_DIR)/diff.sha
	$(REGISTER_DIFF) $(BUILD_DIR)/synth.v $(ECO3_DIR)/synth.v $(ECO3_DIR)/diff > $(ECO3_DIR)/diff.log 2>&1 || { tail -20 $(ECO3_DIR)/diff.log; exit 1; }
	@tail -1 $(ECO3_DIR)/diff.log

eco3-diff: $(ECO3_DIR)/diff/differences.txt

# Metal-only stage on the routed release 2.1 database, from the change list
ECO3_LAYOUT_MK ?= eco/eco3_layout.mk
-include $(ECO3_LAYOUT_MK)

# The start is release 2.1's final database after both of its own ECO rounds, which rewrite the
# final files in place, so the stage waits for the second round and not only for the finish stage.
$(ECO3_FINAL)/srch.odb: $(BUILD_DIR)/reports/eco_shift_figures.rpt

eco3-layout: $(ECO3_FINAL)/srch.odb
	@test -f $< || { echo "FAIL eco3 layout: nothing made $<, is $(ECO3_LAYOUT_MK) there?"; exit 1; }

# Own checks, hand-off views and their check, run by the copy's own Makefile on the ECO's folder.
# The final files are taken as they are, so the copy's make never rebuilds the layout. The spare rows
# and the spare view read release 2.1's insertion list, since no cell comes or goes.
ECO3_SPARE_LIST = $(abspath $(BUILD_DIR))/spares/insertion.csv
ECO3_COPY_MAKE = $(MAKE) --no-print-directory -C $(ECO3_SRC) BUILD_DIR=$(ECO3_DIR) \
  SPARE_LIST=$(ECO3_SPARE_LIST) TARGETS_SPARES_LIST=$(ECO3_SPARE_LIST) \
  $(foreach file,odb def v spef gds,-o $(ECO3_FINAL)/srch.$(file))

# The spare rows read the change list for the used spares, and see their rows fail on damaged copies
ECO3_USED = TARGETS_SPARES_USED=$(CURDIR)/eco/eco3_changes.csv

eco3-own-checks: eco3-layout eco3-src
	$(ECO3_COPY_MAKE) $(ECO3_USED) own-checks
	$(ECO3_COPY_MAKE) $(ECO3_USED) targets-spares-faults

# Views, their check and the mask comparison come from eco/eco3_views.mk
eco3-checks: eco3-own-checks eco3-views-check eco3-masks

# Simulations of the copy. The bench runs from the project's root with the copy's design.json, as
# sign-off runs it; unit benches and the four-state check run in the copy.
ECO3_BENCH_DIR = $(SIM_DIR)/eco3/bench
ECO3_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace(' ', '@') for run in json.load(open('$(ECO3_SRC)/design.json'))['bench']['plusargs']))" 2>/dev/null)
ECO3_RUN_NAME = $(subst +test=,,$(firstword $(subst @, ,$(RUN))))

eco3-bench: eco3-src
	@mkdir -p $(ECO3_BENCH_DIR)
	@python3 -c "import json; design = json.load(open('$(ECO3_SRC)/design.json')); print('\n'.join(design['files'] + design['bench']['files']))" > $(ECO3_BENCH_DIR)/files.f
	@ls $(ECO3_SRC_ROOTED)/macros/*.v >> $(ECO3_BENCH_DIR)/files.f
	@echo $(ECO3_SRC_ROOTED)/tests/xcheck/icg_model.sv >> $(ECO3_BENCH_DIR)/files.f
	@test -n "$(ECO3_BENCH_RUNS)" || { echo "FAIL eco3 bench: no runs in $(ECO3_SRC)/design.json"; exit 1; }
	@failed=0; for run in $(ECO3_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory eco3-bench-run RUN="$$run" || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO3 BENCH PASS"; else echo "ECO3 BENCH FAIL"; exit 1; fi

eco3-bench-run:
	$(call logged_run,eco3 bench $(ECO3_RUN_NAME),$(ECO3_BENCH_DIR)/$(ECO3_RUN_NAME).log,$(SIM) $(SIM_OPTIONS) -f $(ECO3_BENCH_DIR)/files.f --top srch_tb --seed 1 $(subst @, ,$(RUN)) +period_ns=0.93,^BENCH PASS$$)

eco3-unit: eco3-src
	$(MAKE) --no-print-directory -C $(ECO3_SRC) unit

eco3-xcheck: eco3-src
	$(MAKE) --no-print-directory -C $(ECO3_SRC) xcheck

eco3-sims: eco3-bench eco3-unit eco3-xcheck

# The tables run and the three table window cases that it plays, each alone, on the ECO's routed netlist at gate level with the kit's
# cell models. The netlist is written from the ECO database by the scan shift check's netlist step in
# the copy, into the folder that own-checks also writes, so the two must not run side by side.
ECO3_GATE_DIR = $(SIM_DIR)/eco3/bench_gate
ECO3_NEW_RUNS = $(foreach run,tables table_window table_window_errors table_window_stall,+test=$(run)@+cases=$(ECO3_SRC_ROOTED)/tests/cases)

eco3-gate: eco3-layout eco3-src
	@mkdir -p $(ECO3_GATE_DIR)
	cd $(ECO3_SRC) && BUILD_DIR=$(ECO3_DIR) $(PNR) checks/scan_shift/prepare.tcl > $(ECO3_GATE_DIR)/netlist.log 2>&1 || { tail -20 $(ECO3_GATE_DIR)/netlist.log; exit 1; }
	@netlist=$$(sed -n 's/^scan shift: netlist of .* written to \(.*netlist_rvt\.v\)$$/\1/p' $(ECO3_GATE_DIR)/netlist.log); \
	if [ -z "$$netlist" ] || [ ! -f "$$netlist" ]; then echo "FAIL: no netlist in $(ECO3_GATE_DIR)/netlist.log"; exit 1; fi; \
	cp "$$netlist" $(ECO3_GATE_DIR)/netlist_rvt.v
	@{ grep -- '^-v' checks/scan_shift/files.f; ls macros/*.v; echo tests/xcheck/icg_model.sv; \
	  python3 -c "import json; print('\n'.join(json.load(open('$(ECO3_SRC)/design.json'))['bench']['files']))"; } > $(ECO3_GATE_DIR)/files.f
	@failed=0; for run in $(ECO3_NEW_RUNS); do \
	  $(MAKE) --no-print-directory eco3-gate-run RUN="$$run" || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO3 GATE PASS"; else echo "ECO3 GATE FAIL"; exit 1; fi

eco3-gate-run:
	$(call logged_run,eco3 gate $(ECO3_RUN_NAME),$(ECO3_GATE_DIR)/$(ECO3_RUN_NAME).log,$(SIM) $(SIM_OPTIONS) $(GATE_SIM_OPTIONS) -f $(ECO3_GATE_DIR)/files.f $(ECO3_GATE_DIR)/netlist_rvt.v --top srch_tb --seed 1 $(subst @, ,$(RUN)) +period_ns=0.93,^BENCH PASS$$)

# Sign-off of the ECO, after the copy's synthesis, the layout, the copy's checks and views, its
# simulations and the new runs on its routed netlist. The gate-level runs start only after the
# checks, also under make -j.
eco3-signoff: eco3-synth eco3-checks eco3-sims
	$(MAKE) --no-print-directory eco3-gate
	$(MAKE) --no-print-directory eco3-gating-check
	$(MAKE) --no-print-directory eco3-gating-faults
	signoff run $(ECO3_SIGNOFF_CONFIG) -j 8 $(if $(RELEASE),--release) $(SIGNOFF_FLAGS) --out $(ECO3_SIGNOFF_OUT)

# CI: the ECO configuration's function checks on the patched copy
eco3-ci: eco3-src
	signoff run $(ECO3_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/eco3-ci

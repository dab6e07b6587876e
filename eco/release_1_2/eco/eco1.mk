# ECO 1 (release 1.1): the patch applied to a copy, its synthesis, the layout ECO on the routed
# release database, and the copy's own checks, views and simulations

ECO1_DIR = $(CURDIR)/build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_SRC_ROOTED = build/eco1/src
ECO1_START = $(CURDIR)/$(BUILD_DIR)
ECO1_FINAL = $(ECO1_DIR)/final
ECO1_SIGNOFF_CONFIG = signoff/srch_eco1.toml
ECO1_SIGNOFF_OUT = build/signoff/srch_eco1$(if $(RELEASE),-release)

.PHONY: eco1-picture probe-abort-smem-reset probe-abort-run eco1-src eco1-synth eco1-layout eco1-own-checks eco1-views eco1-checks eco1-bench eco1-unit \
  eco1-xcheck eco1-release-cases eco1-release-cases-gate eco1-release-case-gate eco1-sim-h24 eco1-sims eco1-signoff eco1-ci

# Patched copy
# The copy is rebuilt beside the old one and swapped in, so a failed patch leaves nothing half done.
# Its design.json then names its files from the project's root, where sign-off runs.
eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	@tar -cf - --exclude=./build --exclude=./.git . | tar -C $(ECO1_SRC).new -xf -
	patch -p1 -s -d $(ECO1_SRC).new < eco/eco1.patch
	cp $(ECO1_SRC).new/design.json $(ECO1_DIR)/design.patched.json
	python3 eco/root_paths.py $(ECO1_SRC).new/design.json $(ECO1_SRC_ROOTED)
	@rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC)

# Synthesis of the copy, with its own copy of the synthesis script and settings
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
$(ECO1_DIR)/synth.sha: eco1-src FORCE
	$(call stamp,$(ECO1_RTL) $(ECO1_SRC)/constraints/func.sdc $(ECO1_SRC)/tools/synth.tcl $(ECO1_SRC)/flow/settings.tcl)

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.sha
	cd $(ECO1_SRC) && $(SYNTH) $(ECO1_DIR)/synth $(ECO1_RTL) > $(ECO1_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_DIR)/synth.log; exit 1; }
	cp $(ECO1_DIR)/synth/synth.v $@

eco1-synth: $(ECO1_DIR)/synth.v

# Registers whose next state changed, and their cones
$(ECO1_DIR)/cones.sha: $(ECO1_DIR)/synth.v $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(ECO1_DIR)/synth.v $(BUILD_DIR)/synth.v eco/cones.py tools/register_diff.tcl)

$(ECO1_DIR)/cones.tcl: $(ECO1_DIR)/cones.sha
	$(REGISTER_DIFF) $(BUILD_DIR)/synth.v $(ECO1_DIR)/synth.v $(ECO1_DIR)/diff > $(ECO1_DIR)/diff.log 2>&1 || { tail -20 $(ECO1_DIR)/diff.log; exit 1; }
	@tail -1 $(ECO1_DIR)/diff.log
	python3 eco/cones.py --netlist $(ECO1_DIR)/synth.v --old $(BUILD_DIR)/synth.v \
	  $$(tclsh eco/lef_list.tcl | sed 's/^/--lef /') --differences $(ECO1_DIR)/diff/differences.txt \
	  --out $@ --summary $(ECO1_DIR)/cones.json

# Layout ECO on the routed release database, in three sessions: the edit with repair in functional
# mode, hold repair in scan shift mode, and routing with fill and extraction
ECO1_STAGE = ECO_START_DIR=$(ECO1_START) BUILD_DIR=$(ECO1_DIR)
ECO1_COMMON = eco/eco1_common.tcl $(STAGE_COMMON)

# $(call eco1_stage,NAME) runs eco/NAME.tcl into build/eco1/NAME.log and prints its run time
define eco1_stage
	@start=$$(date +%s); \
	$(ECO1_STAGE) $(PNR) eco/$(1).tcl > $(ECO1_DIR)/$(1).log 2>&1 || { tail -20 $(ECO1_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(($$(date +%s) - start)) s"
endef

$(ECO1_DIR)/eco1_edit.sha: $(ECO1_DIR)/cones.tcl $(FINAL_DIR)/srch.odb FORCE
	$(call stamp,$(ECO1_DIR)/cones.tcl $(FINAL_DIR)/srch.odb $(FINAL_DIR)/srch.spef eco/eco1_edit.tcl $(ECO1_COMMON) $(PRE_GLOBAL_ROUTE_TCL))

$(ECO1_DIR)/eco1_edit.odb: $(ECO1_DIR)/eco1_edit.sha
	$(call eco1_stage,eco1_edit)
	@grep '^eco1:' $(ECO1_DIR)/eco1_edit.log | tail -4

$(ECO1_DIR)/eco1_hold_shift.sha: $(ECO1_DIR)/eco1_edit.odb FORCE
	$(call stamp,$(ECO1_DIR)/eco1_edit.odb eco/eco1_hold_shift.tcl constraints/shift.sdc $(ECO1_COMMON))

$(ECO1_DIR)/eco1_hold_shift.odb: $(ECO1_DIR)/eco1_hold_shift.sha
	$(call eco1_stage,eco1_hold_shift)

$(ECO1_DIR)/eco1_route.sha: $(ECO1_DIR)/eco1_hold_shift.odb FORCE
	$(call stamp,$(ECO1_DIR)/eco1_hold_shift.odb eco/eco1_route.tcl flow/trunk_layers.tcl flow/merge_gds.py $(ECO1_COMMON) $(PRE_GLOBAL_ROUTE_TCL))

# The targets check reads the placed design for the starting utilization, which the ECO keeps from the
# release, so the release's placed DEF stands in the ECO's folder
$(ECO1_FINAL)/srch.odb: $(ECO1_DIR)/eco1_route.sha
	$(call eco1_stage,eco1_route)
	$(PYTHON_EXE) flow/merge_gds.py @$(ECO1_FINAL)/merge_gds.args
	cp $(BUILD_DIR)/place.def $(ECO1_DIR)/place.def
	@grep '^eco1:' $(ECO1_DIR)/eco1_route.log | tail -4

eco1-layout: $(ECO1_FINAL)/srch.odb

# Own checks, hand-off views and their check, run by the copy's own Makefile on the ECO's folder.
# The final files are taken as they are, so the copy's make never rebuilds the layout.
ECO1_COPY_MAKE = $(MAKE) --no-print-directory -C $(ECO1_SRC) BUILD_DIR=$(ECO1_DIR) \
  $(foreach file,odb def v spef gds,-o $(ECO1_FINAL)/srch.$(file))

eco1-own-checks: eco1-layout
	$(ECO1_COPY_MAKE) own-checks

eco1-views: eco1-layout
	$(ECO1_COPY_MAKE) views views-check

eco1-checks: eco1-own-checks eco1-views

# Simulations of the copy. The bench runs from the project's root with the copy's design.json, as
# sign-off runs it; unit benches and the four-state check run in the copy.
ECO1_BENCH_DIR = $(SIM_DIR)/eco1/bench
ECO1_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace(' ', '@') for run in json.load(open('$(ECO1_SRC)/design.json'))['bench']['plusargs']))" 2>/dev/null)

eco1-bench: eco1-src
	@mkdir -p $(ECO1_BENCH_DIR)
	@python3 -c "import json; design = json.load(open('$(ECO1_SRC)/design.json')); print('\n'.join(design['files'] + design['bench']['files']))" > $(ECO1_BENCH_DIR)/files.f
	@ls $(ECO1_SRC_ROOTED)/macros/*.v >> $(ECO1_BENCH_DIR)/files.f
	@echo $(ECO1_SRC_ROOTED)/tests/xcheck/icg_model.sv >> $(ECO1_BENCH_DIR)/files.f
	@failed=0; for run in $(ECO1_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory eco1-bench-run RUN="$$run" || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO1 BENCH PASS"; else echo "ECO1 BENCH FAIL"; exit 1; fi

eco1-bench-run:
	$(call logged_run,eco1 bench $(firstword $(subst @, ,$(RUN))),$(ECO1_BENCH_DIR)/$(subst +test=,,$(firstword $(subst @, ,$(RUN)))).log,$(SIM) $(SIM_OPTIONS) -f $(ECO1_BENCH_DIR)/files.f --top srch_tb --seed 1 $(subst @, ,$(RUN)) +period_ns=0.93,^BENCH PASS$$)

eco1-unit: eco1-src
	$(MAKE) --no-print-directory -C $(ECO1_SRC) unit

eco1-xcheck: eco1-src
	$(MAKE) --no-print-directory -C $(ECO1_SRC) xcheck

# Release 1.0's testbench and cases on the copy's RTL: with the floor at 0, every packet as before
ECO1_RELEASE_DIR = $(SIM_DIR)/eco1/release_cases

eco1-release-cases: eco1-src
	@mkdir -p $(ECO1_RELEASE_DIR)
	@python3 -c "import json; design = json.load(open('$(ECO1_SRC)/design.json')); print('\n'.join(design['files']))" > $(ECO1_RELEASE_DIR)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))" >> $(ECO1_RELEASE_DIR)/files.f
	@ls macros/*.v >> $(ECO1_RELEASE_DIR)/files.f
	@echo tests/xcheck/icg_model.sv >> $(ECO1_RELEASE_DIR)/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory eco1-release-case RUN=$$run || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO1 RELEASE CASES PASS"; else echo "ECO1 RELEASE CASES FAIL"; exit 1; fi

eco1-release-case:
	$(call logged_run,eco1 release case $(RUN),$(ECO1_RELEASE_DIR)/$(RUN).log,$(SIM) $(SIM_OPTIONS) -f $(ECO1_RELEASE_DIR)/files.f --top srch_tb --seed 1 +test=$(RUN) +period_ns=0.93,^BENCH PASS$$)

# Release 1.0's testbench and cases on the ECO's routed netlist, at gate level with the kit's cell
# models, as the scan shift check simulates it: with the floor at 0, every packet as before. The
# netlist is written by the scan shift check's netlist step in the copy, from the ECO database.
ECO1_GATE_DIR = $(SIM_DIR)/eco1/release_cases_gate

eco1-release-cases-gate: eco1-layout eco1-src
	@mkdir -p $(ECO1_GATE_DIR)
	cd $(ECO1_SRC) && BUILD_DIR=$(ECO1_DIR) $(PNR) checks/scan_shift/prepare.tcl > $(ECO1_GATE_DIR)/netlist.log 2>&1 || { tail -20 $(ECO1_GATE_DIR)/netlist.log; exit 1; }
	@netlist=$$(sed -n 's/^scan shift: netlist of .* written to \(.*netlist_rvt\.v\)$$/\1/p' $(ECO1_GATE_DIR)/netlist.log); \
	if [ -z "$$netlist" ] || [ ! -f "$$netlist" ]; then echo "FAIL: no netlist in $(ECO1_GATE_DIR)/netlist.log"; exit 1; fi; \
	cp "$$netlist" $(ECO1_GATE_DIR)/netlist_rvt.v
	@{ grep -- '^-v' checks/scan_shift/files.f; ls macros/*.v; echo tests/xcheck/icg_model.sv; \
	  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))"; } > $(ECO1_GATE_DIR)/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory eco1-release-case-gate RUN=$$run || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO1 RELEASE CASES GATE PASS"; else echo "ECO1 RELEASE CASES GATE FAIL"; exit 1; fi

eco1-release-case-gate:
	$(call logged_run,eco1 release case gate $(RUN),$(ECO1_GATE_DIR)/$(RUN).log,$(SIM) $(SIM_OPTIONS) $(GATE_SIM_OPTIONS) -f $(ECO1_GATE_DIR)/files.f $(ECO1_GATE_DIR)/netlist_rvt.v --top srch_tb --seed 1 +test=$(RUN) +period_ns=0.93,^BENCH PASS$$)

# The copy's 24-hypothesis runs. They read design.json from their own root, so they run in a second
# copy that keeps the patch's design.json as it is.
ECO1_H24 = $(ECO1_DIR)/src_h24

eco1-sim-h24: eco1-src
	@rm -rf $(ECO1_H24) && mkdir -p $(ECO1_H24)
	@tar -C $(ECO1_SRC) -cf - --exclude=./build . | tar -C $(ECO1_H24) -xf -
	@cp $(ECO1_DIR)/design.patched.json $(ECO1_H24)/design.json
	$(MAKE) --no-print-directory -C $(ECO1_H24) sim-h24

eco1-sims: eco1-bench eco1-unit eco1-xcheck eco1-release-cases eco1-sim-h24

# Sign-off of the ECO, after the layout, the copy's checks and views, its simulations and release
# 1.0's cases on its routed netlist
eco1-signoff: eco1-checks eco1-sims eco1-release-cases-gate
	signoff run $(ECO1_SIGNOFF_CONFIG) -j 8 $(if $(RELEASE),--release) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT)

# CI: the ECO configuration's function checks on the patched copy
eco1-ci: eco1-src
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/eco1-ci

# Probe of a known defect of releases 1.0 and 1.1: a sample-memory reset whose synchronized rise
# lands in the cycle that aborts a job (error 2, 3 or 5) or in the ABORT cycle after it leaves the
# job waiting for a dropped pass that never starts. It sweeps rst_smem_n across an error-2 abort on
# both RTLs and fails while the defect stands; it is not part of make test.
PROBE_DIR = $(SIM_DIR)/probe_abort_smem_reset
PROBE_SWEEP = +count=280 +start=2.0 +step=0.05

probe-abort-smem-reset: eco1-src
	@mkdir -p $(PROBE_DIR)
	@{ python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"; ls macros/*.v; \
	  echo tests/xcheck/icg_model.sv; echo tests/probes/abort_smem_reset/top_probe_tb.sv; } > $(PROBE_DIR)/release.f
	@{ python3 -c "import json; print('\n'.join(json.load(open('$(ECO1_SRC)/design.json'))['files']))"; ls macros/*.v; \
	  echo tests/xcheck/icg_model.sv; echo tests/probes/abort_smem_reset/top_probe_tb.sv; } > $(PROBE_DIR)/eco1.f
	@failed=0; \
	$(MAKE) --no-print-directory probe-abort-run PROBE_RTL=release || failed=1; \
	$(MAKE) --no-print-directory probe-abort-run PROBE_RTL=eco1 || failed=1; \
	exit $$failed

probe-abort-run:
	$(call logged_run,probe abort smem reset $(PROBE_RTL),$(PROBE_DIR)/$(PROBE_RTL).log,$(SIM) $(SIM_OPTIONS) -f $(PROBE_DIR)/$(PROBE_RTL).f --top top_probe_tb --seed 1 $(PROBE_SWEEP),^PROBE PASS$$)

# Picture of the ECO for the documents: new cells in red on the final placement
eco1-picture: eco1-layout
	DEF=$(ECO1_FINAL)/srch.def OUT=$(ECO1_DIR)/unit_boxes QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/unit_boxes.tcl > $(ECO1_DIR)/unit_boxes.log 2>&1 || { tail -20 $(ECO1_DIR)/unit_boxes.log; exit 1; }
	$(PYTHON_EXE) eco/eco1_picture.py $(ECO1_DIR)/unit_boxes $(ECO1_DIR)/reports/eco1_cells.rpt \
	  $(ECO1_DIR)/reports/eco1_start_cells.txt doc/images/eco1.png --title "ECO 1 on the release 1.0 database, commit $$(git rev-parse --short HEAD)"

# Clifden-SRCH build

include tools/tools.mk

BUILD_DIR ?= build/srch
export BUILD_DIR

RTL ?= $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl

# Functional constraints of the layout: the base grade's by default. FUNC_SDC=constraints/func_fast.sdc
# with its own BUILD_DIR and CHECKS_DIR lays out at the fast grade's clk_srch period.
FUNC_SDC ?= constraints/func.sdc
export FUNC_SDC

.PHONY: all synth floorplan pdn scan place check-floorplan ci-flow equiv early test clean-flow FORCE
.PHONY: test-model test-constraints test-bench test-bench-fast test-unit test-xcheck test-sim-h24 test-probe test-gating test-signoff \
  test-ci-flow test-equiv test-early
.DELETE_ON_ERROR:

all: place

# Content stamps
# A stage reruns when the sha256 of one of its inputs changes, never on a date alone. Each stamp
# file is rewritten only when the sums differ, so its own date moves only with the content.
define stamp
	@mkdir -p $(BUILD_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL) $(FUNC_SDC) tools/synth.tcl $(SETTINGS)
$(BUILD_DIR)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha
	$(SYNTH) $(BUILD_DIR)/synth $(RTL) > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	cp $(BUILD_DIR)/synth/synth.v $@

synth: $(BUILD_DIR)/synth.v

# Floorplan, with the manufacturability rules
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v $(FUNC_SDC) flow/floorplan.tcl flow/rules.tcl flow/padding.tcl $(SETTINGS)
$(BUILD_DIR)/floorplan.sha: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sha
	$(PNR) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }

floorplan: $(BUILD_DIR)/floorplan.odb

# Power grid
PDN_INPUTS = $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(SETTINGS)
$(BUILD_DIR)/pdn.sha: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sha
	$(PNR) flow/pdn.tcl > $(BUILD_DIR)/pdn.log 2>&1 || { tail -20 $(BUILD_DIR)/pdn.log; exit 1; }

pdn: $(BUILD_DIR)/pdn.odb

# Scan flops
SCAN_INPUTS = $(BUILD_DIR)/pdn.odb flow/scan_swap.tcl $(SETTINGS)
$(BUILD_DIR)/scan.sha: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,$(SCAN_INPUTS))

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.sha
	$(PNR) flow/scan_swap.tcl > $(BUILD_DIR)/scan.log 2>&1 || { tail -20 $(BUILD_DIR)/scan.log; exit 1; }

scan: $(BUILD_DIR)/scan.odb

# Global placement and its checks
PLACE_INPUTS = $(BUILD_DIR)/scan.odb $(FUNC_SDC) flow/place.tcl flow/padding.tcl $(SETTINGS)
$(BUILD_DIR)/place.sha: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sha
	$(PNR) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || { tail -20 $(BUILD_DIR)/place.log; exit 1; }
	@cat $(BUILD_DIR)/reports/place_summary.rpt

place: $(BUILD_DIR)/place.odb

# Floorplan and scan targets held against the placed design
check-floorplan: $(BUILD_DIR)/place.odb
	$(PNR) checks/floorplan_check.tcl

# CI: synthesis through global placement
ci-flow: place check-floorplan

# Equivalence of the placed netlist with the RTL
# EQUIV_NETLIST=FILE checks another netlist, such as a copy with one gate swapped
EQUIV_DIR := build/equiv
EQUIV_NETLIST ?= $(EQUIV_DIR)/place.v

$(EQUIV_DIR)/place.v: $(BUILD_DIR)/place.odb
	@mkdir -p $(EQUIV_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(EQUIV_DIR)/write_netlist.tcl
	$(PNR) $(EQUIV_DIR)/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }

equiv: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	$(EQUIV) $(EQUIV_NETLIST) $(BUILD_DIR)/synth/stages $(EQUIV_DIR)/run $(RTL)

# Sign-off configurations of the two clk_srch grades, which judge one layout
SIGNOFF_CONFIG := signoff/srch.toml
FAST_SIGNOFF_CONFIG := signoff/srch_fast.toml

# The fast grade's constraints and design description, written from the base grade's
.PHONY: constraints constraints-check early-srch early-fast
constraints:
	python3 constraints/fast_grade.py

constraints-check:
	python3 constraints/fast_grade.py --check

# Early sign-off: constraints and taps on the placed design, at both grades side by side, each one's
# lines printed when it ends
early: $(BUILD_DIR)/place.odb
	$(MAKE) --no-print-directory -j 2 --output-sync=target early-srch early-fast

early-srch: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def --out build/signoff/early

early-fast: $(BUILD_DIR)/place.odb
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def --out build/signoff/early-fast

# CI test: every step runs, and any failure fails the target
TEST_STEPS := model constraints bench bench-fast unit xcheck sim-h24 probe signoff ci-flow gating equiv early

test-model:
	python3 tests/model/check_model.py

# CI's sign-off step: the lock, design and bench checks of both grades, and coverage and mutants once,
# side by side, since the mutant runs are most of CI's time and do not fill the machine. Each
# one's lines are printed when it ends, and the step fails when either does.
CI_JOBS := 10
CI_FAST_JOBS := 4

test-signoff:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-signoff-srch ci-signoff-fast

.PHONY: ci-signoff-srch ci-signoff-fast
ci-signoff-srch:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci

ci-signoff-fast:
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_FAST_JOBS) --out build/signoff/ci-fast

test-bench: bench
test-bench-fast: bench-fast
test-unit: unit
test-xcheck: xcheck
test-sim-h24: sim-h24
test-ci-flow: ci-flow
test-equiv: equiv
test-early: early
test-probe: probe
test-gating: gating-check
test-constraints: constraints-check

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory test-$$step; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "test: $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(BUILD_DIR)

# Own simulations

SIM_DIR = $(CURDIR)/build/sims
BUILT_HYPOTHESES := $(shell sed -n 's/.*parameter int HYPOTHESES = \([0-9]*\).*/\1/p' rtl/srch.sv)

.PHONY: xcheck bench bench-run bench-fast unit unit-control unit-sample-path unit-step1 unit-step2 unit-step3

# $(call logged_run,NAME,LOG,COMMAND,PASS_LINE) runs COMMAND into LOG and prints one
# result line. A run passes on exit status 0 with PASS_LINE as its last line, not
# counting the simulator's own report lines, which begin with "- ".
define logged_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s%N); $(3) > $(2) 2>&1; status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	last=$$(grep -v '^- ' $(2) | grep -v '^\s*$$' | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$last" | grep -q '$(4)'; then \
	  printf 'PASS %s (%s s)\n' '$(1)' $$seconds; \
	else \
	  printf 'FAIL %s (exit %s, %s s, %s)\n' '$(1)' $$status $$seconds '$(2)'; \
	  grep -v '^- ' $(2) | tail -n 8; exit 1; \
	fi
endef

# Four-state reset check, at the base grade and then at the fast grade
# XCHECK_ROOT runs it from another project root, such as a changed copy of the RTL.
XCHECK_ROOT = .

xcheck:
	$(call logged_run,xcheck,$(SIM_DIR)/xcheck/run.log,cd $(XCHECK_ROOT) && $(SIM) $(SIM_OPTIONS) -f tests/xcheck/files.f --top xcheck_tb --seed 1 +period_ns=$(BASE_PERIOD_NS),^XCHECK PASS$$)
	$(call logged_run,xcheck fast,$(SIM_DIR)/xcheck/run_fast.log,cd $(XCHECK_ROOT) && $(SIM) $(SIM_OPTIONS) -f tests/xcheck/files.f --top xcheck_tb --seed 1 +period_ns=$(FAST_PERIOD_NS),^XCHECK PASS$$)

# Top-level testbench: every run that sign-off plays, as four-state simulations
# BENCH_PERIOD_NS sets the clk_srch period of bench, sweep-full, probe and sim-h24, the base grade's
# by default, and bench-fast runs the twelve runs at the fast grade's. Each period logs apart.
clock_period = $(shell python3 -c "import json; print([clock['period_ns'] for clock in json.load(open('$(1)'))['clocks'] if clock['port'] == 'clk_srch'][0])")
BASE_PERIOD_NS := $(call clock_period,design.json)
FAST_PERIOD_NS := $(call clock_period,design_fast.json)
BENCH_PERIOD_NS ?= $(BASE_PERIOD_NS)
# BENCH_RTL runs bench, bench-fast and sweep-full on another copy of the RTL, such as a checkout
# of an earlier commit, and keeps its logs apart.
BENCH_RTL ?= rtl
BENCH_DIR = $(SIM_DIR)/bench/$(BENCH_PERIOD_NS)$(if $(filter rtl,$(BENCH_RTL)),,$(subst /,-,$(abspath $(BENCH_RTL))))
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('design.json'))['bench']['plusargs']))")

bench:
	@mkdir -p $(BENCH_DIR)
	@python3 -c "import json; design = json.load(open('design.json')); print('\n'.join([name.replace('rtl/', '$(BENCH_RTL)/', 1) for name in design['files']] + design['bench']['files']))" > $(BENCH_DIR)/files.f
	@ls macros/*.v >> $(BENCH_DIR)/files.f
	@echo tests/xcheck/icg_model.sv >> $(BENCH_DIR)/files.f
	@test -n "$(BENCH_RUNS)" || { echo "FAIL bench: no runs in design.json"; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-run RUN=$$run || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "BENCH PASS"; else echo "BENCH FAIL"; exit 1; fi

bench-run:
	$(call logged_run,bench $(RUN),$(BENCH_DIR)/$(RUN).log,$(SIM) $(SIM_OPTIONS) -f $(BENCH_DIR)/files.f --top srch_tb --seed 1 +test=$(RUN) +period_ns=$(BENCH_PERIOD_NS),^BENCH PASS$$)

bench-fast:
	@$(MAKE) --no-print-directory bench BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

# Top-level testbench with another HYPOTHESES (sim-h24, sim-h16, sim-h8)
# Each size gets its own project root in $(SIM_DIR)/hN, with a copy of the RTL
# whose default is changed, cases generated for that size and links to tb/ and
# macros/. Each run is a four-state simulation of its own.
HYPOTHESES_RUNS = workload step3_full_scale config noise step2_s5

sim-h%:
	@mkdir -p $(SIM_DIR)/h$*/rtl
	@cp -p $(filter-out rtl/srch.sv,$(wildcard rtl/*.sv)) $(SIM_DIR)/h$*/rtl/
	@sed 's/parameter int HYPOTHESES = [0-9]*/parameter int HYPOTHESES = $*/' rtl/srch.sv > $(SIM_DIR)/h$*/srch.sv.new
	@grep -q 'parameter int HYPOTHESES = $*$$' $(SIM_DIR)/h$*/srch.sv.new || { echo "FAIL sim-h$*: HYPOTHESES not set in the copy"; exit 1; }
	@cmp -s $(SIM_DIR)/h$*/srch.sv.new $(SIM_DIR)/h$*/rtl/srch.sv || mv $(SIM_DIR)/h$*/srch.sv.new $(SIM_DIR)/h$*/rtl/srch.sv
	@ln -sfn $(CURDIR)/tb $(SIM_DIR)/h$*/tb
	@ln -sfn $(CURDIR)/macros $(SIM_DIR)/h$*/macros
	@ln -sfn $(CURDIR)/tests/xcheck/icg_model.sv $(SIM_DIR)/h$*/icg_model.sv
	@python3 -c "import json; design = json.load(open('design.json')); print('\n'.join(design['files'] + design['bench']['files']))" > $(SIM_DIR)/h$*/files.f
	@ls macros/*.v >> $(SIM_DIR)/h$*/files.f
	@echo icg_model.sv >> $(SIM_DIR)/h$*/files.f
	$(call logged_run,sim-h$* cases,$(SIM_DIR)/h$*/cases.log,python3 model/make_cases.py --hypotheses $* --out $(SIM_DIR)/h$*/tests/cases $(HYPOTHESES_RUNS),)
	@failed=0; for run in $(HYPOTHESES_RUNS); do \
	  $(MAKE) --no-print-directory sim-run-h$* RUN=$$run || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "SIM-H$* PASS"; else echo "SIM-H$* FAIL"; exit 1; fi

sim-run-h%:
	$(call logged_run,sim-h$* $(RUN),$(SIM_DIR)/h$*/run_$(RUN).log,cd $(SIM_DIR)/h$* && $(SIM) $(SIM_OPTIONS) -f files.f --top srch_tb --seed 1 +test=$(RUN) +period_ns=$(BENCH_PERIOD_NS),^BENCH PASS$$)

# Probe of the defect of releases 1.0 and 1.1: rst_smem_n swept across an error-2 abort. It fails
# on those releases' RTL and passes on this one.
PROBE_DIR = $(SIM_DIR)/probe_abort_smem_reset/$(BENCH_PERIOD_NS)
PROBE_SWEEP = +count=280 +start=2.0 +step=0.05

.PHONY: probe sweep-full

probe:
	@mkdir -p $(PROBE_DIR)
	@{ python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"; ls macros/*.v; \
	  echo tests/xcheck/icg_model.sv; echo tests/probes/abort_smem_reset/top_probe_tb.sv; } > $(PROBE_DIR)/files.f
	$(call logged_run,probe abort smem reset,$(PROBE_DIR)/run.log,$(SIM) $(SIM_OPTIONS) -f $(PROBE_DIR)/files.f --top top_probe_tb --seed 1 $(PROBE_SWEEP) +period_ns=$(BENCH_PERIOD_NS),^PROBE PASS$$)

# The full abort sweep: rst_smem_n across error 2, 3 and 5, the group packet's last word and the
# start of a job at five clock phases. The inside monitor checks each event that the testbench
# derives at the ports against the design's own signals, which the testbench never reads; the
# bench's reset_smem run plays the short form.
sweep-full:
	@mkdir -p $(BENCH_DIR)
	@{ python3 -c "import json; design = json.load(open('design.json')); print('\n'.join([name.replace('rtl/', '$(BENCH_RTL)/', 1) for name in design['files']] + design['bench']['files']))"; \
	  ls macros/*.v; echo tests/xcheck/icg_model.sv; echo tb/srch_tb_inside.sv; } > $(BENCH_DIR)/files_sweep.f
	$(call logged_run,abort_reset_sweep full,$(BENCH_DIR)/abort_reset_sweep_full.log,$(SIM) $(SIM_OPTIONS) -f $(BENCH_DIR)/files_sweep.f --top srch_tb --top srch_tb_inside --seed 1 +test=abort_reset_sweep +sweep=full +period_ns=$(BENCH_PERIOD_NS),^BENCH PASS$$)

# Unit testbenches
UNIT_BENCHES = control sample-path step1 step2 step3

unit:
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory unit-$$bench || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "UNIT PASS"; else echo "UNIT FAIL"; exit 1; fi

# Every unit bench is a four-state simulation, so registers start unknown.
unit-control:
	$(call logged_run,unit control,$(SIM_DIR)/unit/control/run.log,$(SIM) $(SIM_OPTIONS) -f tests/unit/control/files.f --top control_tb --seed 1,^BENCH PASS$$)

unit-sample-path:
	$(call logged_run,unit sample_path,$(SIM_DIR)/unit/sample_path/files.log,$(SIM) $(SIM_OPTIONS) -f tests/unit/sample_path/files.f --top sample_path_tb --seed 1 +seed=1,^PASS sample_path_tb)
	$(call logged_run,unit sample_path late synchronizer,$(SIM_DIR)/unit/sample_path/files_late.log,$(SIM) $(SIM_OPTIONS) -f tests/unit/sample_path/files_late.f --top sample_path_tb --seed 1 +seed=1,^PASS sample_path_tb)
	$(call logged_run,unit sample_path fast grade,$(SIM_DIR)/unit/sample_path/files_fast.log,$(SIM) $(SIM_OPTIONS) -f tests/unit/sample_path/files_late.f --top sample_path_tb --seed 1 +seed=1 +srch_half_ps=407,^PASS sample_path_tb)

# The step-1 bench first checks the Golay seeds it uses, then runs with two seeds.
unit-step1:
	$(call logged_run,unit step1 seeds,$(SIM_DIR)/unit/step1/seeds.log,python3 tests/unit/step1/golay_seeds.py,pass$$)
	$(call logged_run,unit step1 seed 1,$(SIM_DIR)/unit/step1/run_1.log,$(SIM) $(SIM_OPTIONS) -f tests/unit/step1/files.f --top step1_tb --seed 1,^BENCH PASS$$)
	$(call logged_run,unit step1 seed 2,$(SIM_DIR)/unit/step1/run_2.log,$(SIM) $(SIM_OPTIONS) -f tests/unit/step1/files.f --top step1_tb --seed 2,^BENCH PASS$$)

unit-step2:
	$(call logged_run,unit step2,$(SIM_DIR)/unit/step2.log,$(SIM) $(SIM_OPTIONS) -f tests/unit/step2/step2.f --top step2_tb --seed 1,^PASS step2 unit bench)

unit-step3:
	$(call logged_run,unit step3,$(SIM_DIR)/unit/step3/run.log,$(SIM) $(SIM_OPTIONS) -GHYPOTHESES=$(BUILT_HYPOTHESES) -f tests/unit/step3/files.f --top step3_tb --seed 1,^step3_tb PASS)

# Back end: scan stitching, clock tree, routing, finish and ECO
-include flow/backend.mk

# Own sign-off scripts: rule compliance, targets, scan shift
-include checks/checks.mk

# Clock gating check and the register activity analysis
-include checks/gating/gating.mk

# Whole sign-off at the base grade: the layout rebuilt to GDS with the ECO stage, our own checks with
# the spare rows' damaged copies, the hand-off views and their check, our simulations, the clock gating
# check on both of its runs with its fault runs, then the sign-off command.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. RELEASE=1 (or make release)
# applies the release bars, under which nothing may be open, and reports into a folder of its own.
.PHONY: signoff release fast-baseline
SIGNOFF_FLAGS ?=
RELEASE ?=
SIGNOFF_OUT = build/signoff/srch$(if $(RELEASE),-release)
signoff: layout own-checks targets-spares-faults views views-check bench unit xcheck sim-h24 probe sweep-full gating-checks gating-faults
	signoff run $(SIGNOFF_CONFIG) -j 8 $(if $(RELEASE),--release) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

release:
	$(MAKE) --no-print-directory signoff RELEASE=1

# The fast grade's baseline: the same flow with the fast grade's constraints into build/srch_fast, its
# views, targets check and path table, then the whole sign-off run of srch_fast on it. The target ends with the
# sign-off run's own exit status.
FAST_BUILD = build/srch_fast
FAST_LAYOUT = $(MAKE) --no-print-directory BUILD_DIR=$(FAST_BUILD) FUNC_SDC=constraints/func_fast.sdc CHECKS_DIR=$(CURDIR)/build/checks_fast

fast-baseline:
	$(FAST_LAYOUT) layout views
	-$(FAST_LAYOUT) targets-check
	$(FAST_LAYOUT) path-table PATH_TABLE_PERIOD_PS=813.8
	signoff run $(FAST_SIGNOFF_CONFIG) -D layout=$(FAST_BUILD) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/srch_fast-baseline

# ECO 2 (release 1.2): the second patch applied on top of ECO 1's to a copy, its synthesis, the layout
# ECO on the routed release 1.1 database (ECO 1's final database), and the copy's own checks, views and
# simulations

ECO2_DIR = $(CURDIR)/build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_SRC_ROOTED = build/eco2/src
ECO2_START = $(ECO1_DIR)
ECO2_FINAL = $(ECO2_DIR)/final
ECO2_SIGNOFF_CONFIG = signoff/srch_eco2.toml
ECO2_SIGNOFF_OUT = build/signoff/srch_eco2$(if $(RELEASE),-release)

.PHONY: eco2-src eco2-synth eco2-diff eco2-match eco2-layout eco2-own-checks eco2-views eco2-checks eco2-bench eco2-bench-run \
  eco2-unit eco2-xcheck eco2-release-cases eco2-release-case eco2-release-cases-gate eco2-release-case-gate eco2-probe \
  eco2-sweep-full eco2-sims eco2-signoff eco2-ci eco2-picture

# Twice-patched copy: the repository, ECO 1's patch, then ECO 2's. The copy is rebuilt beside the old
# one and swapped in, so a failed patch leaves nothing half done; its design.json then names its files
# from the project's root, where sign-off runs.
eco2-src:
	@rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new
	@tar -cf - --exclude=./build --exclude=./.git . | tar -C $(ECO2_SRC).new -xf -
	patch -p1 -s -d $(ECO2_SRC).new < eco/eco1.patch
	patch -p1 -s -d $(ECO2_SRC).new < eco/eco2.patch
	cp $(ECO2_SRC).new/design.json $(ECO2_DIR)/design.patched.json
	python3 eco/root_paths.py $(ECO2_SRC).new/design.json $(ECO2_SRC_ROOTED)
	@rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC)

# Synthesis of the copy, with its own copy of the synthesis script and settings
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))
$(ECO2_DIR)/synth.sha: eco2-src FORCE
	$(call stamp,$(ECO2_RTL) $(ECO2_SRC)/constraints/func.sdc $(ECO2_SRC)/tools/synth.tcl $(ECO2_SRC)/flow/settings.tcl)

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.sha
	cd $(ECO2_SRC) && $(SYNTH) $(ECO2_DIR)/synth $(ECO2_RTL) > $(ECO2_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_DIR)/synth.log; exit 1; }
	cp $(ECO2_DIR)/synth/synth.v $@

eco2-synth: $(ECO2_DIR)/synth.v

# Registers whose next state changed between release 1.1's synthesized netlist and the copy's
$(ECO2_DIR)/diff.sha: $(ECO2_DIR)/synth.v $(ECO1_DIR)/synth.v FORCE
	$(call stamp,$(ECO2_DIR)/synth.v $(ECO1_DIR)/synth.v tools/register_diff.tcl)

$(ECO2_DIR)/diff/differences.txt: $(ECO2_DIR)/diff.sha
	$(REGISTER_DIFF) $(ECO1_DIR)/synth.v $(ECO2_DIR)/synth.v $(ECO2_DIR)/diff > $(ECO2_DIR)/diff.log 2>&1 || { tail -20 $(ECO2_DIR)/diff.log; exit 1; }
	@tail -1 $(ECO2_DIR)/diff.log

eco2-diff: $(ECO2_DIR)/diff/differences.txt

# Gates of the changed registers' cones matched to the database by logic function; the rest come in
ECO2_MATCH_INPUTS = $(ECO2_DIR)/synth.v $(ECO1_DIR)/synth.v $(ECO1_FINAL)/srch.v $(ECO2_DIR)/diff/differences.txt \
  eco/match.py eco/cones.py eco/lef_list.tcl eco/lib_list.tcl
$(ECO2_DIR)/match.sha: $(ECO2_DIR)/diff/differences.txt $(ECO1_FINAL)/srch.odb FORCE
	$(call stamp,$(ECO2_MATCH_INPUTS))

$(ECO2_DIR)/cones.tcl: $(ECO2_DIR)/match.sha
	@mkdir -p $(ECO2_DIR)/reports
	cd eco && python3 match.py --netlist $(ECO2_DIR)/synth.v --old $(ECO1_DIR)/synth.v --database $(ECO1_FINAL)/srch.v \
	  $$(tclsh lef_list.tcl | sed 's/^/--lef /') $$(tclsh lib_list.tcl | sed 's/^/--liberty /') \
	  --differences $(ECO2_DIR)/diff/differences.txt --out $@.new --summary $(ECO2_DIR)/match.json \
	  --report $(ECO2_DIR)/reports/match.rpt
	@mv $@.new $@

eco2-match: $(ECO2_DIR)/cones.tcl

# Layout ECO on the routed release 1.1 database with the first ECO's three stage scripts, which take
# their start and their records from the build folders they are given: the edit with repair in
# functional mode, hold repair in scan shift mode, and routing with fill and extraction. Their reports
# in build/eco2 keep the eco1_ prefix. After the edit, the per-unit report stops the ECO when a cell
# outside the units of the fix is added or removed: the sequencer, and the sample FIFO and distributor,
# whose output registers the sequencer's drop and abort logic reads, so that the picture gives some of
# the database's gates between the two to the distributor.
ECO2_STAGE = ECO_START_DIR=$(ECO2_DIR)/start BUILD_DIR=$(ECO2_DIR)
ECO2_ALLOWED_UNITS = --allow u_seq --allow u_sample_dist

define eco2_stage
	@start=$$(date +%s); \
	$(ECO2_STAGE) $(PNR) eco/$(1).tcl > $(ECO2_DIR)/$(1).log 2>&1 || { tail -20 $(ECO2_DIR)/$(1).log; exit 1; }; \
	echo "eco2 $(1): $$(($$(date +%s) - start)) s"
endef

# $(call eco2_units,ODB,NAME) writes the per-unit report of ODB against the start into reports/NAME.rpt
define eco2_units
	ODB=$(1) DEF=$(ECO2_DIR)/$(2).def $(PNR) eco/eco2_units.tcl > $(ECO2_DIR)/$(2)_def.log 2>&1 || { tail -20 $(ECO2_DIR)/$(2)_def.log; exit 1; }
	DEF=$(ECO2_DIR)/$(2).def OUT=$(ECO2_DIR)/$(2)_boxes $(PNR) flow/unit_boxes.tcl > $(ECO2_DIR)/$(2)_boxes.log 2>&1 || { tail -20 $(ECO2_DIR)/$(2)_boxes.log; exit 1; }
	$(PYTHON_EXE) eco/unit_report.py --start $(ECO2_DIR)/start_boxes --edited $(ECO2_DIR)/$(2)_boxes \
	  --start-cells $(ECO2_DIR)/reports/eco1_start_cells.txt $(ECO2_ALLOWED_UNITS) --out $(ECO2_DIR)/reports/$(2).rpt
endef

$(ECO2_DIR)/start_boxes.insts: $(ECO2_DIR)/match.sha
	DEF=$(ECO1_FINAL)/srch.def OUT=$(ECO2_DIR)/start_boxes $(PNR) flow/unit_boxes.tcl > $(ECO2_DIR)/start_boxes.log 2>&1 || { tail -20 $(ECO2_DIR)/start_boxes.log; exit 1; }

# The first ECO's database keeps the dont_touch marks of its repairs, which the edit cannot work under
$(ECO2_DIR)/start.sha: $(ECO1_FINAL)/srch.odb FORCE
	$(call stamp,$(ECO1_FINAL)/srch.odb $(ECO1_FINAL)/srch.spef eco/eco2_start.tcl)

$(ECO2_DIR)/start/final/srch.odb: $(ECO2_DIR)/start.sha
	ECO_START_DIR=$(ECO2_START) BUILD_DIR=$(ECO2_DIR) $(PNR) eco/eco2_start.tcl > $(ECO2_DIR)/eco2_start.log 2>&1 || { tail -20 $(ECO2_DIR)/eco2_start.log; exit 1; }
	@grep '^eco2 start:' $(ECO2_DIR)/eco2_start.log

$(ECO2_DIR)/eco1_edit.sha: $(ECO2_DIR)/cones.tcl $(ECO2_DIR)/start/final/srch.odb FORCE
	$(call stamp,$(ECO2_DIR)/cones.tcl $(ECO2_DIR)/start/final/srch.odb $(ECO2_DIR)/start/final/srch.spef eco/eco1_edit.tcl $(ECO1_COMMON) $(PRE_GLOBAL_ROUTE_TCL))

$(ECO2_DIR)/eco1_edit.odb: $(ECO2_DIR)/eco1_edit.sha $(ECO2_DIR)/start_boxes.insts
	$(call eco2_stage,eco1_edit)
	@grep '^eco1:' $(ECO2_DIR)/eco1_edit.log | tail -4
	$(call eco2_units,$@,units_edit) || { mv $@ $@.stopped; exit 1; }

$(ECO2_DIR)/eco1_hold_shift.sha: $(ECO2_DIR)/eco1_edit.odb FORCE
	$(call stamp,$(ECO2_DIR)/eco1_edit.odb eco/eco1_hold_shift.tcl constraints/shift.sdc $(ECO1_COMMON))

$(ECO2_DIR)/eco1_hold_shift.odb: $(ECO2_DIR)/eco1_hold_shift.sha
	$(call eco2_stage,eco1_hold_shift)

$(ECO2_DIR)/eco1_route.sha: $(ECO2_DIR)/eco1_hold_shift.odb FORCE
	$(call stamp,$(ECO2_DIR)/eco1_hold_shift.odb eco/eco1_route.tcl flow/trunk_layers.tcl flow/merge_gds.py $(ECO1_COMMON) $(PRE_GLOBAL_ROUTE_TCL))

# The targets check reads the placed design for the starting utilization, which both ECOs keep from
# release 1.0, so that release's placed DEF stands in the folder. The per-unit report runs again on the
# final database, which holds the hold and routing stages' cells too.
$(ECO2_FINAL)/srch.odb: $(ECO2_DIR)/eco1_route.sha
	$(call eco2_stage,eco1_route)
	$(PYTHON_EXE) flow/merge_gds.py @$(ECO2_FINAL)/merge_gds.args
	cp $(BUILD_DIR)/place.def $(ECO2_DIR)/place.def
	@grep '^eco1:' $(ECO2_DIR)/eco1_route.log | tail -4
	$(call eco2_units,$@,units_final) || { mv $@ $@.stopped; exit 1; }

eco2-layout: $(ECO2_FINAL)/srch.odb

# Own checks, hand-off views and their check, run by the copy's own Makefile on the ECO's folder
ECO2_COPY_MAKE = $(MAKE) --no-print-directory -C $(ECO2_SRC) BUILD_DIR=$(ECO2_DIR) \
  $(foreach file,odb def v spef gds,-o $(ECO2_FINAL)/srch.$(file))

eco2-own-checks: eco2-layout
	$(ECO2_COPY_MAKE) own-checks

# The copy's make takes the final files as old, so it would keep stale copies of them in the views
# after the layout is rebuilt; they are copied anew each time.
eco2-views: eco2-layout
	rm -f $(foreach file,gds v spef,$(ECO2_DIR)/views/srch.$(file))
	$(ECO2_COPY_MAKE) views views-check

eco2-checks: eco2-own-checks eco2-views

# Simulations of the copy. The bench runs from the project's root with the copy's design.json, as
# sign-off runs it; unit benches and the four-state check run in the copy.
ECO2_BENCH_DIR = $(SIM_DIR)/eco2/bench
ECO2_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace(' ', '@') for run in json.load(open('$(ECO2_SRC)/design.json'))['bench']['plusargs']))" 2>/dev/null)

# $(call eco2_files,DESIGN_JSON,BENCH_JSON) lists one design.json's files, another's bench files, the
# memory models and the clock gate model
define eco2_files
	{ python3 -c "import json; print('\n'.join(json.load(open('$(1)'))['files']))"; \
	  python3 -c "import json; print('\n'.join(json.load(open('$(2)'))['bench']['files']))"; \
	  ls macros/*.v; echo tests/xcheck/icg_model.sv; }
endef

eco2-bench: eco2-src
	@mkdir -p $(ECO2_BENCH_DIR)
	@$(call eco2_files,$(ECO2_SRC)/design.json,$(ECO2_SRC)/design.json) > $(ECO2_BENCH_DIR)/files.f
	@failed=0; for run in $(ECO2_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory eco2-bench-run RUN="$$run" || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO2 BENCH PASS"; else echo "ECO2 BENCH FAIL"; exit 1; fi

eco2-bench-run:
	$(call logged_run,eco2 bench $(firstword $(subst @, ,$(RUN))),$(ECO2_BENCH_DIR)/$(subst +test=,,$(firstword $(subst @, ,$(RUN)))).log,$(SIM) $(SIM_OPTIONS) -f $(ECO2_BENCH_DIR)/files.f --top srch_tb --seed 1 $(subst @, ,$(RUN)) +period_ns=0.93,^BENCH PASS$$)

eco2-unit: eco2-src
	$(MAKE) --no-print-directory -C $(ECO2_SRC) unit

eco2-xcheck: eco2-src
	$(MAKE) --no-print-directory -C $(ECO2_SRC) xcheck

# Release 1.1's testbench and cases on the copy's RTL: with no rst_smem_n between an error and its
# packet, every packet as in release 1.1
ECO2_RELEASE_DIR = $(SIM_DIR)/eco2/release_cases
ECO1_BENCH_RUNS_AS_RELEASED = $(shell python3 -c "import json; print(' '.join(run.replace(' ', '@') for run in json.load(open('$(ECO1_SRC)/design.json'))['bench']['plusargs']))" 2>/dev/null)

eco2-release-cases: eco2-src eco1-src
	@mkdir -p $(ECO2_RELEASE_DIR)
	@$(call eco2_files,$(ECO2_SRC)/design.json,$(ECO1_SRC)/design.json) > $(ECO2_RELEASE_DIR)/files.f
	@failed=0; for run in $(ECO1_BENCH_RUNS_AS_RELEASED); do \
	  $(MAKE) --no-print-directory eco2-release-case RUN="$$run" || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO2 RELEASE 1.1 CASES PASS"; else echo "ECO2 RELEASE 1.1 CASES FAIL"; exit 1; fi

eco2-release-case:
	$(call logged_run,eco2 release 1.1 case $(firstword $(subst @, ,$(RUN))),$(ECO2_RELEASE_DIR)/$(subst +test=,,$(firstword $(subst @, ,$(RUN)))).log,$(SIM) $(SIM_OPTIONS) -f $(ECO2_RELEASE_DIR)/files.f --top srch_tb --seed 1 $(subst @, ,$(RUN)) +period_ns=0.93,^BENCH PASS$$)

# Release 1.1's testbench and cases on the ECO's routed netlist at gate level, written from the ECO
# database by the scan shift check's netlist step in the copy
ECO2_GATE_DIR = $(SIM_DIR)/eco2/release_cases_gate

eco2-release-cases-gate: eco2-layout eco2-src eco1-src
	@mkdir -p $(ECO2_GATE_DIR)
	cd $(ECO2_SRC) && BUILD_DIR=$(ECO2_DIR) $(PNR) checks/scan_shift/prepare.tcl > $(ECO2_GATE_DIR)/netlist.log 2>&1 || { tail -20 $(ECO2_GATE_DIR)/netlist.log; exit 1; }
	@netlist=$$(sed -n 's/^scan shift: netlist of .* written to \(.*netlist_rvt\.v\)$$/\1/p' $(ECO2_GATE_DIR)/netlist.log); \
	if [ -z "$$netlist" ] || [ ! -f "$$netlist" ]; then echo "FAIL: no netlist in $(ECO2_GATE_DIR)/netlist.log"; exit 1; fi; \
	cp "$$netlist" $(ECO2_GATE_DIR)/netlist_rvt.v
	@{ grep -- '^-v' checks/scan_shift/files.f; ls macros/*.v; echo tests/xcheck/icg_model.sv; \
	  python3 -c "import json; print('\n'.join(json.load(open('$(ECO1_SRC)/design.json'))['bench']['files']))"; } > $(ECO2_GATE_DIR)/files.f
	@failed=0; for run in $(ECO1_BENCH_RUNS_AS_RELEASED); do \
	  $(MAKE) --no-print-directory eco2-release-case-gate RUN="$$run" || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO2 RELEASE 1.1 CASES GATE PASS"; else echo "ECO2 RELEASE 1.1 CASES GATE FAIL"; exit 1; fi

eco2-release-case-gate:
	$(call logged_run,eco2 release 1.1 case gate $(firstword $(subst @, ,$(RUN))),$(ECO2_GATE_DIR)/$(subst +test=,,$(firstword $(subst @, ,$(RUN)))).log,$(SIM) $(SIM_OPTIONS) $(GATE_SIM_OPTIONS) -f $(ECO2_GATE_DIR)/files.f $(ECO2_GATE_DIR)/netlist_rvt.v --top srch_tb --seed 1 $(subst @, ,$(RUN)) +period_ns=0.93,^BENCH PASS$$)

# The probe of the defect of releases 1.0 and 1.1, as it stands, on the copy's RTL: it passes here
eco2-probe: eco2-src
	@mkdir -p $(PROBE_DIR)
	@{ python3 -c "import json; print('\n'.join(json.load(open('$(ECO2_SRC)/design.json'))['files']))"; ls macros/*.v; \
	  echo tests/xcheck/icg_model.sv; echo tests/probes/abort_smem_reset/top_probe_tb.sv; } > $(PROBE_DIR)/eco2.f
	$(MAKE) --no-print-directory probe-abort-run PROBE_RTL=eco2

eco2-sims: eco2-bench eco2-unit eco2-xcheck eco2-release-cases eco2-probe

# The full abort sweep: rst_smem_n across error 2, 3 and 5 at five clock phases. The inside monitor
# checks each event that the testbench derives at the ports against the design's own signals, which
# the testbench never reads; sign-off's bench runs the short form.
eco2-sweep-full: eco2-src
	@mkdir -p $(ECO2_BENCH_DIR)
	@{ $(call eco2_files,$(ECO2_SRC)/design.json,$(ECO2_SRC)/design.json); echo $(ECO2_SRC_ROOTED)/tb/srch_tb_inside.sv; } > $(ECO2_BENCH_DIR)/files_sweep.f
	$(call logged_run,eco2 abort_reset_sweep full,$(ECO2_BENCH_DIR)/abort_reset_sweep_full.log,$(SIM) $(SIM_OPTIONS) -f $(ECO2_BENCH_DIR)/files_sweep.f --top srch_tb --top srch_tb_inside --seed 1 +test=abort_reset_sweep +sweep=full +cases=$(ECO2_SRC_ROOTED)/tests/cases +period_ns=0.93,^BENCH PASS$$)

# Sign-off of the ECO, after the layout, the copy's checks and views, its simulations with the full
# sweep, and release 1.1's cases on its routed netlist
eco2-signoff: eco2-checks eco2-sims eco2-sweep-full eco2-release-cases-gate
	signoff run $(ECO2_SIGNOFF_CONFIG) -j 8 $(if $(RELEASE),--release) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT)

# CI: the ECO configuration's function checks on the twice-patched copy
eco2-ci: eco2-src
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/eco2-ci

# Picture of the ECO for the documents: new cells in red on the final placement
eco2-picture: eco2-layout
	DEF=$(ECO2_FINAL)/srch.def OUT=$(ECO2_DIR)/unit_boxes QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/unit_boxes.tcl > $(ECO2_DIR)/unit_boxes.log 2>&1 || { tail -20 $(ECO2_DIR)/unit_boxes.log; exit 1; }
	$(PYTHON_EXE) eco/eco1_picture.py $(ECO2_DIR)/unit_boxes $(ECO2_DIR)/reports/eco1_cells.rpt \
	  $(ECO2_DIR)/reports/eco1_start_cells.txt doc/images/eco2.png --eco "ECO 2" --start "release 1.1" \
	  --title "ECO 2 on the release 1.1 database, commit $$(git rev-parse --short HEAD)"

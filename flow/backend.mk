# Back end: scan stitching, clock tree, routing, finish and ECO, each from the last stage's database

.PHONY: eco-shift spares scan-stitch cts hold-shift route finish eco layout pictures

PYTHON_EXE ?= python3
FINAL_DIR = $(BUILD_DIR)/final
STAGE_COMMON = flow/load_design.tcl flow/stage_report.tcl flow/padding.tcl $(FUNC_SDC) $(SETTINGS)

# $(call pnr_stage,NAME) runs flow/NAME.tcl into NAME.log and prints its run time
define pnr_stage
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(($$(date +%s) - start)) s"
endef

# Spare islands, planned on the globally placed design; the stage writes the insertion list
SPARES_INPUTS = $(BUILD_DIR)/place.odb flow/spares.tcl flow/spare_plan.py $(STAGE_COMMON)
$(BUILD_DIR)/spares.sha: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$(SPARES_INPUTS))

$(BUILD_DIR)/spares.odb: $(BUILD_DIR)/spares.sha
	$(call pnr_stage,spares)
	@grep '^spares: [0-9]* islands' $(BUILD_DIR)/spares.log

spares: $(BUILD_DIR)/spares.odb

# Scan stitching, port buffers and design repair
SCAN_STITCH_INPUTS = $(BUILD_DIR)/spares.odb flow/scan_stitch.tcl $(STAGE_COMMON)
$(BUILD_DIR)/scan_stitch.sha: $(BUILD_DIR)/spares.odb FORCE
	$(call stamp,$(SCAN_STITCH_INPUTS))

$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/scan_stitch.sha
	$(call pnr_stage,scan_stitch)
	@tail -1 $(BUILD_DIR)/reports/scan_chains.rpt

scan-stitch: $(BUILD_DIR)/scan_stitch.odb

# Clock tree and repair at both corners
CTS_INPUTS = $(BUILD_DIR)/scan_stitch.odb flow/cts.tcl $(STAGE_COMMON)
$(BUILD_DIR)/cts.sha: $(BUILD_DIR)/scan_stitch.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha
	$(call pnr_stage,cts)
	@head -5 $(BUILD_DIR)/reports/cts_figures.rpt

cts: $(BUILD_DIR)/cts.odb

# Hold repair in scan shift mode
HOLD_SHIFT_INPUTS = $(BUILD_DIR)/cts.odb flow/hold_shift.tcl constraints/shift.sdc $(STAGE_COMMON)
$(BUILD_DIR)/hold_shift.sha: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$(HOLD_SHIFT_INPUTS))

$(BUILD_DIR)/hold_shift.odb: $(BUILD_DIR)/hold_shift.sha
	$(call pnr_stage,hold_shift)
	@head -5 $(BUILD_DIR)/reports/hold_shift_shift_figures.rpt

hold-shift: $(BUILD_DIR)/hold_shift.odb

# Global and detailed routing
ROUTE_INPUTS = $(BUILD_DIR)/hold_shift.odb flow/route.tcl flow/trunk_layers.tcl $(PRE_GLOBAL_ROUTE_TCL) $(STAGE_COMMON)
$(BUILD_DIR)/route.sha: $(BUILD_DIR)/hold_shift.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sha
	$(call pnr_stage,route)
	@head -5 $(BUILD_DIR)/reports/route_figures.rpt

route: $(BUILD_DIR)/route.odb

# Finish: filler, final database, DEF, netlist and parasitics, then the GDS
# The SRAMs have no layout in the kit, so they stay empty cells in the GDS.
FINISH_INPUTS = $(BUILD_DIR)/route.odb flow/finish.tcl flow/merge_gds.py $(STAGE_COMMON)
$(BUILD_DIR)/finish.sha: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$(FINISH_INPUTS))

# finish.tcl writes the merge's arguments from the flow settings
merge_gds = $(PYTHON_EXE) flow/merge_gds.py @$(FINAL_DIR)/merge_gds.args

$(FINAL_DIR)/srch.odb: $(BUILD_DIR)/finish.sha
	$(call pnr_stage,finish)
	$(merge_gds)

finish: $(FINAL_DIR)/srch.odb

# ECO on the routed database; it always rewrites the final files and the GDS
ECO_INPUTS = $(BUILD_DIR)/route.odb flow/finish.tcl flow/eco.tcl flow/trunk_layers.tcl flow/merge_gds.py $(PRE_GLOBAL_ROUTE_TCL) $(STAGE_COMMON)
$(BUILD_DIR)/eco.sha: $(FINAL_DIR)/srch.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(BUILD_DIR)/reports/eco_figures.rpt: $(BUILD_DIR)/eco.sha
	$(call pnr_stage,eco)
	$(merge_gds)
	@head -5 $@

eco: $(BUILD_DIR)/reports/eco_figures.rpt

# A second round for hold in scan shift mode, on the functional round's database
ECO_SHIFT_INPUTS = $(BUILD_DIR)/reports/eco_figures.rpt $(ECO_INPUTS) constraints/shift.sdc
$(BUILD_DIR)/eco_shift.sha: $(BUILD_DIR)/reports/eco_figures.rpt FORCE
	$(call stamp,$(ECO_SHIFT_INPUTS))

$(BUILD_DIR)/reports/eco_shift_figures.rpt: $(BUILD_DIR)/eco_shift.sha
	@start=$$(date +%s); \
	ECO_MODE=shift $(PNR) flow/eco.tcl > $(BUILD_DIR)/eco_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/eco_shift.log; exit 1; }; \
	echo "eco_shift: $$(($$(date +%s) - start)) s"
	$(merge_gds)
	@head -5 $@

eco-shift: $(BUILD_DIR)/reports/eco_shift_figures.rpt

layout: eco eco-shift

# Layout pictures for the documents. The routed picture is drawn from the final DEF without its
# supply wiring.
OPENROAD ?= openroad
define picture
	awk '/^SPECIALNETS/{skip=1} !skip{print} /^END SPECIALNETS/{skip=0}' $(1) > $(BUILD_DIR)/picture.def
	DEF=$(BUILD_DIR)/picture.def IMAGE=$(CURDIR)/$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
endef

# The unit picture: the final placement with each top-level unit's cells in a color of its own
PYTHON_EXE ?= python3
pictures: $(FINAL_DIR)/srch.odb
	DEF=$(FINAL_DIR)/srch.def OUT=$(BUILD_DIR)/unit_boxes QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/unit_boxes.tcl > $(BUILD_DIR)/unit_boxes.log 2>&1 || { tail -20 $(BUILD_DIR)/unit_boxes.log; exit 1; }
	$(PYTHON_EXE) flow/unit_picture.py $(BUILD_DIR)/unit_boxes doc/images/units.png --title "srch, final placement at commit $$(git rev-parse --short HEAD)"
	$(call picture,$(FINAL_DIR)/srch.def,doc/images/routed.png)

# Hand-off views of the final database: abstract and pin order, a timing model per corner, and copies of
# the final files, the constraints and the rule-compliance report. Like own-checks, it takes the final
# database as the layout stage left it.
VIEWS_DIR = $(BUILD_DIR)/views
SPARE_LIST ?= $(BUILD_DIR)/spares/insertion.csv
# SPARE_CHANGES names the change list of a metal-only change, whose used spares the spare view marks
SPARE_CHANGES ?=
VIEW_CORNERS = slow fast
VIEWS_INPUTS = $(FINAL_DIR)/srch.odb $(FINAL_DIR)/srch.spef $(FINAL_DIR)/srch.def $(SPARE_LIST) $(SPARE_CHANGES) flow/views.tcl \
  flow/spare_view.py checks/rules_report.tcl $(FUNC_SDC) $(SETTINGS)
VIEWS = $(addprefix $(VIEWS_DIR)/srch,.lef _pins.csv $(VIEW_CORNERS:%=_%.lib) .gds .v .spef _func.sdc _shift.sdc \
  _rules.rpt _spares.csv)

.PHONY: views

$(BUILD_DIR)/views.sha: FORCE
	$(call stamp,$(VIEWS_INPUTS))

# $(call view_run,VIEW) runs flow/views.tcl for one view into views_VIEW.log and prints its run time
define view_run
	@mkdir -p $(VIEWS_DIR)
	@start=$$(date +%s); \
	VIEW=$(1) $(PNR) flow/views.tcl > $(BUILD_DIR)/views_$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/views_$(1).log; exit 1; }; \
	echo "views $(1): $$(($$(date +%s) - start)) s"
endef

$(VIEWS_DIR)/srch.lef $(VIEWS_DIR)/srch_pins.csv &: $(BUILD_DIR)/views.sha
	$(call view_run,abstract)

# The timing model is written from the functional constraints without their set_driving_cell line
$(BUILD_DIR)/views_model.sdc: $(BUILD_DIR)/views.sha
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@
	@if grep -n 'set_driving_cell' $@; then echo "views: set_driving_cell left in $@"; rm $@; exit 1; fi

$(VIEWS_DIR)/srch_%.lib: $(BUILD_DIR)/views.sha $(BUILD_DIR)/views_model.sdc
	$(call view_run,$*)

$(addprefix $(VIEWS_DIR)/srch.,gds v spef): $(VIEWS_DIR)/srch.%: $(FINAL_DIR)/srch.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The functional view is the constraints that the layout was made with
$(VIEWS_DIR)/srch_func.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/srch_shift.sdc: constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/srch_rules.rpt: $(BUILD_DIR)/views.sha
	@$(MAKE) --no-print-directory rules-report
	cp $(CHECKS_DIR)/rules_report.rpt $@

# Spare cells of the final DEF with their islands and clocks from the insertion list
$(VIEWS_DIR)/srch_spares.csv: $(BUILD_DIR)/views.sha
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) flow/spare_view.py $(FINAL_DIR)/srch.def $(SPARE_LIST) $@ $(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES))

views: $(VIEWS)
	@echo "views: $(words $(VIEWS)) files in $(VIEWS_DIR)"

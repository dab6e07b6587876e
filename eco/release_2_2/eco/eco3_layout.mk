# ECO 3 layout: the change list wired from spares on release 2.1's final database, in metal alone

ECO3_DIR = $(CURDIR)/build/eco3
ECO3_FINAL = $(ECO3_DIR)/final
ECO3_LAYOUT_ENV = ECO_START_DIR=$(CURDIR)/$(BUILD_DIR) BUILD_DIR=$(ECO3_DIR)
ECO3_SCRIPTS = eco/eco3_settings.tcl flow/settings.tcl flow/load_design.tcl

# $(call eco3_stage,NAME) runs eco/NAME.tcl into build/eco3/NAME.log and prints its run time
define eco3_stage
	@mkdir -p $(ECO3_DIR)
	@start=$$(date +%s); \
	$(ECO3_LAYOUT_ENV) $(PNR) eco/$(1).tcl > $(ECO3_DIR)/$(1).log 2>&1 || { tail -20 $(ECO3_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(($$(date +%s) - start)) s"
endef

$(ECO3_DIR)/eco3_edit.sha: $(FINAL_DIR)/srch.odb FORCE
	@mkdir -p $(ECO3_DIR)
	$(call stamp,$(FINAL_DIR)/srch.odb eco/eco3_changes.csv eco/eco3_edit.tcl $(ECO3_SCRIPTS))

$(ECO3_DIR)/eco3_edit.def: $(ECO3_DIR)/eco3_edit.sha
	$(call eco3_stage,eco3_edit)
	@grep '^eco3:' $(ECO3_DIR)/eco3_edit.log

$(ECO3_DIR)/eco3_route.sha: $(ECO3_DIR)/eco3_edit.def FORCE
	$(call stamp,$(ECO3_DIR)/eco3_edit.def eco/eco3_route.tcl $(ECO3_SCRIPTS))

$(ECO3_DIR)/eco3_route.def: $(ECO3_DIR)/eco3_route.sha
	$(call eco3_stage,eco3_route)
	@grep '^eco3:' $(ECO3_DIR)/eco3_route.log

$(ECO3_DIR)/eco3_routed.sha: $(ECO3_DIR)/eco3_route.def FORCE
	$(call stamp,$(ECO3_DIR)/eco3_edit.def $(ECO3_DIR)/eco3_route.def eco/eco3_splice.py eco/eco3_import.tcl)

$(ECO3_DIR)/eco3_routed.odb: $(ECO3_DIR)/eco3_routed.sha
	python3 eco/eco3_splice.py $(ECO3_DIR)/eco3_edit.def $(ECO3_DIR)/eco3_route.def \
	  $(ECO3_DIR)/reports/eco3_nets.txt $(ECO3_DIR)/eco3_routed.def
	$(call eco3_stage,eco3_import)

$(ECO3_DIR)/eco3_finish.sha: $(ECO3_DIR)/eco3_routed.odb FORCE
	$(call stamp,$(ECO3_DIR)/eco3_routed.def eco/eco3_finish.tcl flow/stage_report.tcl flow/padding.tcl constraints/func.sdc $(ECO3_SCRIPTS))

# The targets check reads the placed design for the starting utilization and the spare insertion list,
# which the ECO keeps from the release, so the release's files stand in the ECO's folder
$(ECO3_FINAL)/srch.odb: $(ECO3_DIR)/eco3_finish.sha
	$(call eco3_stage,eco3_finish)
	$(PYTHON_EXE) flow/merge_gds.py @$(ECO3_FINAL)/merge_gds.args
	cp $(BUILD_DIR)/place.def $(ECO3_DIR)/place.def
	rm -rf $(ECO3_DIR)/spares && mkdir -p $(ECO3_DIR)/spares && cp $(BUILD_DIR)/spares/insertion.csv $(ECO3_DIR)/spares/
	@head -6 $(ECO3_DIR)/reports/eco3_figures.rpt

eco3-layout: $(ECO3_FINAL)/srch.odb
.PHONY: eco3-layout

# The finish stage writes the other final files with the database
$(ECO3_FINAL)/srch.def $(ECO3_FINAL)/srch.v $(ECO3_FINAL)/srch.spef $(ECO3_FINAL)/srch.gds: $(ECO3_FINAL)/srch.odb ;

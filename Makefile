# Clifden-SRCH build

include tools/tools.mk

BUILD_DIR ?= build/srch
export BUILD_DIR

RTL ?= $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl

.PHONY: all synth floorplan pdn scan place check-floorplan ci-flow clean-flow FORCE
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
SYNTH_INPUTS = $(RTL) constraints/func.sdc tools/synth.tcl $(SETTINGS)
$(BUILD_DIR)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha
	$(SYNTH) $(BUILD_DIR)/synth $(RTL) > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	cp $(BUILD_DIR)/synth/synth.v $@

synth: $(BUILD_DIR)/synth.v

# Floorplan, with the manufacturability rules
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v constraints/func.sdc flow/floorplan.tcl flow/rules.tcl flow/padding.tcl $(SETTINGS)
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
PLACE_INPUTS = $(BUILD_DIR)/scan.odb constraints/func.sdc flow/place.tcl flow/padding.tcl $(SETTINGS)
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

clean-flow:
	rm -rf $(BUILD_DIR)

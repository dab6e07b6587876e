# Hand-off of ECO 3 (release 2.2): views of the ECO database, the masks that change and the picture

ECO3_DIR ?= $(CURDIR)/build/eco3
ECO3_CHANGES ?= eco/eco3_changes.csv
ECO3_VIEWS_DIR = $(ECO3_DIR)/views
ECO3_FINAL_FILES = $(addprefix $(ECO3_DIR)/final/srch.,odb def v spef gds)

# Release 2.1, on whose final database the ECO is made
START_FINAL_DIR = $(FINAL_DIR)
START_VIEWS_DIR = $(VIEWS_DIR)

.PHONY: eco3-views eco3-views-check eco3-masks eco3-picture

# The views target of this Makefile on the ECO's folder. The final files are taken as they are, so
# the views never rebuild the layout, and the spares keep release 2.1's insertion list.
ECO3_VIEWS_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO3_DIR) SPARE_LIST=$(abspath $(SPARE_LIST)) \
  SPARE_CHANGES=$(ECO3_CHANGES) $(foreach file,$(ECO3_FINAL_FILES),-o $(file))

eco3-views: $(ECO3_FINAL_FILES) $(ECO3_CHANGES)
	$(ECO3_VIEWS_MAKE) views

# The views check with the used spares held against the change list and both DEFs, and the abstract
# held to release 2.1's in size, pins and every obstruction layer but M1 to M4
eco3-views-check: eco3-views $(START_VIEWS_DIR)/srch.lef
	$(call checked_run,$(ECO3_DIR)/checks/views_check.log,$(PYTHON_EXE) checks/views_check.py $(ECO3_VIEWS_DIR) \
	  $(ECO3_DIR)/final/srch.def $(SPARE_LIST) --changes $(ECO3_CHANGES) --start-def $(START_FINAL_DIR)/srch.def \
	  --held-abstract $(START_VIEWS_DIR)/srch.lef,views check|[[:space:]])

# Masks that change: the two GDS files compared layer by layer. The change is planned on M1 to M4 and
# V1 to V3, and a difference on any other layer fails.
ECO3_OPEN_MASKS = M1 V1 M2 V2 M3 V3 M4
ECO3_MASKS_REPORT = $(ECO3_VIEWS_DIR)/srch_masks.csv

eco3-masks: $(ECO3_DIR)/final/srch.gds $(START_FINAL_DIR)/srch.gds
	@mkdir -p $(ECO3_VIEWS_DIR)
	$(call checked_run,$(ECO3_DIR)/checks/masks.log,$(PYTHON_EXE) checks/mask_diff.py $(START_FINAL_DIR)/srch.gds \
	  $(ECO3_DIR)/final/srch.gds --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --open $(ECO3_OPEN_MASKS) \
	  --report $(ECO3_MASKS_REPORT) --jobs 4,masks)

# Picture of the change for the documents
ECO3_PICTURE ?= doc/images/eco3.png
ECO3_PICTURE_LEFS = $(shell echo 'source flow/settings.tcl; foreach lef [concat [list $$tech_lef] $$cell_lefs $$macro_lefs] { puts "--lef $$lef" }' | tclsh)

eco3-picture: $(ECO3_DIR)/final/srch.def $(START_FINAL_DIR)/srch.def $(ECO3_CHANGES)
	$(PYTHON_EXE) eco/eco3_picture.py $(ECO3_PICTURE) --changes $(ECO3_CHANGES) --start $(START_FINAL_DIR)/srch.def \
	  --eco $(ECO3_DIR)/final/srch.def $(ECO3_PICTURE_LEFS) --title "ECO 3 on the release 2.1 database, commit $$(git rev-parse --short HEAD)"

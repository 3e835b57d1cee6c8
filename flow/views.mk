# Hand-off views

ifndef FINAL_DIR
$(error flow/views.mk must be included after flow/physical.mk)
endif

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_STAMPS := $(VIEWS_WORK)/stamps
VIEW_CORNERS := SS FF
VIEWS_SDC := $(VIEWS_WORK)/func_model.sdc
FINAL_DB := $(FINAL_DIR)/$(DESIGN_TOP).odb

VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEWS_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEWS_COPIES := $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc $(VIEWS_DIR)/pin_order.csv
VIEWS_FILES := $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_COPIES)

VIEWS_ENV = PLATFORM_DIR=$(ASAP7_DIR) DESIGN_TOP=$(DESIGN_TOP) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_SDC=$(VIEWS_SDC)

# A view is redone only when the content of an input changed, as in the layout stages.
views_content = $(addprefix $(VIEWS_STAMPS)/,$(addsuffix .md5,$(1)))

$(VIEWS_STAMPS)/%.md5: % views-always
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: views views-always check-views
views-always:

define view_session
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "views.tcl: $(1), log in $(VIEWS_WORK)/logs/$(1).log"
	$(VIEWS_ENV) VIEW=$(1) $(PNR) $(PHYSICAL_FLOW)/views.tcl 2>&1 | tee $(VIEWS_WORK)/logs/$(1).log \
		| { grep --line-buffered -E '^views: |Error|ERROR' || true; }
endef

# Drop the driving cells from the functional constraints, so that no arc of a model counts a driver's delay.
# The top times the block behind its own drivers.
$(VIEWS_SDC): $(call views_content,$(FUNC_SDC))
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(FUNC_SDC) > $@
	@if grep -n 'set_driving_cell' $@; then echo "views: FAIL, a driving cell is left in $@"; exit 1; fi

# abstract
$(VIEWS_LEF): $(call views_content,$(PHYSICAL_FLOW)/views.tcl $(FINAL_DB))
	$(call view_session,abstract)

# timing models, one session a corner
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(call views_content,$(PHYSICAL_FLOW)/views.tcl $(PHYSICAL_FLOW)/corners.tcl \
		$(LIBRARY_INPUTS) $(FINAL_DB) $(VIEWS_SDC))
	$(call view_session,$*)

# constraints by mode and the pin order
$(VIEWS_DIR)/func.sdc: $(FUNC_SDC)
	cp $< $@

$(VIEWS_DIR)/shift.sdc: $(SHIFT_SDC)
	cp $< $@

$(VIEWS_DIR)/pin_order.csv: $(FLOORPLAN_DIR)/pin_order.csv
	cp $< $@

$(VIEWS_DIR)/MANIFEST.txt: $(VIEWS_FILES)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) > $(@F)
	@echo "views: $(words $(VIEWS_FILES)) files listed in $@"

views: $(VIEWS_DIR)/MANIFEST.txt

# The kit's sequential library of each corner gives the operating conditions that a model must carry.
VIEWS_KIT_LIBERTY = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib

check-views: $(VIEWS_DIR)/MANIFEST.txt
	$(PYTHON) scripts/check_views.py --top $(DESIGN_TOP) --netlist $(FINAL_DIR)/$(DESIGN_TOP).v \
		--def $(FINAL_DIR)/$(DESIGN_TOP).def --lef $(VIEWS_LEF) \
		$(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib \
			--kit-liberty $(corner)=$(call VIEWS_KIT_LIBERTY,$(corner)))

clean::
	rm -rf $(VIEWS_DIR)

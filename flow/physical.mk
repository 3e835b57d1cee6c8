# Physical design stages

include tools/physical_tools.mk

PHYSICAL_FLOW := flow
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
PHYSICAL_STAMPS := $(BUILD)/physical/stamps

DESIGN_TOP ?= coua_eqa
FUNC_SDC ?= constraints/func.sdc
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# The equivalence check takes the placed netlist, which carries the scan chains.
EQUIV_NETLIST ?= $(PLACE_DIR)/placed.v
EQUIV_SCAN ?= 1

PHYSICAL_ENV := PLATFORM_DIR=$(ASAP7_DIR) DESIGN_TOP=$(DESIGN_TOP) DESIGN_NETLIST=$(SYNTH_NETLIST) \
	DESIGN_SDC=$(FUNC_SDC) FLOORPLAN_DIR=$(FLOORPLAN_DIR) PLACE_DIR=$(PLACE_DIR)

# A stage depends on the content of its inputs through these stamps, so it is redone
# only when an input really changed, and a saved database restarts the run from there.
content = $(addprefix $(PHYSICAL_STAMPS)/,$(addsuffix .md5,$(1)))

$(PHYSICAL_STAMPS)/%.md5: % physical-always
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: physical-always floorplan place check-floorplan check-floorplan-only check-placement
physical-always:

LIBRARY_INPUTS := $(PHYSICAL_FLOW)/library.tcl $(PHYSICAL_FLOW)/settings/library.tcl
# settings of the stages after placement leave the floorplan alone
BACK_SETTINGS := $(PHYSICAL_FLOW)/settings/cts.tcl $(PHYSICAL_FLOW)/settings/finish.tcl
GEOMETRY_INPUTS := $(PHYSICAL_FLOW)/layout_data.py $(filter-out $(BACK_SETTINGS),$(wildcard $(PHYSICAL_FLOW)/settings/*.tcl)) \
	$(SYNTH_NETLIST)

# outline and macro slots
$(FLOORPLAN_DIR)/geometry.json $(FLOORPLAN_DIR)/geometry.tcl &: \
		$(call content,$(PHYSICAL_FLOW)/floorplan.py $(GEOMETRY_INPUTS))
	@mkdir -p $(FLOORPLAN_DIR)
	$(PYTHON) $(PHYSICAL_FLOW)/floorplan.py --netlist $(SYNTH_NETLIST) --top $(DESIGN_TOP) \
		--platform $(ASAP7_DIR) --settings $(PHYSICAL_FLOW)/settings \
		--json $(FLOORPLAN_DIR)/geometry.json --tcl $(FLOORPLAN_DIR)/geometry.tcl

# pin positions
$(FLOORPLAN_DIR)/pins.tcl: $(call content,$(PHYSICAL_FLOW)/pins.py $(GEOMETRY_INPUTS) $(FLOORPLAN_DIR)/geometry.json)
	$(PYTHON) $(PHYSICAL_FLOW)/pins.py --netlist $(SYNTH_NETLIST) --top $(DESIGN_TOP) \
		--platform $(ASAP7_DIR) --settings $(PHYSICAL_FLOW)/settings \
		--geometry $(FLOORPLAN_DIR)/geometry.json --tcl $@

# layout stages, each from the database of the one before
define layout_stage
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(1)): running, log in $(2)"
	$(PHYSICAL_ENV) $(PNR) $(1) 2>&1 | tee $(2) | { grep --line-buffered -E '^[a-z]+: |Error|ERROR' || true; }
endef

$(FLOORPLAN_DIR)/1_floorplan.odb $(FLOORPLAN_DIR)/pin_order.csv &: $(call content,$(PHYSICAL_FLOW)/floorplan.tcl \
		$(LIBRARY_INPUTS) $(PHYSICAL_FLOW)/settings/floorplan.tcl $(SYNTH_NETLIST) $(FUNC_SDC) \
		$(FLOORPLAN_DIR)/geometry.tcl $(FLOORPLAN_DIR)/pins.tcl)
	$(call layout_stage,$(PHYSICAL_FLOW)/floorplan.tcl,$(FLOORPLAN_DIR)/logs/1_floorplan.log)

$(FLOORPLAN_DIR)/2_scan_swap.odb $(FLOORPLAN_DIR)/scan_excluded.txt &: $(call content,$(PHYSICAL_FLOW)/scan_swap.tcl \
		$(LIBRARY_INPUTS) $(PHYSICAL_FLOW)/settings/scan.tcl $(FLOORPLAN_DIR)/1_floorplan.odb)
	$(call layout_stage,$(PHYSICAL_FLOW)/scan_swap.tcl,$(FLOORPLAN_DIR)/logs/2_scan_swap.log)

$(FLOORPLAN_DIR)/3_pdn.odb: $(call content,$(PHYSICAL_FLOW)/pdn.tcl $(LIBRARY_INPUTS) $(PHYSICAL_FLOW)/settings/pdn.tcl \
		$(PHYSICAL_FLOW)/settings/floorplan.tcl $(FLOORPLAN_DIR)/2_scan_swap.odb)
	$(call layout_stage,$(PHYSICAL_FLOW)/pdn.tcl,$(FLOORPLAN_DIR)/logs/3_pdn.log)

# spare cell groups, in a layout whose make sets SPARE_CELLS = 1
SPARE_CELLS ?= 0
ifeq ($(SPARE_CELLS),1)
SPARE_GRID := $(FLOORPLAN_DIR)/spare_grid.tcl
SPARE_LIST := $(PLACE_DIR)/spare_cells.txt

$(SPARE_GRID) $(FLOORPLAN_DIR)/spare_grid.json &: $(call content,$(PHYSICAL_FLOW)/spare_grid.py \
		$(PHYSICAL_FLOW)/layout_data.py $(PHYSICAL_FLOW)/settings/place.tcl $(FLOORPLAN_DIR)/geometry.json)
	$(PYTHON) $(PHYSICAL_FLOW)/spare_grid.py --geometry $(FLOORPLAN_DIR)/geometry.json \
		--settings $(PHYSICAL_FLOW)/settings --tcl $(SPARE_GRID) --json $(FLOORPLAN_DIR)/spare_grid.json

$(PLACE_DIR)/4_place_initial.odb $(SPARE_LIST) &: private PHYSICAL_ENV += SPARE_GRID=$(SPARE_GRID) SPARE_LIST=$(SPARE_LIST)
endif

$(PLACE_DIR)/4_place_initial.odb $(SPARE_LIST) &: $(call content,$(PHYSICAL_FLOW)/place_initial.tcl $(LIBRARY_INPUTS) \
		$(PHYSICAL_FLOW)/settings/place.tcl $(PHYSICAL_FLOW)/settings/route.tcl $(FUNC_SDC) \
		$(FLOORPLAN_DIR)/3_pdn.odb $(if $(SPARE_GRID),$(PHYSICAL_FLOW)/spare_cells.tcl $(SPARE_GRID)))
	$(call layout_stage,$(PHYSICAL_FLOW)/place_initial.tcl,$(PLACE_DIR)/logs/4_place_initial.log)

$(PLACE_DIR)/5_scan_stitch.odb $(PLACE_DIR)/scan_chains.txt &: $(call content,$(PHYSICAL_FLOW)/scan_stitch.tcl \
		$(LIBRARY_INPUTS) $(PHYSICAL_FLOW)/settings/scan.tcl $(FUNC_SDC) $(FLOORPLAN_DIR)/scan_excluded.txt \
		$(PLACE_DIR)/4_place_initial.odb)
	$(call layout_stage,$(PHYSICAL_FLOW)/scan_stitch.tcl,$(PLACE_DIR)/logs/5_scan_stitch.log)

PLACED := $(PLACE_DIR)/placed.odb $(PLACE_DIR)/placed.def $(PLACE_DIR)/placed.v

$(PLACED) &: $(call content,$(PHYSICAL_FLOW)/place.tcl $(LIBRARY_INPUTS) $(PHYSICAL_FLOW)/settings/place.tcl \
		$(PHYSICAL_FLOW)/settings/route.tcl $(FUNC_SDC) $(PLACE_DIR)/5_scan_stitch.odb)
	$(call layout_stage,$(PHYSICAL_FLOW)/place.tcl,$(PLACE_DIR)/logs/6_place.log)

$(PLACE_DIR)/placed.png: $(call content,$(PHYSICAL_FLOW)/picture.tcl $(PLACE_DIR)/placed.def)
	$(PHYSICAL_ENV) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) $(PHYSICAL_FLOW)/picture.tcl \
		> $(PLACE_DIR)/logs/picture.log 2>&1
	@grep '^picture: ' $(PLACE_DIR)/logs/picture.log

floorplan: $(FLOORPLAN_DIR)/3_pdn.odb

place: $(PLACED) $(PLACE_DIR)/placed.png
	@cat $(PLACE_DIR)/reports/setup_summary.rpt

check-placement: $(PLACED)
	$(PHYSICAL_ENV) $(PNR) $(PHYSICAL_FLOW)/place_gate.tcl 2>&1 | tee $(PLACE_DIR)/logs/gate.log \
		| { grep --line-buffered -E '^gate: |Error' || true; }

check-floorplan: $(PLACED)
	@$(MAKE) --no-print-directory check-floorplan-only

# the check alone, on the placement as it stands
check-floorplan-only:
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --netlist $(SYNTH_NETLIST) \
		--top $(DESIGN_TOP) --platform $(ASAP7_DIR) --settings $(PHYSICAL_FLOW)/settings \
		--chains $(PLACE_DIR)/scan_chains.txt

# clock tree, routing and finishing
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINISH_DIR := $(BUILD)/finish
FINAL_DIR := $(BUILD)/final
SIGNOFF_DIR := $(BUILD)/signoff
SHIFT_SDC ?= constraints/shift.sdc
PYTHON_EXE ?= /opt/eda/bin/python3
ROUTE_STEP = global
TIMING_MODES := func shift
TIMING_CORNERS := SS TT FF

# options of the tree builder that only the place-and-route tool takes, set in tools/
CTS_TOOL_ARGS ?=

BACK_ENV = $(PHYSICAL_ENV) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CTS_DIR=$(CTS_DIR) ROUTE_DIR=$(ROUTE_DIR) \
	FINISH_DIR=$(FINISH_DIR) FINAL_DIR=$(FINAL_DIR) ROUTE_STEP=$(ROUTE_STEP) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'
TIMING_INPUTS := $(PHYSICAL_FLOW)/corners.tcl $(PHYSICAL_FLOW)/port_buffers.tcl $(LIBRARY_INPUTS) $(PHYSICAL_FLOW)/settings/cts.tcl \
	$(PHYSICAL_FLOW)/settings/route.tcl $(FUNC_SDC) $(SHIFT_SDC)

define back_stage
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(1)): running, log in $(2)"
	$(BACK_ENV) $(PNR) $(1) 2>&1 | tee $(2) | { grep --line-buffered -E '^[a-z_]+: |Error|ERROR' || true; }
endef

$(CTS_DIR)/7_cts.odb: $(call content,$(PHYSICAL_FLOW)/cts.tcl $(TIMING_INPUTS) $(PLACE_DIR)/placed.odb)
	$(call back_stage,$(PHYSICAL_FLOW)/cts.tcl,$(CTS_DIR)/logs/7_cts.log)

$(ROUTE_DIR)/8_global_route.odb: $(call content,$(PHYSICAL_FLOW)/route.tcl $(TIMING_INPUTS) $(CTS_DIR)/7_cts.odb)
	$(call back_stage,$(PHYSICAL_FLOW)/route.tcl,$(ROUTE_DIR)/logs/8_global_route.log)

# The router takes eight threads.
$(ROUTE_DIR)/9_route.odb $(ROUTE_DIR)/9_route.def: private ROUTE_STEP = detailed
$(ROUTE_DIR)/9_route.odb $(ROUTE_DIR)/9_route.def: private PNR_THREADS = 8
$(ROUTE_DIR)/9_route.odb $(ROUTE_DIR)/9_route.def &: $(call content,$(PHYSICAL_FLOW)/route.tcl $(TIMING_INPUTS) $(ROUTE_DIR)/8_global_route.odb)
	$(call back_stage,$(PHYSICAL_FLOW)/route.tcl,$(ROUTE_DIR)/logs/9_route.log)

FINISHED := $(FINISH_DIR)/$(DESIGN_TOP).odb $(FINISH_DIR)/$(DESIGN_TOP).def $(FINISH_DIR)/$(DESIGN_TOP).v \
	$(FINISH_DIR)/$(DESIGN_TOP).spef

$(FINISHED) &: $(call content,$(PHYSICAL_FLOW)/finish.tcl $(LIBRARY_INPUTS) $(PHYSICAL_FLOW)/settings/finish.tcl \
		$(ROUTE_DIR)/9_route.odb)
	$(call back_stage,$(PHYSICAL_FLOW)/finish.tcl,$(FINISH_DIR)/logs/10_finish.log)

# closure ECO on the routed layout, which writes the final database, DEF, netlist and SPEF
# The router takes eight threads, should the repair change a cell.
FINAL := $(FINAL_DIR)/$(DESIGN_TOP).odb $(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).v \
	$(FINAL_DIR)/$(DESIGN_TOP).spef

$(FINAL) &: private PNR_THREADS = 8
$(FINAL) &: $(call content,$(PHYSICAL_FLOW)/eco.tcl $(TIMING_INPUTS) $(PHYSICAL_FLOW)/settings/finish.tcl \
		$(PHYSICAL_FLOW)/settings/eco.tcl $(FINISHED))
	$(call back_stage,$(PHYSICAL_FLOW)/eco.tcl,$(FINAL_DIR)/logs/11_eco.log)

FINISH_SETTINGS := $(PHYSICAL_FLOW)/settings/finish.tcl $(PHYSICAL_FLOW)/settings/library.tcl

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(call content,$(PHYSICAL_FLOW)/gds.py $(PHYSICAL_FLOW)/layout_data.py $(FINISH_SETTINGS) \
		$(FINAL_DIR)/$(DESIGN_TOP).def)
	$(PYTHON_EXE) $(PHYSICAL_FLOW)/gds.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --platform $(ASAP7_DIR) \
		--settings $(PHYSICAL_FLOW)/settings --top $(DESIGN_TOP) --out $@ 2>&1 | tee $(FINAL_DIR)/logs/gds.log

$(FINAL_DIR)/$(DESIGN_TOP).png: $(call content,$(PHYSICAL_FLOW)/routed_picture.tcl $(FINISH_SETTINGS) \
		$(FINAL_DIR)/$(DESIGN_TOP).def)
	$(BACK_ENV) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) $(PHYSICAL_FLOW)/routed_picture.tcl \
		> $(FINAL_DIR)/logs/picture.log 2>&1
	@grep '^picture: ' $(FINAL_DIR)/logs/picture.log

$(FINAL_DIR)/$(DESIGN_TOP)_layout.png: $(call content,$(PHYSICAL_FLOW)/layout_picture.tcl $(FINISH_SETTINGS) \
		$(FINAL_DIR)/$(DESIGN_TOP).def)
	$(BACK_ENV) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) $(PHYSICAL_FLOW)/layout_picture.tcl \
		> $(FINAL_DIR)/logs/layout_picture.log 2>&1
	@grep '^picture: ' $(FINAL_DIR)/logs/layout_picture.log

.PHONY: cts global-route route finish eco final check-clocks check-hold-tt check-hold-buffers check-vt check-utilization \
	check-layout timing-check

cts: $(CTS_DIR)/7_cts.odb
	@cat $(CTS_DIR)/reports/tns.rpt

global-route: $(ROUTE_DIR)/8_global_route.odb
	@cat $(ROUTE_DIR)/reports/stages.rpt

route: $(ROUTE_DIR)/9_route.odb
	@cat $(ROUTE_DIR)/reports/stages.rpt

finish: $(FINISHED)

eco: $(FINAL)
	@cat $(FINAL_DIR)/reports/eco.rpt

final: $(FINAL) $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).png $(FINAL_DIR)/$(DESIGN_TOP)_layout.png

# own checks on the routed layout, each corner and mode in a session of its own
CHECK_ENV = $(BACK_ENV) CLOCK_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb CLOCK_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef

check-clocks: $(FINAL)
	@status=0; for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
		$(CHECK_ENV) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(PNR) scripts/clock_report.tcl 2>&1 \
			| tee $(FINAL_DIR)/logs/clock_$${mode}_$${corner}.log | grep -E '^clock_report: |Error' || status=1; \
	done; done; exit $$status

check-hold-tt: $(FINAL)
	@status=0; for mode in $(TIMING_MODES); do \
		$(CHECK_ENV) CLOCK_MODE=$$mode $(PNR) scripts/hold_tt.tcl 2>&1 \
			| tee $(FINAL_DIR)/logs/hold_tt_$$mode.log | grep -E '^hold_tt: |Error' || status=1; \
	done; exit $$status

$(FINAL_DIR)/reports/hold_buffers.rpt: $(call content,scripts/hold_buffers.tcl $(FINAL))
	$(CHECK_ENV) $(PNR) scripts/hold_buffers.tcl 2>&1 | tee $(FINAL_DIR)/logs/hold_buffers.log \
		| grep -E '^hold_buffers: |Error'

check-hold-buffers: $(FINAL_DIR)/reports/hold_buffers.rpt
	@tail -n 2 $<

check-vt: $(FINAL)
	$(PYTHON) scripts/vt_share.py --def $(FINAL_DIR)/$(DESIGN_TOP).def

check-utilization: $(FINAL)
	$(PYTHON) scripts/utilization.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --platform $(ASAP7_DIR) \
		--settings $(PHYSICAL_FLOW)/settings

check-layout: check-clocks check-hold-tt check-hold-buffers check-vt check-utilization

# sign-off's timing groups on the final layout
timing-check: $(FINAL) $(FINAL_DIR)/$(DESIGN_TOP).gds
	signoff run signoff/$(DESIGN_TOP).toml --only slack,electrical,clocks --out $(SIGNOFF_DIR)/timing-check

clean::
	rm -rf $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINISH_DIR) $(FINAL_DIR) $(PHYSICAL_STAMPS)

# spare cell state after every stage, and the spare report on the final layout
ifeq ($(SPARE_CELLS),1)
SPARE_DIR := $(BUILD)/spare_report
SPARE_STAGES := 4_place_initial:$(PLACE_DIR)/4_place_initial.odb 5_scan_stitch:$(PLACE_DIR)/5_scan_stitch.odb \
	6_place:$(PLACE_DIR)/placed.odb 7_cts:$(CTS_DIR)/7_cts.odb 8_global_route:$(ROUTE_DIR)/8_global_route.odb \
	9_route:$(ROUTE_DIR)/9_route.odb 10_finish:$(FINISH_DIR)/$(DESIGN_TOP).odb 11_eco:$(FINAL_DIR)/$(DESIGN_TOP).odb
SPARE_STATES := $(foreach stage,$(SPARE_STAGES),$(SPARE_DIR)/state_$(firstword $(subst :, ,$(stage))).txt)

define spare_state_rule
$(SPARE_DIR)/state_$(1).txt: $(call content,$(PHYSICAL_FLOW)/spare_state.tcl $(SPARE_GRID) $(FUNC_SDC) $(2))
	@mkdir -p $(SPARE_DIR)/logs
	$(PHYSICAL_ENV) SPARE_GRID=$(SPARE_GRID) SPARE_STAGE=$(1) SPARE_STAGE_DB=$(2) FUNC_SDC=$(FUNC_SDC) \
		SPARE_STATE=$$@.partial $(PNR) $(PHYSICAL_FLOW)/spare_state.tcl > $(SPARE_DIR)/logs/state_$(1).log 2>&1 \
		|| { tail -n 20 $(SPARE_DIR)/logs/state_$(1).log; exit 1; }
	@grep '^spare_state: ' $(SPARE_DIR)/logs/state_$(1).log
	@mv $$@.partial $$@
endef
$(foreach stage,$(SPARE_STAGES),$(eval $(call spare_state_rule,$(firstword $(subst :, ,$(stage))),$(lastword $(subst :, ,$(stage))))))

# picture of the final layout with the spare groups alone beside the macros
$(SPARE_DIR)/spare_groups.png: $(call content,$(PHYSICAL_FLOW)/spare_picture.tcl $(FINISH_SETTINGS) \
		$(FINAL_DIR)/$(DESIGN_TOP).def)
	@mkdir -p $(SPARE_DIR)/logs
	$(PHYSICAL_ENV) SPARE_PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def SPARE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) $(PHYSICAL_FLOW)/spare_picture.tcl > $(SPARE_DIR)/logs/picture.log 2>&1
	@grep '^picture: ' $(SPARE_DIR)/logs/picture.log

# the spare report on every stage, its figures from the last, and the spare list for the hand-off
$(SPARE_DIR)/spare_report.rpt $(SPARE_DIR)/spare_cells.csv &: $(call content,scripts/spare_report.py $(SPARE_LIST) \
		$(SPARE_STATES) $(FINAL_DIR)/$(DESIGN_TOP).def)
	$(PYTHON) scripts/spare_report.py --list $(SPARE_LIST) --state $(SPARE_STATES) \
		--def $(FINAL_DIR)/$(DESIGN_TOP).def --report $(SPARE_DIR)/spare_report.rpt --csv $(SPARE_DIR)/spare_cells.csv \
		> $(SPARE_DIR)/logs/spare_report.log 2>&1 || { grep -E 'FAIL' $(SPARE_DIR)/logs/spare_report.log; exit 1; }
	@tail -n 2 $(SPARE_DIR)/logs/spare_report.log

# the same report through placement alone, for CI
SPARE_PLACED_STATES := $(filter %/state_4_place_initial.txt %/state_5_scan_stitch.txt %/state_6_place.txt,$(SPARE_STATES))

$(SPARE_DIR)/spare_report_placed.rpt: $(call content,scripts/spare_report.py $(SPARE_LIST) $(SPARE_PLACED_STATES) \
		$(PLACE_DIR)/placed.def)
	$(PYTHON) scripts/spare_report.py --list $(SPARE_LIST) --state $(SPARE_PLACED_STATES) --def $(PLACE_DIR)/placed.def \
		--report $@ > $(SPARE_DIR)/logs/spare_report_placed.log 2>&1 \
		|| { grep -E 'FAIL' $(SPARE_DIR)/logs/spare_report_placed.log; exit 1; }
	@tail -n 2 $(SPARE_DIR)/logs/spare_report_placed.log

.PHONY: spare-cells spare-placed
spare-cells: $(SPARE_DIR)/spare_report.rpt $(SPARE_DIR)/spare_groups.png
spare-placed: $(SPARE_DIR)/spare_report_placed.rpt
endif

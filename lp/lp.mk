# Release 1.5: the low-power configuration coua_eqa_lp, with the snapshot macros' clocks gated

# Sources: release 1.4's, that is release 1.1's patches and the clamp interrupt's, then the gates' own patch.
LP_NAME := lp
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(IRQ_PATCHES) lp/rtl.patch
LP_RTL_LIST := $(LP_SRC)/files.f

.PHONY: lp-src

$(LP_SRC)/applied: $(LP_PATCHES) $(shell find $(ECO_COPIED) -type f)
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp -r --parents $(ECO_COPIED) $(LP_SRC)
	@for patch in $(LP_PATCHES); do \
		echo "lp: applying $$patch"; \
		patch -d $(LP_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "lp: FAIL, $$patch does not apply"; exit 1; }; \
	done
	sed -e 's@//.*@@' -e '/^[[:space:]]*$$/d' -e 's@^@$(LP_SRC)/@' rtl/files.f > $(LP_RTL_LIST)
	@touch $@

lp-src: $(LP_SRC)/applied

# The layout is a production base of its own, at the base's floorplan, pins, grid, clock structure, spare grid
# and hold plan. It runs the release's make targets in a make of its own, with the stage scripts copied and
# the base's settings, then the gates' settings, added after the release's own.
LP_BUILD ?= $(LP_DIR)
LP_FLOW := $(LP_BUILD)/flow
LP_SETTINGS := $(wildcard spare/settings/*.tcl lp/settings/*.tcl)

$(LP_FLOW)/copied: $(wildcard flow/*.tcl flow/*.py flow/settings/*.tcl) $(LP_SETTINGS)
	@mkdir -p $(LP_FLOW)/settings
	@for file in flow/*.tcl flow/*.py; do \
		cmp -s $$file $(LP_FLOW)/$${file#flow/} || cp $$file $(LP_FLOW)/$${file#flow/}; \
	done
	@for file in flow/settings/*.tcl; do \
		name=$$(basename $$file); \
		{ cat $$file; \
		  for extra in spare/settings/$$name lp/settings/$$name; do \
			if [ -f $$extra ]; then echo; cat $$extra; fi; \
		  done; \
		} > $(LP_FLOW)/settings/$$name.new; \
		if cmp -s $(LP_FLOW)/settings/$$name.new $(LP_FLOW)/settings/$$name; then \
			rm $(LP_FLOW)/settings/$$name.new; \
		else \
			mv $(LP_FLOW)/settings/$$name.new $(LP_FLOW)/settings/$$name; \
			echo "lp: settings/$$name of the low-power layout written"; \
		fi; \
	done
	@for file in $(LP_SETTINGS); do \
		test -f flow/settings/$$(basename $$file) || { echo "lp: FAIL, $$file has no release settings file"; exit 1; }; \
	done
	@touch $@

LP_VARS := BUILD=$(LP_BUILD) PHYSICAL_FLOW=$(LP_FLOW) RTL_LIST=$(LP_RTL_LIST) RESET_RTL_LIST=$(LP_RTL_LIST) \
	SPARE_CELLS=1 SPARE_LIST=$(LP_BUILD)/place/spare_cells.txt SPARE_STATE=$(LP_BUILD)/spare_report/state_11_eco.txt \
	SPARE_DEF=$(LP_BUILD)/final/$(DESIGN_TOP).def SPARE_FAULTS_DIR=$(LP_BUILD)/spare_report/faults
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

.PHONY: lp-prepare lp-build lp-placement-checks

lp-prepare: $(LP_SRC)/applied $(LP_FLOW)/copied

# any release target on the low-power layout, for example make lp-place
lp-%: lp-prepare
	$(LP_MAKE) $*

# the spare report on the final state and DEF alone, as built
.PHONY: lp-spare-report-final

lp-spare-report-final:
	$(PYTHON) scripts/spare_report.py --list $(LP_BUILD)/place/spare_cells.txt \
		--state $(LP_BUILD)/spare_report/state_11_eco.txt --def $(LP_BUILD)/final/$(DESIGN_TOP).def \
		--report $(LP_BUILD)/spare_report/spare_report_final.rpt

# layout, views, hand-off folder and spare report
lp-build: lp-prepare
	$(LP_MAKE) -j 1 synth final views spare-cells

# placement with its supply gate, floorplan and scan checks and the spare report so far, for CI
lp-placement-checks: lp-prepare
	$(LP_MAKE) place check-placement check-floorplan spare-placed

# Each SRAM clock pin must hang on its own buffer behind its own clock gate beside the pin. The report gives
# each pin's arrival against the registers that launch into it and capture from it, and the worst slack at the
# macro inputs and the gates' enables, each mode and corner in a session of its own.
GATED_PINS_MODES := func shift
GATED_PINS_CORNERS := SS TT FF
gated_pins_sessions = status=0; for mode in $(GATED_PINS_MODES); do for corner in $(GATED_PINS_CORNERS); do \
		$(BACK_ENV) CLOCK_DB=$(1) CLOCK_SPEF=$(2) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(PNR) scripts/gated_pins.tcl \
			> $(3)/gated_pins_$${mode}_$${corner}.log 2>&1 || status=1; \
		grep -h -E "^gated_pins: (FAIL|$$mode $$corner )|Error" $(3)/gated_pins_$${mode}_$${corner}.log; \
	done; done; \
	grep -h -E '^gated_pins: (func|shift) u_' $(3)/gated_pins_*_SS.log | sort -k 2,2 -k 3,4; \
	if [ $$status -eq 0 ]; then echo "gated_pins: PASS"; else echo "gated_pins: FAIL"; fi; exit $$status

.PHONY: gated-pins gated-pins-cts gated-pins-planted

gated-pins: $(FINAL)
	@mkdir -p $(FINAL_DIR)/gated_pins
	@$(call gated_pins_sessions,$(FINAL_DIR)/$(DESIGN_TOP).odb,$(FINAL_DIR)/$(DESIGN_TOP).spef,$(FINAL_DIR)/gated_pins)

# the same on the tree before routing, on estimated wires
gated-pins-cts: $(CTS_DIR)/7_cts.odb
	@mkdir -p $(CTS_DIR)/gated_pins
	@$(call gated_pins_sessions,$(CTS_DIR)/7_cts.odb,,$(CTS_DIR)/gated_pins)

# Release 1.4's final layout, whose SRAM clock pins have no gate, must fail the check.
gated-pins-planted:
	@test -s $(IRQ_FINAL_DIR)/$(DESIGN_TOP).odb || $(MAKE) --no-print-directory eco-clamp-irq-build
	@mkdir -p $(BUILD)/gated_pins_planted
	@$(BACK_ENV) CLOCK_DB=$(IRQ_FINAL_DIR)/$(DESIGN_TOP).odb CLOCK_SPEF= CLOCK_MODE=func CLOCK_CORNER=SS $(PNR) \
		scripts/gated_pins.tcl > $(BUILD)/gated_pins_planted/gated_pins.log 2>&1; status=$$?; \
	count=$$(grep -c 'is not driven by a buffer of its own behind a clock gate of its own' $(BUILD)/gated_pins_planted/gated_pins.log); \
	if [ $$status -ne 0 ] && [ "$$count" = 20 ]; then \
		echo "gated_pins_planted: PASS, the check fails on all 20 ungated pins of release 1.4"; \
	else \
		echo "gated_pins_planted: FAIL, exit status $$status and $$count ungated pins reported, where 20 were due"; exit 1; \
	fi

# The layout must drop into release 1.1's slot, so its LEF pins equal release 1.1's in name, layer and place.
.PHONY: lp-check-lef-pins

lp-check-lef-pins:
	@test -s $(ECO_DIR)/handoff/$(DESIGN_TOP).lef || $(MAKE) --no-print-directory eco-clamp-count-views
	@test -s $(LP_BUILD)/handoff/$(DESIGN_TOP).lef || $(LP_MAKE) views
	$(PYTHON) scripts/compare_lef_pins.py --reference $(ECO_DIR)/handoff/$(DESIGN_TOP).lef \
		--lef $(LP_BUILD)/handoff/$(DESIGN_TOP).lef

# sign-off of the low-power layout, then the own checks
# LP_SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv, --release applies the release bars.
LP_SIGNOFF_FLAGS ?=
.PHONY: lp-signoff-run lp-signoff

lp-signoff-run: lp-build
	signoff run signoff/coua_eqa_lp.toml -j 8 $(LP_SIGNOFF_FLAGS) --out $(LP_BUILD)/signoff

lp-signoff: lp-build
	@status=0; \
	$(MAKE) --no-print-directory lp-signoff-run || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	exit $$status

# the project's own checks on the low-power layout: every check of the base, then the gated clocks' own
LP_CHECKS := check-floorplan check-layout hold-buffer-groups check-views check-models check-scene-mix check-handoff-sdc \
	scan-shift reset-sim spare-cells spare-report-faults gated-pins gated-pins-cts
LP_TOP_CHECKS := lp-check-lef-pins gated-pins-planted lp-bench-checks lp-bench-ones lp-bench-event lp-gate-bench \
	lp-gate-checks-planted lp-mutants lp-mutants-fault lp-ram-model-check lp-ram-model-planted lp-gate-activity \
	lp-gate-activity-planted lp-idle-power
.PHONY: lp-checks

lp-checks: lp-prepare
	@status=0; for target in $(LP_CHECKS); do \
		echo "lp-checks: $$target"; \
		$(LP_MAKE) $$target || { echo "lp-checks: $$target FAIL"; status=1; }; \
	done; \
	for target in $(LP_TOP_CHECKS); do \
		echo "lp-checks: $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "lp-checks: $$target FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "lp-checks: PASS"; else echo "lp-checks: FAIL"; fi; exit $$status

# Power of the gated layout: each gate's edges against its macro's enable in the workload on the final netlist,
# compared with sign-off's rates too, and the idle power against release 1.4's, by the same script on both.
LP_POWER_DIR := $(LP_BUILD)/power
LP_POWER_VARS = POWER_NETLIST=$(LP_BUILD)/final/$(DESIGN_TOP).v POWER_SPEF=$(LP_BUILD)/final/$(DESIGN_TOP).spef \
	POWER_DESIGN=lp/design.json POWER_RTL_LIST=$(LP_RTL_LIST) POWER_LIMITS=signoff/coua_eqa_lp.limits.toml
IRQ_POWER_VARS = POWER_NETLIST=$(IRQ_FINAL_DIR)/$(DESIGN_TOP).v POWER_SPEF=$(IRQ_FINAL_DIR)/$(DESIGN_TOP).spef \
	POWER_DESIGN=eco/clamp_irq/design.json POWER_RTL_LIST=$(IRQ_RTL_LIST)
.PHONY: lp-gate-activity lp-gate-activity-planted lp-idle-power

lp-gate-activity: $(LP_SRC)/applied
	@test -s $(LP_BUILD)/signoff/activity/activity.tcl \
		|| { echo "gate_activity: FAIL, no sign-off power run in $(LP_BUILD)/signoff, run make lp-signoff-run"; exit 1; }
	$(MAKE) --no-print-directory gate-activity $(LP_POWER_VARS) GATE_OUT=$(LP_POWER_DIR)/workload \
		GATE_SIGNOFF=$(LP_BUILD)/signoff

lp-gate-activity-planted: $(LP_SRC)/applied
	$(MAKE) --no-print-directory gate-activity-planted $(LP_POWER_VARS) GATE_FAULT_DIR=$(LP_POWER_DIR)/gate_fault

lp-idle-power: $(LP_SRC)/applied $(IRQ_SRC)/applied
	@test -s $(IRQ_FINAL_DIR)/$(DESIGN_TOP).v || $(MAKE) --no-print-directory eco-clamp-irq-build
	$(MAKE) --no-print-directory idle-power $(IRQ_POWER_VARS) POWER_OUT=$(LP_POWER_DIR)/idle_1_4
	$(MAKE) --no-print-directory idle-power $(LP_POWER_VARS) POWER_OUT=$(LP_POWER_DIR)/idle \
		IDLE_REFERENCE=$(LP_POWER_DIR)/idle_1_4/idle_power.json

# picture of the macros with their clock gates and pin buffers, committed as doc/coua_eqa_lp_gates.png
.PHONY: lp-gate-picture

lp-gate-picture: lp-prepare
	@mkdir -p $(LP_BUILD)/final/logs
	$(PHYSICAL_ENV) GATE_PICTURE_DEF=$(LP_BUILD)/final/$(DESIGN_TOP).def GATE_PICTURE=$(LP_BUILD)/final/$(DESIGN_TOP)_gates.png \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) $(LP_FLOW)/gate_picture.tcl > $(LP_BUILD)/final/logs/gate_picture.log 2>&1 \
		|| { tail -n 5 $(LP_BUILD)/final/logs/gate_picture.log; exit 1; }
	@grep '^picture: ' $(LP_BUILD)/final/logs/gate_picture.log

# Coua-EQA 1.25 GHz speed grade

# The grade is a new layout of release 1.1's patched RTL with the grade's constraints. It runs the release's
# make targets in a make of its own, whose build folder, stage scripts and constraints are the grade's, so
# that no file or folder of releases 1.0 and 1.1 changes.
GRADE_NAME := 1g25
GRADE_SOURCE ?= grade/$(GRADE_NAME)
GRADE_BUILD ?= $(BUILD)/grade_$(GRADE_NAME)
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_FUNC_SDC := constraints/$(GRADE_NAME)/func.sdc
GRADE_SHIFT_SDC := constraints/$(GRADE_NAME)/shift.sdc
GRADE_SETTINGS := $(wildcard $(GRADE_SOURCE)/settings/*.tcl)

# stage scripts, with each of the grade's settings files added after the release's own
$(GRADE_FLOW)/copied: $(wildcard flow/*.tcl flow/*.py flow/settings/*.tcl) $(GRADE_SETTINGS)
	@mkdir -p $(GRADE_FLOW)/settings
	@for file in flow/*.tcl flow/*.py; do \
		cmp -s $$file $(GRADE_FLOW)/$${file#flow/} || cp $$file $(GRADE_FLOW)/$${file#flow/}; \
	done
	@for file in flow/settings/*.tcl; do \
		name=$$(basename $$file); \
		{ cat $$file; \
		  if [ -f $(GRADE_SOURCE)/settings/$$name ]; then echo; cat $(GRADE_SOURCE)/settings/$$name; fi; \
		} > $(GRADE_FLOW)/settings/$$name.new; \
		if cmp -s $(GRADE_FLOW)/settings/$$name.new $(GRADE_FLOW)/settings/$$name; then \
			rm $(GRADE_FLOW)/settings/$$name.new; \
		else \
			mv $(GRADE_FLOW)/settings/$$name.new $(GRADE_FLOW)/settings/$$name; \
			echo "grade: settings/$$name of the grade written"; \
		fi; \
	done
	@for file in $(GRADE_SETTINGS); do \
		test -f flow/settings/$$(basename $$file) || { echo "grade: FAIL, $$file has no release settings file"; exit 1; }; \
	done
	@touch $@

GRADE_VARS := BUILD=$(GRADE_BUILD) PHYSICAL_FLOW=$(GRADE_FLOW) RTL_LIST=$(ECO_RTL_LIST) SYNTH_SDC=$(GRADE_FUNC_SDC) \
	FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) RESET_RTL_LIST=$(ECO_RTL_LIST)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-$(GRADE_NAME)-prepare

grade-$(GRADE_NAME)-prepare: $(ECO_SRC)/applied $(GRADE_FLOW)/copied

# any release target on the grade, for example make grade-1g25-place
grade-$(GRADE_NAME)-%: grade-$(GRADE_NAME)-prepare
	$(GRADE_MAKE) $*

# layout, views and hand-off folder of the grade
.PHONY: grade-$(GRADE_NAME)-build grade-$(GRADE_NAME)-checks grade-$(GRADE_NAME)-signoff

grade-$(GRADE_NAME)-build: grade-$(GRADE_NAME)-prepare
	$(GRADE_MAKE) -j 1 synth final views

# the bench with its range checks, from reset and from all ones, on the grade's RTL at its core period
GRADE_CORE_PERIOD := $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in \
	json.load(open("grade/$(GRADE_NAME)/design.json"))["clocks"] if clock["port"] == "clk_core"))')
GRADE_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_DESIGN=grade/$(GRADE_NAME)/design.json BENCH_RTL_LIST=$(ECO_RTL_LIST) \
	BENCH_DIR=$(GRADE_BUILD)/bench_checks BENCH_CORE_PERIOD=$(GRADE_CORE_PERIOD)
.PHONY: grade-$(GRADE_NAME)-bench-checks grade-$(GRADE_NAME)-bench-ones

grade-$(GRADE_NAME)-bench-checks: $(ECO_SRC)/applied
	$(GRADE_BENCH_MAKE) bench-checks

grade-$(GRADE_NAME)-bench-ones: $(ECO_SRC)/applied
	$(GRADE_BENCH_MAKE) bench-ones

# The grade must drop into release 1.1's slot, so its LEF pins equal release 1.1's in name, layer and place.
.PHONY: grade-$(GRADE_NAME)-check-lef-pins

grade-$(GRADE_NAME)-check-lef-pins:
	@test -s $(ECO_DIR)/handoff/$(DESIGN_TOP).lef || $(MAKE) --no-print-directory eco-clamp-count-views
	$(PYTHON) scripts/compare_lef_pins.py --reference $(ECO_DIR)/handoff/$(DESIGN_TOP).lef \
		--lef $(GRADE_BUILD)/handoff/$(DESIGN_TOP).lef

# the project's own checks on the grade's layout
GRADE_CHECKS := check-floorplan check-layout hold-buffer-groups check-views check-models check-scene-mix check-handoff-sdc scan-shift \
	reset-sim

grade-$(GRADE_NAME)-checks: grade-$(GRADE_NAME)-prepare
	@status=0; for target in $(GRADE_CHECKS); do \
		echo "grade-checks: $$target"; \
		$(GRADE_MAKE) $$target || { echo "grade-checks: $$target FAIL"; status=1; }; \
	done; \
	for target in check-lef-pins bench-checks bench-ones; do \
		echo "grade-checks: $$target"; \
		$(MAKE) --no-print-directory grade-$(GRADE_NAME)-$$target || { echo "grade-checks: $$target FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "grade-checks: PASS"; else echo "grade-checks: FAIL"; fi; exit $$status

# sign-off of the grade, then the own checks
# GRADE_SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv, --release applies the release bars.
GRADE_SIGNOFF_FLAGS ?=

.PHONY: grade-$(GRADE_NAME)-signoff-run

grade-$(GRADE_NAME)-signoff-run: grade-$(GRADE_NAME)-build
	signoff run signoff/coua_eqa_$(GRADE_NAME).toml -j 8 $(GRADE_SIGNOFF_FLAGS) --out $(GRADE_BUILD)/signoff

grade-$(GRADE_NAME)-signoff: grade-$(GRADE_NAME)-build
	@status=0; \
	$(MAKE) --no-print-directory grade-$(GRADE_NAME)-signoff-run || status=1; \
	$(MAKE) --no-print-directory grade-$(GRADE_NAME)-checks || status=1; \
	exit $$status

# Coua-EQA production base with spare cells

# The base is a new layout of release 1.1's patched RTL with the release's constraints and spare groups. Like
# the grade, it runs the release's make targets in a make of its own, whose build folder and stage scripts
# are the base's, so that no file or folder of the other releases changes.
SPARE_SOURCE ?= spare
SPARE_BUILD ?= $(BUILD)/spare
SPARE_FLOW := $(SPARE_BUILD)/flow
SPARE_SETTINGS := $(wildcard $(SPARE_SOURCE)/settings/*.tcl)

# stage scripts, with each of the base's settings files added after the release's own
$(SPARE_FLOW)/copied: $(wildcard flow/*.tcl flow/*.py flow/settings/*.tcl) $(SPARE_SETTINGS)
	@mkdir -p $(SPARE_FLOW)/settings
	@for file in flow/*.tcl flow/*.py; do \
		cmp -s $$file $(SPARE_FLOW)/$${file#flow/} || cp $$file $(SPARE_FLOW)/$${file#flow/}; \
	done
	@for file in flow/settings/*.tcl; do \
		name=$$(basename $$file); \
		{ cat $$file; \
		  if [ -f $(SPARE_SOURCE)/settings/$$name ]; then echo; cat $(SPARE_SOURCE)/settings/$$name; fi; \
		} > $(SPARE_FLOW)/settings/$$name.new; \
		if cmp -s $(SPARE_FLOW)/settings/$$name.new $(SPARE_FLOW)/settings/$$name; then \
			rm $(SPARE_FLOW)/settings/$$name.new; \
		else \
			mv $(SPARE_FLOW)/settings/$$name.new $(SPARE_FLOW)/settings/$$name; \
			echo "spare: settings/$$name of the base written"; \
		fi; \
	done
	@for file in $(SPARE_SETTINGS); do \
		test -f flow/settings/$$(basename $$file) || { echo "spare: FAIL, $$file has no release settings file"; exit 1; }; \
	done
	@touch $@

SPARE_VARS := BUILD=$(SPARE_BUILD) PHYSICAL_FLOW=$(SPARE_FLOW) RTL_LIST=$(ECO_RTL_LIST) RESET_RTL_LIST=$(ECO_RTL_LIST) \
	SPARE_CELLS=1
SPARE_MAKE = $(MAKE) --no-print-directory $(SPARE_VARS)

.PHONY: spare-prepare spare-build

spare-prepare: $(ECO_SRC)/applied $(SPARE_FLOW)/copied

# any release target on the base, for example make spare-place
spare-%: spare-prepare
	$(SPARE_MAKE) $*

# layout, views, hand-off folder and spare report of the base
spare-build: spare-prepare
	$(SPARE_MAKE) -j 1 synth final views spare-cells

# placement of the base with its supply gate, floorplan and scan checks and the spare report so far, for CI
.PHONY: spare-placement-checks

spare-placement-checks: spare-prepare
	$(SPARE_MAKE) place check-placement check-floorplan spare-placed

# the spare report on every stage's state, the final DEF and the picture
.PHONY: spare-report spare-report-final

spare-report: spare-prepare
	$(SPARE_MAKE) spare-cells

# the report on the final state and DEF alone, as built
spare-report-final:
	$(PYTHON) scripts/spare_report.py --list $(SPARE_BUILD)/place/spare_cells.txt \
		--state $(SPARE_BUILD)/spare_report/state_11_eco.txt --def $(SPARE_BUILD)/final/$(DESIGN_TOP).def \
		--report $(SPARE_BUILD)/spare_report/spare_report_final.rpt

# The base must drop into release 1.1's slot, so its LEF pins equal release 1.1's in name, layer and place.
.PHONY: spare-check-lef-pins

spare-check-lef-pins:
	@test -s $(ECO_DIR)/handoff/$(DESIGN_TOP).lef || $(MAKE) --no-print-directory eco-clamp-count-views
	$(PYTHON) scripts/compare_lef_pins.py --reference $(ECO_DIR)/handoff/$(DESIGN_TOP).lef \
		--lef $(SPARE_BUILD)/handoff/$(DESIGN_TOP).lef

# the project's own checks on the base's layout
# The bench with its range checks, from reset and from all ones, runs on release 1.1's patched RTL at the
# release's core period, which the base shares.
SPARE_CHECKS := check-floorplan check-layout hold-buffer-groups check-views check-models check-scene-mix check-handoff-sdc scan-shift \
	reset-sim spare-cells

.PHONY: spare-checks spare-signoff-run spare-signoff

spare-checks: spare-prepare
	@status=0; for target in $(SPARE_CHECKS); do \
		echo "spare-checks: $$target"; \
		$(SPARE_MAKE) $$target || { echo "spare-checks: $$target FAIL"; status=1; }; \
	done; \
	for target in spare-check-lef-pins spare-report-faults eco-clamp-count-bench-checks eco-clamp-count-bench-ones; do \
		echo "spare-checks: $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "spare-checks: $$target FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "spare-checks: PASS"; else echo "spare-checks: FAIL"; fi; exit $$status

# sign-off of the base, then the own checks
# SPARE_SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv, --release applies the release bars.
SPARE_SIGNOFF_FLAGS ?=

spare-signoff-run: spare-build
	signoff run signoff/coua_eqa_spare.toml -j 8 $(SPARE_SIGNOFF_FLAGS) --out $(SPARE_BUILD)/signoff

spare-signoff: spare-build
	@status=0; \
	$(MAKE) --no-print-directory spare-signoff-run || status=1; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	exit $$status

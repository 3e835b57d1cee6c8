# Coua-EQA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Symbols correlated per core cycle, 64 or 32.
LANES ?= 64
ifeq ($(filter 32 64,$(LANES)),)
$(error LANES must be 32 or 64, not '$(LANES)')
endif

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR := $(BUILD)/synth/lanes$(LANES)
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v

# physical stages, once the layout flow is in place
ifneq ($(wildcard flow/physical.mk),)
include flow/physical.mk
include flow/views.mk
include scripts/handoff_sdc.mk
endif

# The equivalence check takes the last netlist of the flow. The physical stages point it at the placed netlist with scan.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0

include tools/tools.mk
include tools/sim.mk
include tools/eco.mk
include scripts/checks.mk
include tb/bench.mk
ifneq ($(wildcard flow/physical.mk),)
include scripts/analysis.mk
include eco/clamp_count/eco.mk
endif

.PHONY: synth equiv clean

# synthesis
SLVT_LIMIT_PCT := 25
MACRO_COUNT := 10

synth: $(SYNTH_NETLIST)
	@echo "synth: results for LANES=$(LANES) in $(SYNTH_DIR)"
	@sed 's/^/synth:   /' $(SYNTH_DIR)/summary.txt
	@sed 's/^/synth:   worst slack (ps) /' $(SYNTH_DIR)/clocks.txt
	@awk -v limit=$(SLVT_LIMIT_PCT) -v macros=$(MACRO_COUNT) ' \
		{ value[$$1] = $$2 } \
		END { \
			if (!("slvt_share_pct" in value) || !("macros" in value)) { print "synth: FAIL, the summary is incomplete"; exit 1 } \
			if (value["macros"] != macros) { print "synth: FAIL, " value["macros"] " SRAM macros, not " macros; exit 1 } \
			if (value["slvt_share_pct"] > limit) { print "synth: FAIL, SLVT share " value["slvt_share_pct"] "% is over " limit "%"; exit 1 } \
			print "synth: PASS, SLVT share " value["slvt_share_pct"] "% of at most " limit "%" \
		}' $(SYNTH_DIR)/summary.txt
	@awk '$$2 == "none" { print "synth: FAIL, no path is timed to " $$1; failed = 1 } END { exit failed }' $(SYNTH_DIR)/clocks.txt

# equivalence
equiv: $(EQUIV_DIR)/passed

clean::
	rm -rf $(BUILD)/synth $(BUILD)/equiv

# continuous integration, the README's test command
.PHONY: ci model-test early

model-test:
	python3 -m pytest -q model

early: $(PLACE_DIR)/placed.def
	signoff run signoff/coua_eqa.toml --early $(PLACE_DIR)/placed.def --out $(BUILD)/signoff/early

ci:
	bash scripts/ci_checks.sh

# whole sign-off from a clean build: the command, then the project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff own-checks

own-checks:
	@status=0; for target in check-floorplan check-layout check-views check-models check-handoff-sdc scan-shift reset-sim bench-checks bench-ones; do \
		echo "own-checks: $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "own-checks: $$target FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; exit $$status

# Release 1.0 first, then release 1.1, the CLAMP_COUNT ECO on its database (ECO_SIGNOFF_FLAGS for its sign-off).
signoff:
	$(MAKE) synth final views
	@status=0; \
	signoff run signoff/coua_eqa.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/coua_eqa || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-clamp-count-signoff || status=1; \
	exit $$status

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
include scripts/power.mk
include eco/clamp_count/eco.mk
include grade/1g25/grade.mk
include spare/spare.mk
include scripts/spare.mk
include scripts/mask.mk
include eco/clamp_irq/irq.mk
include eco/clamp_irq/mutants.mk
include lp/lp.mk
include lp/bench.mk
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
	@status=0; for target in check-floorplan check-layout check-views check-models check-scene-mix check-handoff-sdc scan-shift reset-sim bench-checks bench-ones; do \
		echo "own-checks: $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "own-checks: $$target FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; exit $$status

# Release 1.0, release 1.1 (the CLAMP_COUNT ECO on release 1.0's layout), the 1.25 GHz grade, the production
# base, release 1.4 (the clamp interrupt in metal on the base) and release 1.5 (the low-power layout), or those
# named in SIGNOFF_DESIGNS. The layouts of release 1.0, the grade, the base and release 1.5 are built two at a
# time, then the designs are signed off one at a time.
# The ECOs of releases 1.1 and 1.4 are built during the first sign-off, and each design's own checks run during
# the next sign-off, with their output in $(SIGNOFF_LOGS).
# ECO_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS, SPARE_SIGNOFF_FLAGS, IRQ_SIGNOFF_FLAGS and LP_SIGNOFF_FLAGS pass flags
# to the sign-off of release 1.1, the grade, the base, release 1.4 and release 1.5.
SIGNOFF_DESIGNS ?= 1.0 1.1 1g25 spare irq lp
SIGNOFF_BUILDS := $(if $(filter 1.0 1.1,$(SIGNOFF_DESIGNS)),release-1.0-build) \
	$(if $(filter 1g25,$(SIGNOFF_DESIGNS)),grade-1g25-build) $(if $(filter spare irq,$(SIGNOFF_DESIGNS)),spare-build) \
	$(if $(filter lp,$(SIGNOFF_DESIGNS)),lp-build)
SIGNOFF_LOGS := $(BUILD)/signoff/logs
.PHONY: release-1.0-build release-1.0-signoff-run release-1.0-signoff

release-1.0-build:
	$(MAKE) --no-print-directory -j 1 synth final views

release-1.0-signoff-run: release-1.0-build
	signoff run signoff/coua_eqa.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/coua_eqa

release-1.0-signoff: release-1.0-build
	@status=0; \
	$(MAKE) --no-print-directory release-1.0-signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# run a design's own checks in the background, its output and exit status in the log folder
own_checks_behind = { $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/$(1).status; } &

signoff:
	@for design in $(SIGNOFF_DESIGNS); do \
		case $$design in 1.0|1.1|1g25|spare|irq|lp) ;; *) echo "signoff: no design $$design, name 1.0, 1.1, 1g25, spare, irq or lp"; exit 1;; esac; \
	done
	$(MAKE) --no-print-directory -j 2 $(SIGNOFF_BUILDS)
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	status=0; checks=""; \
	case " $(SIGNOFF_DESIGNS) " in *" 1.1 "*) \
		echo "signoff: release 1.1's ECO builds beside the first sign-off, log in $(SIGNOFF_LOGS)/eco-build.log"; \
		$(MAKE) --no-print-directory eco-clamp-count-build > $(SIGNOFF_LOGS)/eco-build.log 2>&1 & eco=$$!;; \
	esac; \
	case " $(SIGNOFF_DESIGNS) " in *" irq "*) \
		echo "signoff: release 1.4's ECO builds beside the first sign-off, log in $(SIGNOFF_LOGS)/irq-build.log"; \
		$(MAKE) --no-print-directory eco-clamp-irq-build > $(SIGNOFF_LOGS)/irq-build.log 2>&1 & irq=$$!;; \
	esac; \
	for design in $(SIGNOFF_DESIGNS); do \
		case $$design in \
			1.0) $(MAKE) --no-print-directory release-1.0-signoff-run || status=1; \
				$(call own_checks_behind,own-checks) checks="$$checks own-checks";; \
			1.1) wait $$eco || { tail -n 20 $(SIGNOFF_LOGS)/eco-build.log; echo "signoff: release 1.1's ECO build FAIL"; status=1; }; \
				$(MAKE) --no-print-directory eco-clamp-count-signoff-run || status=1; \
				$(call own_checks_behind,eco-clamp-count-checks) checks="$$checks eco-clamp-count-checks";; \
			1g25) $(MAKE) --no-print-directory grade-1g25-signoff-run || status=1; \
				$(call own_checks_behind,grade-1g25-checks) checks="$$checks grade-1g25-checks";; \
			spare) $(MAKE) --no-print-directory spare-signoff-run || status=1; \
				$(call own_checks_behind,spare-checks) checks="$$checks spare-checks";; \
			irq) wait $$irq || { tail -n 20 $(SIGNOFF_LOGS)/irq-build.log; echo "signoff: release 1.4's ECO build FAIL"; status=1; }; \
				$(MAKE) --no-print-directory eco-clamp-irq-signoff-run || status=1; \
				$(call own_checks_behind,eco-clamp-irq-checks) checks="$$checks eco-clamp-irq-checks";; \
			lp) $(MAKE) --no-print-directory lp-signoff-run || status=1; \
				$(call own_checks_behind,lp-checks) checks="$$checks lp-checks";; \
		esac; \
	done; \
	wait; \
	for check in $$checks; do \
		grep -E ': (PASS|FAIL)|FAIL$$' $(SIGNOFF_LOGS)/$$check.log | tail -n 40; \
		if [ "$$(cat $(SIGNOFF_LOGS)/$$check.status 2>/dev/null)" != 0 ]; then echo "signoff: $$check FAIL"; status=1; \
		else echo "signoff: $$check PASS"; fi; \
	done; \
	exit $$status

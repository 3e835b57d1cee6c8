# Bench with the select range checks

BUILD ?= build

# design under test, release 1.0 unless the caller names another
# A patched release gives its own design file, whose bench files are the patched copies, and its own folder.
BENCH_DESIGN ?= design.json
BENCH_RTL_LIST ?= rtl/files.f
BENCH_MODEL_LIST ?= sim/files.f
BENCH_DIR ?= $(BUILD)/bench_checks
BENCH_CORE_PERIOD ?= 0.9411
BENCH_ONES_RUNS ?= "+verilator+rand+reset+1 +test=readback +seed=3" \
	"+verilator+rand+reset+1 +test=rx_reset_capture,rx_reset_commit +seed=8" \
	"+verilator+rand+reset+2 +verilator+seed+6 +test=regs +seed=2"
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_CHECKS := tb/coua_eqa_checks.sv
BENCH_TOP ?= coua_eqa_tb
BENCH_RTL = $(shell sed -e 's@//.*@@' $(BENCH_RTL_LIST))
BENCH_MODELS = $(shell cat $(BENCH_MODEL_LIST))

.PHONY: bench-checks bench-ones bench-wrap

# Sign-off refuses bind in its own bench, so the checks are bound in this build only.
$(BENCH_DIR)/obj/bench: $(BENCH_DESIGN) $(BENCH_RTL_LIST) $(BENCH_MODEL_LIST) $(BENCH_RTL) $(BENCH_MODELS) \
		$(BENCH_FILES) $(BENCH_CHECKS)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with $(BENCH_CHECKS), log in $(BENCH_DIR)/build.log"
	$(SIM_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
		--Mdir $(BENCH_DIR)/obj --top-module $(BENCH_TOP) -o bench \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_CHECKS) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(BENCH_DIR)/build.log; echo "bench: FAIL, the bench did not build"; exit 1; }

# Run the bench once for each line of $(1) and judge every run by its exit status and its lines.
# $(2) names the target in the messages and the logs.
define bench_runs
	@status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); log=$(BENCH_DIR)/$(2).$$name.log; \
		echo "$(2): $$plusargs, log in $$log"; \
		$(BENCH_DIR)/obj/bench $$plusargs +period_ns=$(BENCH_CORE_PERIOD) > $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log \
			&& ! grep -qE 'BENCH FAIL|Assertion failed|%Error' $$log; then \
			echo "$(2): PASS, $$name"; \
		else \
			grep -m 3 -E 'BENCH FAIL|Assertion failed|%Error' $$log; \
			echo "$(2): FAIL, $$name, exit status $$code"; status=1; \
		fi; \
	done < $(1); \
	if [ $$status -eq 0 ]; then echo "$(2): PASS"; else echo "$(2): FAIL"; fi; \
	exit $$status
endef

# Every run that the design file lists
bench-checks: $(BENCH_DIR)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
		> $(BENCH_DIR)/runs.txt
	$(call bench_runs,$(BENCH_DIR)/runs.txt,bench_checks)

# Start with every variable and memory at ones, and once from random values, so that nothing may be judged
# before reset has acted. From all ones the write-stage data and the assertion's copy of the pins are equal on
# the first edge, so only the random start shows a check that acts too early.
bench-ones: $(BENCH_DIR)/obj/bench
	@printf '%s\n' $(BENCH_ONES_RUNS) > $(BENCH_DIR)/ones.txt
	$(call bench_runs,$(BENCH_DIR)/ones.txt,bench_ones)

# ITERATIONS through its wrap, 65,536 iterations in about 15 minutes, too long for the sign-off list
bench-wrap: $(BENCH_DIR)/obj/bench
	@echo "+test=iterations_wrap +seed=16" > $(BENCH_DIR)/wrap.txt
	$(call bench_runs,$(BENCH_DIR)/wrap.txt,bench_wrap)

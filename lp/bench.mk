# Release 1.5 benches: the gated clock checks, the gate mutants and the macro model's read hold

# The locked bench on the gated RTL, with the gate checks bound beside the range checks
LP_BENCH_DIR := $(LP_DIR)/bench_checks
LP_BENCH_CHECKS := tb/coua_eqa_checks.sv tb/snapshot_gate_checks.sv
LP_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_DESIGN=lp/design.json BENCH_CHECKS='$(LP_BENCH_CHECKS)'

# ten planes, two sides each
LP_GATE_CHECKERS := 20

# Require every checker's closing line in every log of a target, so that a lost bind fails too.
# $(1) logs, $(2) name in the messages
define lp_gate_lines
	@status=0; \
	for log in $(1); do \
		count=$$(grep -c '^snapshot_gate_checks: .* clock edges checked' $$log); \
		if [ "$$count" -ne $(LP_GATE_CHECKERS) ]; then \
			echo "$(2): FAIL, $$count of $(LP_GATE_CHECKERS) gate checkers reported in $$log"; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(2): all $(LP_GATE_CHECKERS) gate checkers reported in every run"; fi; \
	exit $$status
endef

.PHONY: lp-bench-checks lp-bench-ones lp-model-test

lp-bench-checks: $(LP_SRC)/applied
	$(LP_BENCH_MAKE) BENCH_RTL_LIST=$(LP_RTL_LIST) BENCH_DIR=$(LP_BENCH_DIR) bench-checks
	$(call lp_gate_lines,$(LP_BENCH_DIR)/bench_checks.*.log,lp-bench-checks)

lp-bench-ones: $(LP_SRC)/applied
	$(LP_BENCH_MAKE) BENCH_RTL_LIST=$(LP_RTL_LIST) BENCH_DIR=$(LP_BENCH_DIR) bench-ones
	$(call lp_gate_lines,$(LP_BENCH_DIR)/bench_ones.*.log,lp-bench-ones)

# the reference model's tests on the release's model
lp-model-test: $(LP_SRC)/applied
	cd $(LP_SRC) && python3 -m pytest -q model

# A read gate stuck open changes no port, so the bench alone passes it and only the gate checks can fail it.
# The copy runs one run of the design file, with and without the gate checks.
LP_PLANTED_DIR := $(LP_BENCH_DIR)/planted
LP_PLANTED_FAULT := tests/faults/lp_read_gate_open.patch
LP_PLANTED_RUN := +test=readback +seed=3

.PHONY: lp-gate-checks-planted

lp-gate-checks-planted: $(LP_SRC)/applied
	@rm -rf $(LP_PLANTED_DIR)
	@mkdir -p $(LP_PLANTED_DIR)/src
	cp -r $(LP_SRC)/rtl $(LP_PLANTED_DIR)/src/
	patch -d $(LP_PLANTED_DIR)/src -p1 --no-backup-if-mismatch -s < $(LP_PLANTED_FAULT)
	sed 's@^$(LP_SRC)/@$(LP_PLANTED_DIR)/src/@' $(LP_RTL_LIST) > $(LP_PLANTED_DIR)/files.f
	python3 -c 'import json, sys; design = json.load(open("lp/design.json")); \
		design["bench"]["plusargs"] = ["$(LP_PLANTED_RUN)"]; json.dump(design, sys.stdout, indent=2)' \
		> $(LP_PLANTED_DIR)/design.json

# run without the gate checks, for the record
	@echo "gate_checks_planted: $(LP_PLANTED_RUN) with the range checks alone"
	@if $(MAKE) --no-print-directory BENCH_DESIGN=$(LP_PLANTED_DIR)/design.json \
			BENCH_RTL_LIST=$(LP_PLANTED_DIR)/files.f BENCH_DIR=$(LP_PLANTED_DIR)/bench_alone bench-checks \
			> $(LP_PLANTED_DIR)/bench_alone.log 2>&1; then \
		echo "gate_checks_planted: the bench alone passes the stuck gate"; \
	else \
		echo "gate_checks_planted: the bench alone fails the stuck gate, see $(LP_PLANTED_DIR)/bench_alone.log"; \
	fi

# run with the gate checks, which must fail with their own message
	@echo "gate_checks_planted: $(LP_PLANTED_RUN) with the gate checks"
	@if $(LP_BENCH_MAKE) BENCH_DESIGN=$(LP_PLANTED_DIR)/design.json BENCH_RTL_LIST=$(LP_PLANTED_DIR)/files.f \
			BENCH_DIR=$(LP_PLANTED_DIR)/bench bench-checks > $(LP_PLANTED_DIR)/bench.log 2>&1; then \
		echo "gate_checks_planted: FAIL, the bench with the gate checks passed the stuck gate"; exit 1; \
	fi; \
	message=$$(grep -h -m 1 'snapshot_gate_checks: .*u_read: .* rising edges at the macro pin' \
		$(LP_PLANTED_DIR)/bench/bench_checks.*.log); \
	if [ -z "$$message" ]; then \
		grep -h -m 3 -E 'BENCH FAIL|%Error' $(LP_PLANTED_DIR)/bench/bench_checks.*.log; \
		echo "gate_checks_planted: FAIL, the run failed without the read gate check's message"; exit 1; \
	fi; \
	echo "$$message"; \
	echo "gate_checks_planted: PASS, the gate checks fail the read gate stuck open"

# Mutants on the gates' connections, run on the macro runs of the design file and on the gate testbench,
# whose shift phases are the only place where the test enables act
LP_MUTANT_DIR := $(LP_DIR)/mutants
LP_MUTANT_FAULT_DIR := $(LP_DIR)/mutants_fault
LP_MUTANT_RUNS ?= workload|readback|capture
LP_MUTANT_JOBS ?= 2
LP_MUTANT_TIMEOUT ?= 300
LP_GATE_BENCH := tests/ram_model/gate_bench.json
LP_BLIND_FAULT := snapshot_ram.sv:31 u_read_gate.test_enable stuck at 1
LP_MUTANTS = $(PYTHON) scripts/patch_mutants.py --source $(LP_SRC) --patch lp/rtl.patch --design lp/design.json \
	--runs '$(LP_MUTANT_RUNS)' --known tb/mutants_lp.rst --jobs $(LP_MUTANT_JOBS) --timeout $(LP_MUTANT_TIMEOUT) \
	--make '$(MAKE)' --connections --models $(BENCH_MODEL_LIST) --checks '$(LP_BENCH_CHECKS)' \
	--extra-bench $(LP_GATE_BENCH)

.PHONY: lp-mutants lp-mutants-list lp-mutants-fault

lp-mutants: $(LP_SRC)/applied
	$(LP_MUTANTS) --out $(LP_MUTANT_DIR)

lp-mutants-list: $(LP_SRC)/applied
	$(LP_MUTANTS) --out $(LP_MUTANT_DIR) --list

# The check must fail on the unmutated copy, and on a gate stuck open run against a bench whose checks are
# emptied and which has neither the gate checks nor the gate testbench.
lp-mutants-fault: $(LP_SRC)/applied
	@if $(LP_MUTANTS) --out $(LP_MUTANT_FAULT_DIR) --fault --blind-fault '$(LP_BLIND_FAULT)'; then \
		echo "mutants_fault: FAIL, the check passed its bad inputs"; exit 1; \
	fi; \
	failed=0; \
	for expected in 000:passed 001:not-a-mutant 002:survived; do \
		mutant=$${expected%%:*}; wanted=$$(echo $${expected#*:} | tr - ' '); \
		found=$$(cat $(LP_MUTANT_FAULT_DIR)/$$mutant/status 2>/dev/null); \
		if [ "$$found" = "$$wanted" ]; then \
			echo "mutants_fault: $$mutant reported as $$found, as required"; \
		else \
			echo "mutants_fault: $$mutant: FAIL, reported as '$$found', not '$$wanted'"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "mutants_fault: PASS"; else echo "mutants_fault: FAIL"; exit 1; fi

# The gate testbench alone, on the compiled and on the event simulator, with the gate checks bound
LP_GATE_BENCH_DIR := $(LP_DIR)/ram_model/gate_bench
LP_GATE_SOURCES = $(LP_SRC)/rtl/clock_gate.sv $(LP_SRC)/rtl/snapshot_ram.sv sim/cells/ICGx1_ASAP7_75t_L.sv \
	sim/fakeregfile_128x64.sv tests/ram_model/snapshot_ram_tb.sv tb/snapshot_gate_checks.sv

# The event simulator's run command; it runs four-state, so unknown values stay visible.
LP_EVENT_SIM = $(SIM_EVENT)

# Judge a bench log by the simulator's status and the bench's own lines.
# $(1) log, $(2) exit status, $(3) name in the messages
define lp_judge
	if [ $(2) -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -qE 'BENCH FAIL|^ERROR|%Error' $(1); then \
		echo "$(3): PASS"; \
	else \
		grep -m 3 -E 'BENCH FAIL|^ERROR|%Error' $(1); echo "$(3): FAIL, exit status $(2), log in $(1)"; false; \
	fi
endef

.PHONY: lp-gate-bench

lp-gate-bench: $(LP_SRC)/applied
	$(LP_BENCH_MAKE) BENCH_DESIGN=$(LP_GATE_BENCH) BENCH_TOP=snapshot_ram_tb BENCH_RTL_LIST=$(LP_RTL_LIST) \
		BENCH_CHECKS=tb/snapshot_gate_checks.sv BENCH_DIR=$(LP_GATE_BENCH_DIR) bench-checks
	@grep -h '^snapshot_gate_checks: ' $(LP_GATE_BENCH_DIR)/bench_checks.*.log
	@echo "gate_bench: event simulator, log in $(LP_GATE_BENCH_DIR)/event.log"
	@$(LP_EVENT_SIM) $(LP_GATE_SOURCES) --top snapshot_ram_tb +seed=1 > $(LP_GATE_BENCH_DIR)/event.log 2>&1; \
	status=$$?; \
	grep -h '^snapshot_gate_checks: ' $(LP_GATE_BENCH_DIR)/event.log; \
	$(call lp_judge,$(LP_GATE_BENCH_DIR)/event.log,$$status,gate_bench event simulator)

# Two runs of the locked bench on the event simulator, four-state, with the gate checks bound. Their checkers
# must count exactly the edges that the compiled runs of lp-bench-checks counted, since a race between the
# gated clock and the checker would part the two simulators.
LP_EVENT_DIR := $(LP_BENCH_DIR)/event
LP_EVENT_RUNS := "+test=workload +seed=1" "+test=readback +seed=3"
LP_BENCH_SOURCES = -f $(LP_RTL_LIST) -f $(BENCH_MODEL_LIST) \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["bench"]["files"]))') \
	$(LP_BENCH_CHECKS)

.PHONY: lp-bench-event

lp-bench-event: lp-bench-checks
	@rm -rf $(LP_EVENT_DIR)
	@mkdir -p $(LP_EVENT_DIR)
	@status=0; \
	for plusargs in $(LP_EVENT_RUNS); do \
		name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); log=$(LP_EVENT_DIR)/$$name.log; \
		echo "bench_event: $$plusargs, log in $$log"; \
		$(LP_EVENT_SIM) $(LP_BENCH_SOURCES) --top coua_eqa_tb $$plusargs +period_ns=$(BENCH_CORE_PERIOD) \
			> $$log 2>&1; \
		code=$$?; \
		$(call lp_judge,$$log,$$code,bench_event $$name) || { status=1; continue; }; \
		grep '^snapshot_gate_checks: .* clock edges checked' $$log > $$log.gates; \
		grep '^snapshot_gate_checks: .* clock edges checked' $(LP_BENCH_DIR)/bench_checks.$$name.log \
			> $$log.compiled_gates; \
		if [ $$(wc -l < $$log.gates) -ne $(LP_GATE_CHECKERS) ]; then \
			echo "bench_event: FAIL, $$(wc -l < $$log.gates) of $(LP_GATE_CHECKERS) gate checkers reported"; status=1; \
		elif cmp -s $$log.gates $$log.compiled_gates; then \
			echo "bench_event: $$name, all $(LP_GATE_CHECKERS) gate checkers counted as on the compiled simulator"; \
		else \
			diff $$log.compiled_gates $$log.gates | head -n 4; \
			echo "bench_event: FAIL, $$name, the gate checkers counted other edges than on the compiled simulator"; \
			status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench_event: PASS"; else echo "bench_event: FAIL"; fi; \
	exit $$status

# The macro model's read hold, on both simulators, then on a planted copy that reads on every edge
LP_RAM_MODEL_DIR := $(LP_DIR)/ram_model
LP_RAM_MODEL_BENCH := tests/ram_model/ram_model_tb.sv
LP_RAM_MODEL_FAULT := tests/faults/ram_model_read_every_edge.patch

# Run the model testbench on one model file in both simulators.
# $(1) folder, $(2) model file
define lp_ram_model_runs
	@mkdir -p $(1)
	@echo "ram_model: $(2) on the event simulator, log in $(1)/event.log"
	@$(LP_EVENT_SIM) $(2) $(LP_RAM_MODEL_BENCH) --top ram_model_tb > $(1)/event.log 2>&1; \
	echo $$? > $(1)/event.status
	@echo "ram_model: $(2) on the compiled simulator, log in $(1)/compiled.log"
	@{ $(SIM_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
		--x-assign unique -j 4 --Mdir $(1)/obj --top-module ram_model_tb -o bench $(2) $(LP_RAM_MODEL_BENCH) \
		> $(1)/build.log 2>&1 || { tail -n 5 $(1)/build.log; echo "ram_model: the compiled bench did not build"; \
		exit 1; }; } && $(1)/obj/bench > $(1)/compiled.log 2>&1; \
	echo $$? > $(1)/compiled.status
endef

.PHONY: lp-ram-model-check lp-ram-model-planted

lp-ram-model-check:
	@rm -rf $(LP_RAM_MODEL_DIR)/model
	$(call lp_ram_model_runs,$(LP_RAM_MODEL_DIR)/model,sim/fakeregfile_128x64.sv)
	@status=0; \
	for simulator in event compiled; do \
		code=$$(cat $(LP_RAM_MODEL_DIR)/model/$$simulator.status); \
		$(call lp_judge,$(LP_RAM_MODEL_DIR)/model/$$simulator.log,$$code,ram_model $$simulator simulator) || status=1; \
	done; \
	exit $$status

lp-ram-model-planted:
	@rm -rf $(LP_RAM_MODEL_DIR)/planted
	@mkdir -p $(LP_RAM_MODEL_DIR)/planted/sim
	cp sim/fakeregfile_128x64.sv $(LP_RAM_MODEL_DIR)/planted/sim/
	patch -d $(LP_RAM_MODEL_DIR)/planted -p1 --no-backup-if-mismatch -s < $(LP_RAM_MODEL_FAULT)
	$(call lp_ram_model_runs,$(LP_RAM_MODEL_DIR)/planted,$(LP_RAM_MODEL_DIR)/planted/sim/fakeregfile_128x64.sv)
	@status=0; \
	for simulator in event compiled; do \
		log=$(LP_RAM_MODEL_DIR)/planted/$$simulator.log; \
		if [ "$$(cat $(LP_RAM_MODEL_DIR)/planted/$$simulator.status)" -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
			echo "ram_model_planted: FAIL, the $$simulator simulator passed a model that reads on every edge"; status=1; \
		elif grep -m 1 '^BENCH FAIL .*without ren_in' $$log; then \
			echo "ram_model_planted: $$simulator simulator fails the planted model, as required"; \
		else \
			echo "ram_model_planted: FAIL, the $$simulator simulator failed without the hold check's message"; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "ram_model_planted: PASS"; else echo "ram_model_planted: FAIL"; fi; \
	exit $$status

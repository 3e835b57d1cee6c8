# Power measurement, port duty and clock gate activity

POWER_WORK ?= $(BUILD)/power_work
POWER_RUN := +test=workload +seed=1
POWER_CORE_PERIOD := 0.9411
POWER_THREADS ?= 4

# The workload and its bench are release 1.4's unless the caller names another design file. The patched copies
# are read as they stand and never rebuilt here, because other targets read the same folder.
POWER_DESIGN ?= eco/clamp_irq/design.json
POWER_RTL_LIST ?= $(IRQ_RTL_LIST)
POWER_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')

# layout to measure, release 1.4's unless named, and the folder of its results
POWER_NETLIST ?= $(BUILD)/eco/clamp_irq/final/$(DESIGN_TOP).v
POWER_SPEF ?= $(BUILD)/eco/clamp_irq/final/$(DESIGN_TOP).spef
POWER_OUT ?= $(POWER_WORK)/idle
POWER_LIMITS ?= signoff/coua_eqa.limits.toml

# idle_power.json of another layout, for example release 1.4's, against which this one must reach IDLE_RATIO
IDLE_REFERENCE ?=
IDLE_RATIO ?= 0.5

# typical corner, LVT and SLVT, and the SRAM's view
POWER_LIBERTY := $(foreach vt,LVT SLVT,\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(MACRO_LIBERTY)

.PHONY: port-duty power-breakdown power-sim idle-power gate-activity gate-activity-planted

# port duty of the snapshot macros on the RTL
DUTY_DIR ?= $(POWER_WORK)/port_duty

port-duty:
	@test -f $(POWER_RTL_LIST) \
		|| { echo "port_duty: FAIL, $(POWER_RTL_LIST) is missing, run make eco-clamp-irq-src"; exit 1; }
	@mkdir -p $(DUTY_DIR)
	@echo "port_duty: building the bench with the pin log, log in $(DUTY_DIR)/build.log"
	@$(SIM_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(POWER_THREADS) \
		--Mdir $(DUTY_DIR)/obj --top-module coua_eqa_tb -o bench \
		$$(sed -e 's@//.*@@' $(POWER_RTL_LIST)) $$(cat sim/files.f) $(POWER_BENCH) scripts/workload_pins.sv \
		> $(DUTY_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(DUTY_DIR)/build.log; echo "port_duty: FAIL, the bench did not build"; exit 1; }
	@echo "port_duty: running $(POWER_RUN), log in $(DUTY_DIR)/run.log"
	@$(DUTY_DIR)/obj/bench $(POWER_RUN) +period_ns=$(POWER_CORE_PERIOD) +pin_log=$(DUTY_DIR)/pins.log \
		> $(DUTY_DIR)/run.log 2>&1 && grep -q '^BENCH PASS' $(DUTY_DIR)/run.log \
		|| { tail -n 5 $(DUTY_DIR)/run.log; echo "port_duty: FAIL, the run did not pass"; exit 1; }
	python3 scripts/port_duty.py --pins $(DUTY_DIR)/pins.log --rst $(DUTY_DIR)/port_duty.rst \
		--csv $(DUTY_DIR)/port_duty.csv --run "RTL of $(POWER_RTL_LIST), run $(POWER_RUN) +period_ns=$(POWER_CORE_PERIOD)"

# power by unit and clock domain from the instance table of a power run, sign-off's or the idle one
BREAKDOWN_INSTANCES ?= $(POWER_OUT)/instances.tsv
BREAKDOWN_DIR ?= $(POWER_OUT)/breakdown

power-breakdown:
	python3 scripts/power_breakdown.py --instances $(BREAKDOWN_INSTANCES) --netlist $(POWER_NETLIST) \
		--work $(BREAKDOWN_DIR) --label "$(BREAKDOWN_INSTANCES)" --rst $(BREAKDOWN_DIR)/breakdown.rst \
		--csv $(BREAKDOWN_DIR)/breakdown.csv

# the workload on the routed netlist, with the idle window traced and the gate and macro pins logged
# The run is kept for each netlist and bench, so that the idle power and the gate check can share it.
POWER_SIM_PASSED = $(POWER_OUT)/sim/passed.$(subst /,_,$(POWER_DESIGN))
POWER_SIM_SCRIPTS := scripts/netlist_workload.py scripts/workload_pins.sv scripts/idle_window.sv \
	scripts/workload_trace.cpp scripts/cell_models.py

$(POWER_SIM_PASSED): $(POWER_NETLIST) $(POWER_DESIGN) $(POWER_SIM_SCRIPTS)
	@rm -f $(POWER_OUT)/sim/passed.*
	python3 scripts/netlist_workload.py --netlist $(POWER_NETLIST) --design $(POWER_DESIGN) --work $(POWER_OUT)/sim \
		--core-period $(POWER_CORE_PERIOD) --compiler '$(SIM_COMPILE)' --threads $(POWER_THREADS) --trace
	@touch $@

power-sim:
	@for file in $(POWER_NETLIST) $(POWER_DESIGN); do \
		test -s $$file || { echo "power_sim: FAIL, $$file is missing"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory $(POWER_SIM_PASSED)

# idle power: the engine stopped after reset while the DSP port streams channel data
idle-power: power-sim
	@test -s $(POWER_SPEF) || { echo "idle_power: FAIL, $(POWER_SPEF) is missing"; exit 1; }
	python3 scripts/idle_power.py activity --vcd $(POWER_OUT)/sim/idle.vcd --tcl $(POWER_OUT)/activity.tcl
	@echo "idle_power: power at TT, log in $(POWER_OUT)/power.log"
	@IDLE_OUT=$(POWER_OUT) IDLE_NETLIST=$(POWER_NETLIST) IDLE_SPEF=$(POWER_SPEF) IDLE_TOP=$(DESIGN_TOP) \
		IDLE_SDC=$(FUNC_SDC) IDLE_ACTIVITY=$(POWER_OUT)/activity.tcl IDLE_LIBERTY='$(POWER_LIBERTY)' \
		$(PNR) scripts/idle_power.tcl > $(POWER_OUT)/power.log 2>&1 \
		|| { grep -E 'Error|ERROR' $(POWER_OUT)/power.log | head -n 5; \
			echo "idle_power: FAIL, the power run stopped"; exit 1; }
	@grep '^idle_power: annotated' $(POWER_OUT)/power.log
	python3 scripts/idle_power.py report --out $(POWER_OUT) --log $(POWER_OUT)/power.log \
		--activity $(POWER_OUT)/activity.tcl --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --limits $(POWER_LIMITS) \
		$(if $(IDLE_REFERENCE),--reference $(IDLE_REFERENCE) --ratio $(IDLE_RATIO))
	@$(MAKE) --no-print-directory power-breakdown BREAKDOWN_INSTANCES=$(POWER_OUT)/instances.tsv

# Each snapshot clock gate passes exactly the edges on which its macro's enable pin is high. The workload is run
# on the netlist by the project, because sign-off keeps only each pin's toggle rate, which cannot tell which
# clock edges found the enable high. Its rate still gives each gate output's edge count for a second comparison.
GATE_DESIGN ?= lp/design.json
GATE_OUT ?= $(POWER_OUT)

# output folder of a sign-off power run of the same netlist, whose gate output edges must agree as well
GATE_SIGNOFF ?=

gate-activity:
	@$(MAKE) --no-print-directory power-sim POWER_DESIGN=$(GATE_DESIGN) POWER_OUT=$(GATE_OUT)
	python3 scripts/gate_activity.py --pins $(GATE_OUT)/sim/pins.log --netlist $(POWER_NETLIST) \
		--run "$(POWER_RUN) +period_ns=$(POWER_CORE_PERIOD)" --rst $(GATE_OUT)/gate_activity.rst \
		$(if $(GATE_SIGNOFF),--signoff $(GATE_SIGNOFF))

# The same check on a copy of the netlist with one read gate tied open must fail, and name that gate.
GATE_FAULT_DIR ?= $(POWER_WORK)/gate_fault
GATE_FAULT_GATE := u_snapshot_mem.plane[3].u_ram.u_read_gate.u_icg

gate-activity-planted:
	@mkdir -p $(GATE_FAULT_DIR)
	python3 tests/faults/gate_tied_open.py --netlist $(POWER_NETLIST) --out $(GATE_FAULT_DIR)/netlist.v \
		--gate '$(GATE_FAULT_GATE)'
	@$(MAKE) --no-print-directory gate-activity POWER_NETLIST=$(GATE_FAULT_DIR)/netlist.v GATE_OUT=$(GATE_FAULT_DIR) GATE_SIGNOFF= \
		> $(GATE_FAULT_DIR)/check.log 2>&1; \
	status=$$?; \
	grep -E '^gate_activity: (FAIL|PASS)' $(GATE_FAULT_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -qF 'gate_activity: FAIL $(GATE_FAULT_GATE):' $(GATE_FAULT_DIR)/check.log \
		&& [ $$(grep -c '^gate_activity: FAIL u_' $(GATE_FAULT_DIR)/check.log) -eq 1 ]; then \
		echo "gate_activity_planted: PASS, the check fails on the gate tied open and on no other"; \
	else \
		echo "gate_activity_planted: FAIL, the check did not single out the gate tied open (status $$status)"; exit 1; \
	fi

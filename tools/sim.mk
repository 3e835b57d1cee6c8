# Simulator command lines

SIM := poppy

# compiled two-state builds, which take Verilator's options and run-time plusargs
SIM_COMPILE := $(SIM) verilate
SIM_EVENT := $(SIM) sim --timescale 1ns/1ps
SIM_SEED ?= 1
RESET_SIM_DIR := $(BUILD)/reset_sim
RESET_RTL_LIST ?= rtl/files.f
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_BENCH := tests/reset/reset_tb.sv

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist

# Run the reset testbench on one design and judge it by the exit status and the bench's last line.
# $(1) is the run's name, $(2) the simulator's sources
define reset_sim
	@mkdir -p $(RESET_SIM_DIR)
	@echo "reset_sim: $(1), log in $(RESET_SIM_DIR)/$(1).log"
	@$(SIM) sim --timescale 1ns/1ps --seed $(SIM_SEED) $(2) $(RESET_BENCH) --top reset_tb 2>&1 \
		| tee $(RESET_SIM_DIR)/$(1).log | grep --line-buffered -E '^reset_tb: |ERROR|error:'; \
	status=$${PIPESTATUS[0]}; \
	if [ "$$status" -eq 0 ] && tail -n 5 $(RESET_SIM_DIR)/$(1).log | grep -q '^reset_tb: PASS'; then \
		echo "reset_sim: PASS, $(1)"; \
	else \
		echo "reset_sim: FAIL, $(1), simulator status $$status"; exit 1; \
	fi
endef

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	@test -f $(RESET_RTL_LIST) || { echo "reset_sim: FAIL, $(RESET_RTL_LIST) is missing"; exit 1; }
	$(call reset_sim,rtl,-f $(RESET_RTL_LIST) -f sim/files.f)

# Netlist cells run from models that are made from the kit's Liberty.
$(RESET_SIM_DIR)/cells.v: scripts/cell_models.py
	python3 scripts/cell_models.py --out $@

reset-sim-netlist: $(RESET_SIM_DIR)/cells.v
	@test -f $(RESET_NETLIST) || { echo "reset_sim: FAIL, $(RESET_NETLIST) is missing, run make synth"; exit 1; }
	$(call reset_sim,netlist,-nospecify $(RESET_NETLIST) $(RESET_SIM_DIR)/cells.v sim/fakeregfile_128x64.sv)

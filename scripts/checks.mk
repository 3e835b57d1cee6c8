# Project checks

BUILD ?= build
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt

# The routed netlist is taken once it exists, the placed one before.
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/coua_eqa.v) $(BUILD)/place/placed.v)

.PHONY: scan-shift

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_SHIFT_DIR) \
		--compiler '$(SIM_COMPILE)'

# Mask layer report

MASK_REFERENCE ?= $(BUILD)/spare/final/$(DESIGN_TOP).gds
MASK_GDS ?=
MASK_DIR ?= $(BUILD)/mask_report
MASK_FAULT_DIR ?= $(MASK_DIR)/fault
# the faults are planted on this GDS, the reference by default
MASK_FAULT_SOURCE ?= $(MASK_REFERENCE)
MASK_TECHNOLOGY ?= $(ASAP7_DIR)/KLayout/asap7.lyt
MASK_THREADS ?= 4
# MASK_EXPECT_CHANGE=1 fails a GDS that changes no metal or via layer, for a fix that must be in metal
MASK_EXPECT_CHANGE ?=
MASK_REPORT = $(PYTHON_EXE) scripts/mask_report.py --top $(DESIGN_TOP) --technology $(MASK_TECHNOLOGY) \
	--threads $(MASK_THREADS) $(if $(MASK_EXPECT_CHANGE),--expect-change)

.PHONY: mask-report mask-report-fault

# compare one GDS with the reference
mask-report:
	@if [ -z "$(MASK_GDS)" ]; then echo "mask_report: FAIL, MASK_GDS names no GDS to compare"; exit 1; fi
	@mkdir -p $(MASK_DIR)
	$(MASK_REPORT) --reference $(MASK_REFERENCE) --gds $(MASK_GDS) \
		--report $(MASK_DIR)/mask_report.rpt --csv $(MASK_DIR)/mask_report.csv 2>&1 | tee $(MASK_DIR)/mask_report.log

# Every bad copy carries one base layer fault, and the report must fail on it with the named change.
mask-report-fault:
	@rm -rf $(MASK_FAULT_DIR) && mkdir -p $(MASK_FAULT_DIR)
	@for file in $(MASK_REFERENCE) $(MASK_FAULT_SOURCE); do \
		if [ ! -s $$file ]; then echo "mask_report_fault: FAIL, $$file is missing"; exit 1; fi; \
	done
	@dir=$(MASK_FAULT_DIR); failed=0; \
	expect() { \
		name=$$1; wanted=$$2; shift 2; \
		if ! $(PYTHON_EXE) tests/faults/mask_base_layer.py --gds $(MASK_FAULT_SOURCE) --top $(DESIGN_TOP) \
				--out $$dir/$$name.gds "$$@"; then \
			echo "mask_report_fault: $$name: FAIL, the fault was not planted"; failed=1; return; \
		fi; \
		echo "mask_report_fault: $$name: running the report, log in $$dir/$$name.log"; \
		if $(MASK_REPORT) --reference $(MASK_REFERENCE) --gds $$dir/$$name.gds \
				--report $$dir/$$name.rpt --csv $$dir/$$name.csv > $$dir/$$name.log 2>&1; then \
			echo "mask_report_fault: $$name: FAIL, the report passed"; failed=1; return; \
		fi; \
		verdict=$$(tail -n 1 $$dir/$$name.rpt); \
		case "$$verdict" in \
			"mask_report: FAIL, base layer "*"$$wanted"*) echo "mask_report_fault: $$name: fails as required ($$verdict)";; \
			*) echo "mask_report_fault: $$name: FAIL, the verdict lacks '$$wanted' ($$verdict)"; failed=1;; \
		esac; \
	}; \
	expect lisd_added "17/0 LISD changed" --fault shape --layer 17/0; \
	expect cell_moved "cell placement" --fault move; \
	if [ -n "$(MASK_EXPECT_CHANGE)" ]; then \
		echo "mask_report_fault: unchanged: running the report on the reference itself, log in $$dir/unchanged.log"; \
		if $(MASK_REPORT) --reference $(MASK_REFERENCE) --gds $(MASK_REFERENCE) --report $$dir/unchanged.rpt \
				--csv $$dir/unchanged.csv > $$dir/unchanged.log 2>&1; then \
			echo "mask_report_fault: unchanged: FAIL, the report passed a GDS without the fix"; failed=1; \
		elif tail -n 1 $$dir/unchanged.rpt | grep -q 'holds no fix'; then \
			echo "mask_report_fault: unchanged: fails as required ($$(tail -n 1 $$dir/unchanged.rpt))"; \
		else \
			echo "mask_report_fault: unchanged: FAIL, the verdict lacks 'holds no fix'"; failed=1; \
		fi; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "mask_report_fault: PASS"; else echo "mask_report_fault: FAIL"; exit 1; fi

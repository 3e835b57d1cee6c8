# Spare report faults, and the spare report of release 1.4

SPARE_BUILD ?= $(BUILD)/spare
SPARE_LIST ?= $(SPARE_BUILD)/place/spare_cells.txt
SPARE_STATE ?= $(SPARE_BUILD)/spare_report/state_11_eco.txt
SPARE_DEF ?= $(SPARE_BUILD)/final/$(DESIGN_TOP).def
SPARE_FAULTS_DIR ?= $(SPARE_BUILD)/spare_report/faults
SPARE_FAULTS_REPORT = $(PYTHON) scripts/spare_report.py --list $(SPARE_LIST)

.PHONY: spare-report-faults

# Every bad copy carries one fault on the first NAND2 spare of the list, moved ones by one site (0.054 um).
spare-report-faults:
	@rm -rf $(SPARE_FAULTS_DIR) && mkdir -p $(SPARE_FAULTS_DIR)
	@dir=$(SPARE_FAULTS_DIR); state=$(SPARE_STATE); def=$(SPARE_DEF); \
	for file in $(SPARE_LIST) $$state $$def; do \
		if [ ! -s $$file ]; then echo "spare_report_faults: FAIL, $$file is missing"; exit 1; fi; \
	done; \
	cell=$$(awk '$$1 == "cell" && $$4 ~ /^NAND2/ { print $$2; exit }' $(SPARE_LIST)); \
	pin=$$(awk -v cell=$$cell '$$1 == "pin" && $$2 == cell && $$4 == "INPUT" { print $$3; exit }' $$state); \
	site=$$(awk '$$1 == "UNITS" && $$2 == "DISTANCE" { print int($$4 * 0.054 + 0.5); exit }' $$def); \
	if [ -z "$$cell" ] || [ -z "$$pin" ] || [ -z "$$site" ]; then \
		echo "spare_report_faults: FAIL, no NAND2 spare with an input, or no DEF units"; exit 1; \
	fi; \
	echo "spare_report_faults: faults on $$cell, input $$pin, copies in $$dir"; \
	\
	awk -v cell=$$cell '!(($$1 == "spare" || $$1 == "pin") && $$2 == cell)' $$state > $$dir/state_removed.txt; \
	awk -v cell=$$cell '$$1 == "spare" && $$2 == cell { $$4 = sprintf("%.4f", $$4 + 0.054); \
		$$6 = sprintf("%.4f", $$6 + 0.054) } 1' $$state > $$dir/state_moved.txt; \
	awk -v cell=$$cell -v pin=$$pin '$$1 == "pin" && $$2 == cell && $$3 == pin { $$6 = "-" } 1' \
		$$state > $$dir/state_floating.txt; \
	awk -v cell=$$cell '$$1 == "pin" && $$2 == cell && $$3 == "VDD" { $$6 = "-" } 1' $$state > $$dir/state_vdd_open.txt; \
	awk -v cell=$$cell '$$1 == "spare" && $$2 == cell { $$10 = 0 } 1' $$state > $$dir/state_dont_touch.txt; \
	head -n $$(( $$(wc -l < $$state) / 2 )) $$state > $$dir/state_truncated.txt; \
	\
	awk -v cell=$$cell '$$1 == "-" && $$2 == cell { next } /^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } \
		{ gsub("[(] " cell " [^ ]+ [)] ", "") } 1' $$def > $$dir/def_removed.def; \
	awk -v cell=$$cell -v site=$$site '$$1 == "-" && $$2 == cell { \
		for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += site; break } } 1' $$def > $$dir/def_moved.def; \
	awk -v cell=$$cell -v pin=$$pin '{ gsub("[(] " cell " " pin " [)] ", "") } 1' $$def > $$dir/def_floating.def; \
	\
	failed=0; \
	expect() { \
		name=$$1; wanted=$$2; shift 2; \
		if $(SPARE_FAULTS_REPORT) "$$@" --report $$dir/$$name.txt > $$dir/$$name.log 2>&1; then got=pass; else got=fail; fi; \
		first=$$(grep -m 1 ' FAIL, ' $$dir/$$name.log | sed 's/^spare_report: //' | cut -c 1-110); \
		if [ $$got = $$wanted ]; then echo "spare_report_faults: $$name: $$got as required$${first:+ ($$first)}"; \
		else echo "spare_report_faults: $$name: FAIL, the report gave $$got"; failed=1; fi; \
	}; \
	expect good pass --state $$state --def $$def; \
	for fault in removed moved floating vdd_open dont_touch truncated; do \
		expect state_$$fault fail --state $$dir/state_$$fault.txt; \
	done; \
	for fault in removed moved floating; do \
		expect def_$$fault fail --state $$state --def $$dir/def_$$fault.def; \
	done; \
	if [ $$failed -eq 0 ]; then echo "spare_report_faults: PASS"; else echo "spare_report_faults: FAIL"; exit 1; fi

# Release 1.4 uses 26 spares of the base. Point IRQ_FINAL_DIR at the edit folder to check a layout in progress.
IRQ_FINAL_DIR ?= $(BUILD)/eco/clamp_irq/final
IRQ_SPARE_MAP ?= $(BUILD)/eco/clamp_irq/map/spare_map
IRQ_SPARE_DIR ?= $(BUILD)/eco/clamp_irq/spare_report
IRQ_SPARE_GRID ?= $(SPARE_BUILD)/floorplan/spare_grid.tcl
IRQ_SPARE_STATE := $(IRQ_SPARE_DIR)/state_clamp_irq.txt
IRQ_SPARE_DB = $(IRQ_FINAL_DIR)/$(DESIGN_TOP).odb
IRQ_SPARE_DEF = $(IRQ_FINAL_DIR)/$(DESIGN_TOP).def
IRQ_SPARE_REPORT = $(PYTHON) scripts/spare_report.py --list $(SPARE_LIST) --register-clock clk_cfg

.PHONY: eco-clamp-irq-spare-state eco-clamp-irq-spare-report eco-clamp-irq-spare-report-faults

# The stamp holds the database's path as well as its hash, so a dump of the edit folder is never taken for
# one of the final folder.
$(IRQ_SPARE_DIR)/state_inputs.sha256: FORCE
	$(call hash_stamp,$(IRQ_SPARE_DB) $(PHYSICAL_FLOW)/spare_state.tcl $(PHYSICAL_FLOW)/library.tcl \
		$(PHYSICAL_FLOW)/settings/library.tcl $(IRQ_SPARE_GRID) $(FUNC_SDC),$(IRQ_FINAL_DIR))

# dump the spares of the fix's final database
$(IRQ_SPARE_STATE): $(IRQ_SPARE_DIR)/state_inputs.sha256
	@mkdir -p $(IRQ_SPARE_DIR)/logs
	@echo "eco-clamp-irq-spare-state: dumping $(IRQ_SPARE_DB)"
	PLATFORM_DIR=$(ASAP7_DIR) SPARE_GRID=$(IRQ_SPARE_GRID) SPARE_STAGE=clamp_irq SPARE_STAGE_DB=$(IRQ_SPARE_DB) \
		FUNC_SDC=$(FUNC_SDC) SPARE_STATE=$@.partial $(PNR) $(PHYSICAL_FLOW)/spare_state.tcl \
		> $(IRQ_SPARE_DIR)/logs/state_clamp_irq.log 2>&1 || { tail -n 20 $(IRQ_SPARE_DIR)/logs/state_clamp_irq.log; exit 1; }
	@grep '^spare_state: ' $(IRQ_SPARE_DIR)/logs/state_clamp_irq.log
	@mv $@.partial $@

eco-clamp-irq-spare-state: $(IRQ_SPARE_STATE)

# judge the used spares against the map and every other spare as in the base
eco-clamp-irq-spare-report: $(IRQ_SPARE_STATE)
	$(IRQ_SPARE_REPORT) --map $(IRQ_SPARE_MAP) --state $(IRQ_SPARE_STATE) --def $(IRQ_SPARE_DEF) \
		--report $(IRQ_SPARE_DIR)/spare_report.rpt --csv $(IRQ_SPARE_DIR)/spare_cells.csv \
		> $(IRQ_SPARE_DIR)/logs/spare_report.log 2>&1 || { grep -E 'FAIL' $(IRQ_SPARE_DIR)/logs/spare_report.log; exit 1; }
	@tail -n 2 $(IRQ_SPARE_DIR)/logs/spare_report.log

# Every bad copy carries one fault. The spare and pin that each fault script picks are printed in its log.
IRQ_SPARE_FAULTS_DIR ?= $(IRQ_SPARE_DIR)/faults

eco-clamp-irq-spare-report-faults: $(IRQ_SPARE_STATE)
	@rm -rf $(IRQ_SPARE_FAULTS_DIR) && mkdir -p $(IRQ_SPARE_FAULTS_DIR)
	@dir=$(IRQ_SPARE_FAULTS_DIR); state=$(IRQ_SPARE_STATE); def=$(IRQ_SPARE_DEF); map=$(IRQ_SPARE_MAP); \
	for file in $(SPARE_LIST) $$state $$def $$map; do \
		if [ ! -s $$file ]; then echo "irq_spare_faults: FAIL, $$file is missing"; exit 1; fi; \
	done; \
	echo "irq_spare_faults: copies in $$dir"; \
	\
	for fault in used_tied unused_rewired; do \
		$(PYTHON) tests/faults/spare_$$fault.py --map $$map --state $$state --def $$def \
			--state-out $$dir/state_$$fault.txt --def-out $$dir/def_$$fault.def \
			|| { echo "irq_spare_faults: FAIL, fault $$fault was not planted"; exit 1; }; \
	done; \
	spare=$$(awk '!/^#/ && $$5 == "gate" { print $$1; exit }' $$map); \
	awk '!/^#/ && !done { sub(/x[0-9]+_ASAP7/, "x2_ASAP7", $$3); done = 1 } 1' $$map > $$dir/map_master.txt; \
	{ cat $$map; echo "spare_g99_nand2_0 g99 NAND2x1_ASAP7_75t_L ghost gate eco_clamp_irq_ghost"; } > $$dir/map_unknown.txt; \
	grep -v "^$$spare " $$map > $$dir/map_dropped.txt; \
	echo "irq_spare_faults: map faults on the first line and on $$spare"; \
	\
	failed=0; \
	expect() { \
		name=$$1; wanted=$$2; shift 2; \
		if $(IRQ_SPARE_REPORT) "$$@" --report $$dir/$$name.txt > $$dir/$$name.log 2>&1; then got=pass; else got=fail; fi; \
		first=$$(grep -m 1 ' FAIL, ' $$dir/$$name.log | sed 's/^spare_report: //' | cut -c 1-150); \
		if [ $$got = $$wanted ]; then echo "irq_spare_faults: $$name: $$got as required$${first:+ ($$first)}"; \
		else echo "irq_spare_faults: $$name: FAIL, the report gave $$got"; failed=1; fi; \
	}; \
	expect good pass --map $$map --state $$state --def $$def; \
	for fault in used_tied unused_rewired; do \
		expect state_$$fault fail --map $$map --state $$dir/state_$$fault.txt --def $$def; \
		expect def_$$fault fail --map $$map --state $$state --def $$dir/def_$$fault.def; \
	done; \
	for fault in master unknown dropped; do \
		expect map_$$fault fail --map $$dir/map_$$fault.txt --state $$state --def $$def; \
	done; \
	if [ $$failed -eq 0 ]; then echo "irq_spare_faults: PASS"; else echo "irq_spare_faults: FAIL"; exit 1; fi

# Planted faults of the spare report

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

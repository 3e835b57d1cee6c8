# Hand-off constraints

ifndef FINAL_DIR
$(error scripts/handoff_sdc.mk must be included after flow/physical.mk)
endif

HANDOFF_DIR ?= $(BUILD)/handoff
# logs and check sessions stay out of the hand-off folder
HANDOFF_SDC_WORK := $(BUILD)/handoff_sdc
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS ?= $(TIMING_CORNERS)
HANDOFF_SDC_DB := $(FINAL_DIR)/$(DESIGN_TOP).odb
HANDOFF_SDC_NETLIST := $(FINAL_DIR)/$(DESIGN_TOP).v
HANDOFF_SDC_SPEF := $(FINAL_DIR)/$(DESIGN_TOP).spef
HANDOFF_SDC_STAMP := $(HANDOFF_SDC_WORK)/final.md5
HANDOFF_SDC_COMMITTED_func := $(FUNC_SDC)
HANDOFF_SDC_COMMITTED_shift := $(SHIFT_SDC)
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/$(mode).sdc)

# the check reads these files, a copy of them or a damaged one
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_SDC_CHECK_DIR ?= $(HANDOFF_SDC_WORK)/check
HANDOFF_SDC_CHECK_CORNERS ?= $(HANDOFF_SDC_CORNERS)
HANDOFF_SDC_JOBS ?= 4

# OpenSTA counts the port paths, because it reads the hand-off files as chip integration does
HANDOFF_SDC_TIMER ?= sta -no_splash -threads 2 -exit

.PHONY: handoff-sdc check-handoff-sdc handoff-sdc-always
handoff-sdc-always:

# Take the routed layout as build/final holds it, and never start the layout from here.
# The stamp changes only with the content of the database, the netlist or the parasitics.
$(HANDOFF_SDC_STAMP): handoff-sdc-always
	@mkdir -p $(@D)
	@md5sum $(HANDOFF_SDC_DB) $(HANDOFF_SDC_NETLIST) $(HANDOFF_SDC_SPEF) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

HANDOFF_SDC_ENV = PLATFORM_DIR=$(ASAP7_DIR) DESIGN_TOP=$(DESIGN_TOP) HANDOFF_CORNERS='$(HANDOFF_SDC_CORNERS)' \
	HANDOFF_DB=$(HANDOFF_SDC_DB) HANDOFF_SPEF=$(HANDOFF_SDC_SPEF)

# one session a mode, with every corner loaded
$(HANDOFF_SDC_FILES): private PNR_THREADS = 2
$(HANDOFF_SDC_FILES): $(HANDOFF_DIR)/%.sdc: scripts/handoff_sdc.tcl $(PHYSICAL_FLOW)/corners.tcl $(LIBRARY_INPUTS) $(HANDOFF_SDC_STAMP) \
		$(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(HANDOFF_SDC_WORK)/logs
	@echo "handoff_sdc.tcl: $*, log in $(HANDOFF_SDC_WORK)/logs/$*.log"
	@start=$$(date +%s); \
	$(HANDOFF_SDC_ENV) HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_SDC_COMMITTED_$*) HANDOFF_OUT=$@ \
		$(PNR) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_SDC_WORK)/logs/$*.log \
		| { grep --line-buffered -E '^handoff_sdc: |Error|ERROR' || true; } \
		|| { echo "handoff_sdc.tcl: $* FAIL after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "handoff_sdc.tcl: $* took $$(( $$(date +%s) - start )) s"

handoff-sdc: $(HANDOFF_SDC_FILES)

# per mode and corner, the committed and the hand-off slacks, then the port paths of the hand-off file
# A pair prints only its progress here, and its tables once every pair is done.
HANDOFF_SDC_CHECK_ENV = PLATFORM_DIR=$(ASAP7_DIR) DESIGN_TOP=$(DESIGN_TOP) CHECK_NETLIST=$(HANDOFF_SDC_NETLIST) \
	CHECK_SPEF=$(HANDOFF_SDC_SPEF)
HANDOFF_SDC_CHECK_PAIR = \
	mode=$$1; corner=$$2; base=$(HANDOFF_SDC_CHECK_DIR)/$${mode}_$${corner}; start=$$(date +%s); \
	echo "check-handoff-sdc: $$mode $$corner started"; \
	$(HANDOFF_SDC_CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$3 CHECK_FIGURES=$$base.committed \
		CHECK_REFERENCE= $(PNR) scripts/check_handoff_sdc.tcl > $$base.committed.log 2>&1 \
	&& $(HANDOFF_SDC_CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(HANDOFF_SDC_DIR)/$$mode.sdc \
		CHECK_FIGURES=$$base.handoff CHECK_REFERENCE=$$base.committed $(PNR) scripts/check_handoff_sdc.tcl \
		> $$base.handoff.log 2>&1; \
	status=$$?; \
	$(HANDOFF_SDC_CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(HANDOFF_SDC_DIR)/$$mode.sdc \
		CHECK_REPORT=$$base.ports $(HANDOFF_SDC_TIMER) scripts/check_handoff_ports.tcl > $$base.ports.log 2>&1 \
		|| status=1; \
	echo "check-handoff-sdc: $$mode $$corner finished with status $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status

HANDOFF_SDC_CHECK_JOBS = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),\
	'$(mode) $(corner) $(HANDOFF_SDC_COMMITTED_$(mode))'))

check-handoff-sdc: private PNR_THREADS = 2
check-handoff-sdc: $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/shift.sdc $(HANDOFF_SDC_STAMP)
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	@rm -f $(HANDOFF_SDC_CHECK_DIR)/*.committed* $(HANDOFF_SDC_CHECK_DIR)/*.handoff* $(HANDOFF_SDC_CHECK_DIR)/*.ports*
	@echo "check-handoff-sdc: $(HANDOFF_SDC_DIR) against the committed constraints and for port paths at $(HANDOFF_SDC_CHECK_CORNERS)"
	@start=$$(date +%s); status=0; \
	printf '%s\n' $(HANDOFF_SDC_CHECK_JOBS) | xargs -P $(HANDOFF_SDC_JOBS) -L 1 bash -c '$(HANDOFF_SDC_CHECK_PAIR)' pair || status=1; \
	for mode in $(HANDOFF_SDC_MODES); do for corner in $(HANDOFF_SDC_CHECK_CORNERS); do \
		base=$(HANDOFF_SDC_CHECK_DIR)/$${mode}_$${corner}; \
		grep -E 'FAIL|Error|ERROR' $$base.committed.log; \
		grep -E '^check_handoff_sdc: |Error|ERROR' $$base.handoff.log \
			|| { echo "check-handoff-sdc: $$mode $$corner has no table"; status=1; }; \
		grep -q "^check_handoff_sdc: PASS $$mode $$corner" $$base.handoff.log 2>/dev/null || status=1; \
		grep -E '^check_handoff_ports: |Error|ERROR' $$base.ports.log \
			|| { echo "check-handoff-sdc: $$mode $$corner has no port count"; status=1; }; \
		grep -q "^check_handoff_ports: PASS $$mode $$corner" $$base.ports.log 2>/dev/null || status=1; \
	done; done; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then echo "check-handoff-sdc: PASS in $$elapsed s"; \
	else echo "check-handoff-sdc: FAIL in $$elapsed s"; fi; \
	exit $$status

clean::
	rm -rf $(HANDOFF_SDC_FILES) $(HANDOFF_SDC_WORK)

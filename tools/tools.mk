# Tool commands and their stages

# tools
SYNTH_TOOL := gatesyn
EQUIV_TOOL := eqcheck
TOOL_THREADS ?= 4

# SS corner at 0.63 V and 100 C, LVT ahead of SLVT, and the SRAM's view
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBERTY := $(foreach vt,LVT SLVT,\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBERTY := $(KIT_LIB)/fakeregfile_128x64.lib

# RTL sources, one path a line in rtl/files.f
RTL_LIST ?= rtl/files.f
RTL_SOURCES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)

# Rewrite a stamp only when the hash of its inputs changes, so that stages follow content and not dates.
# A missing input makes sha256sum fail, and the stage with it.
define hash_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; echo "stamp: an input of $@ is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

FORCE:
.PHONY: FORCE

# synthesis, with the functional constraints of the design or grade built
SYNTH_SDC ?= constraints/func.sdc
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_INPUTS = $(RTL_LIST) $(RTL_SOURCES) $(SYNTH_SDC) tools/synth.tcl $(SS_LIBERTY) $(MACRO_LIBERTY)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash_stamp,$(SYNTH_INPUTS),lanes=$(LANES) threads=$(TOOL_THREADS) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	@rm -f $@
	$(SYNTH_TOOL) tools/synth.tcl lanes=$(LANES) out=$(SYNTH_DIR) files=$(RTL_LIST) sdc=$(SYNTH_SDC) \
		threads=$(TOOL_THREADS) 'liberty=$(SS_LIBERTY)' macro=$(MACRO_LIBERTY) 2>&1 | tee $(SYNTH_DIR)/synth.log \
		| { grep --line-buffered -E '^synth:|ERROR|FLOW-04[0-6]|OUT-0|SDC-00[2-6]' || true; }

# equivalence of the last netlist of the flow with the RTL
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_DIR := $(BUILD)/equiv/lanes$(LANES)
EQUIV_BUDGET_S ?= 1800
EQUIV_INPUTS = $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_SOURCES) tools/eqcheck/job.yaml tools/eqcheck/prove.sh \
	tools/eqcheck/drop_ports.py $(SS_LIBERTY) $(MACRO_LIBERTY)

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call hash_stamp,$(EQUIV_INPUTS),lanes=$(LANES) scan=$(EQUIV_SCAN) budget=$(EQUIV_BUDGET_S) $(SYNTH_VERSION) $(EQUIV_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	LANES=$(LANES) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_SCAN=$(EQUIV_SCAN) EQUIV_STAGES=$(SYNTH_DIR)/stages \
		EQUIV_WORK=$(EQUIV_DIR) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(TOOL_THREADS) \
		EQUIV_LIBERTY='$(SS_LIBERTY) $(MACRO_LIBERTY)' EQUIV_SOURCES='$(RTL_SOURCES)' bash tools/eqcheck/prove.sh
	@touch $@

# Synthesis of a patched RTL copy, with the release's script, constraints and libraries

# $(1) synthesis folder, $(2) file list of the copy
define eco_synthesis
	@mkdir -p $(1)
	@echo "synth: patched RTL from $(2), log in $(1)/synth.log"
	@rm -f $(1)/synth.v
	$(SYNTH_TOOL) tools/synth.tcl lanes=$(LANES) out=$(1) files=$(2) sdc=constraints/func.sdc \
		threads=$(TOOL_THREADS) 'liberty=$(SS_LIBERTY)' macro=$(MACRO_LIBERTY) 2>&1 | tee $(1)/synth.log \
		| { grep --line-buffered -E '^synth:|ERROR|FLOW-04[0-6]|OUT-0|SDC-00[2-6]' || true; }
	@test -s $(1)/synth.v || { echo "synth: FAIL, no netlist in $(1)"; exit 1; }
endef

ECO_SYNTH_INPUTS = constraints/func.sdc tools/synth.tcl $(SS_LIBERTY) $(MACRO_LIBERTY)
ECO_SYNTH_STAMP_TEXT = lanes=$(LANES) threads=$(TOOL_THREADS) $(SYNTH_VERSION)

# CLAMP_COUNT functional ECO on release 1.0

ECO_NAME := clamp_count
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/tb.patch eco/$(ECO_NAME)/model.patch
ECO_COPIED := rtl tb model sim tests/cases tests/reset
ECO_RTL_LIST := $(ECO_SRC)/files.f

.PHONY: eco-clamp-count-src

# Copy the released sources and apply each patch, so that the released files stay untouched.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco: FAIL, $$patch does not apply"; exit 1; }; \
	done
	sed -e 's@//.*@@' -e '/^[[:space:]]*$$/d' -e 's@^@$(ECO_SRC)/@' rtl/files.f > $(ECO_RTL_LIST)
	@touch $@

eco-clamp-count-src: $(ECO_SRC)/applied

# synthesis of the patched RTL, as the release synthesizes its own
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/synth.v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call hash_stamp,$(ECO_RTL_LIST) $$(cat $(ECO_RTL_LIST)) $(ECO_SYNTH_INPUTS),$(ECO_SYNTH_STAMP_TEXT))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call eco_synthesis,$(ECO_SYNTH_DIR),$(ECO_RTL_LIST))

# cones of the changed registers, against the released netlist and layout
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_LEF := $(foreach vt,L SL R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
ECO_TWINS = $(shell sed -n '/^set scan_twins {/,/^}/p' $(PHYSICAL_FLOW)/settings/scan.tcl | sed '1d;$$d')

$(ECO_PATCH_DIR)/edits.tcl $(ECO_PATCH_DIR)/cones.rpt &: $(call content,eco/cone_patch.py $(SYNTH_NETLIST) \
		$(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN_TOP).v $(PHYSICAL_FLOW)/settings/scan.tcl)
	@mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) eco/cone_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(FINAL_DIR)/$(DESIGN_TOP).v \
		--lef $(ECO_LEF) --liberty $(SS_LIBERTY) --prefix eco_$(ECO_NAME)_ --scan-twins '$(ECO_TWINS)' \
		--tcl $(ECO_PATCH_DIR)/edits.tcl --report $(ECO_PATCH_DIR)/cones.rpt 2>&1 | tee $(ECO_PATCH_DIR)/cone_patch.log

# edit, place and route the patch on the released layout
ECO_EDIT_DIR := $(ECO_DIR)/edit
ECO_EDITED := $(foreach kind,odb def v spef,$(ECO_EDIT_DIR)/$(DESIGN_TOP).$(kind)) $(ECO_EDIT_DIR)/scan_chains.txt
ECO_ENV = $(BACK_ENV) ECO_START_DIR=$(FINAL_DIR) ECO_EDIT_DIR=$(ECO_EDIT_DIR) ECO_EDITS=$(ECO_PATCH_DIR)/edits.tcl \
	ECO_CHAINS_IN=$(PLACE_DIR)/scan_chains.txt

$(ECO_EDITED) &: private PNR_THREADS = 8
$(ECO_EDITED) &: $(call content,eco/functional_eco.tcl eco/keep_wires.py eco/check_wires.tcl $(LIBRARY_INPUTS) \
		$(PHYSICAL_FLOW)/corners.tcl $(PHYSICAL_FLOW)/settings/cts.tcl $(PHYSICAL_FLOW)/settings/route.tcl \
		$(PHYSICAL_FLOW)/settings/finish.tcl $(PHYSICAL_FLOW)/settings/scan.tcl $(ECO_PATCH_DIR)/edits.tcl \
		$(FINAL) $(PLACE_DIR)/scan_chains.txt)
	@rm -rf $(ECO_EDIT_DIR)
	@mkdir -p $(ECO_EDIT_DIR)/logs
	@echo "functional_eco.tcl: running, log in $(ECO_EDIT_DIR)/logs/functional_eco.log"
	$(ECO_ENV) $(PNR) eco/functional_eco.tcl 2>&1 | tee $(ECO_EDIT_DIR)/logs/functional_eco.log \
		| { grep --line-buffered -E '^functional_eco: |Error|ERROR' || true; }
	@test -s $(ECO_EDIT_DIR)/routed.def || { echo "functional_eco: FAIL, no routed layout"; exit 1; }
	@: > $(ECO_EDIT_DIR)/drc_nets.txt
	@for round in $$(seq 1 20); do \
		$(PYTHON) eco/keep_wires.py --start $(FINAL_DIR)/$(DESIGN_TOP).def --routed $(ECO_EDIT_DIR)/routed.def \
			--touched $(ECO_EDIT_DIR)/touched_nets.txt --keep-routed $(ECO_EDIT_DIR)/drc_nets.txt \
			--out $(ECO_EDIT_DIR)/$(DESIGN_TOP).def --list $(ECO_EDIT_DIR)/reports/rerouted_nets.rpt || exit 1; \
		$(ECO_ENV) $(PNR) eco/check_wires.tcl > $(ECO_EDIT_DIR)/logs/check_wires_$$round.log 2>&1; status=$$?; \
		grep -E '^check_wires: |Error|ERROR' $(ECO_EDIT_DIR)/logs/check_wires_$$round.log; \
		if [ $$status -eq 0 ]; then exit 0; fi; \
		if [ $$status -ne 3 ]; then echo "check_wires: FAIL, exit status $$status"; exit 1; fi; \
	done; \
	echo "check_wires: FAIL, router violations left after 20 rounds"; exit 1

# timing repair on the patch's own extraction, by the release's closure stage
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL := $(foreach kind,odb def v spef,$(ECO_FINAL_DIR)/$(DESIGN_TOP).$(kind))

$(ECO_FINAL) &: private PNR_THREADS = 8
$(ECO_FINAL) &: $(call content,$(PHYSICAL_FLOW)/eco.tcl $(TIMING_INPUTS) $(PHYSICAL_FLOW)/settings/finish.tcl \
		$(PHYSICAL_FLOW)/settings/eco.tcl $(ECO_EDITED))
	@mkdir -p $(ECO_FINAL_DIR)/logs
	@echo "eco.tcl: running on $(ECO_EDIT_DIR), log in $(ECO_FINAL_DIR)/logs/11_eco.log"
	$(BACK_ENV) FINISH_DIR=$(ECO_EDIT_DIR) FINAL_DIR=$(ECO_FINAL_DIR) $(PNR) $(PHYSICAL_FLOW)/eco.tcl 2>&1 \
		| tee $(ECO_FINAL_DIR)/logs/11_eco.log | { grep --line-buffered -E '^eco: |Error|ERROR' || true; }
	cp $(ECO_EDIT_DIR)/scan_chains.txt $(ECO_FINAL_DIR)/scan_chains.txt
	{ echo "# ECO report of $(ECO_NAME), assembled from the stage reports"; \
	  echo "## cones (eco/cone_patch.py)"; cat $(ECO_PATCH_DIR)/cones.rpt; \
	  echo "## edit, placement and route (eco/functional_eco.tcl)"; grep -v '^rerouted: ' $(ECO_EDIT_DIR)/reports/functional_eco.rpt; \
	  echo "## wires (eco/keep_wires.py)"; cat $(ECO_EDIT_DIR)/reports/rerouted_nets.rpt; \
	  echo "## closure on the ECO's extraction (flow/eco.tcl)"; cat $(ECO_FINAL_DIR)/reports/eco.rpt; \
	} > $(ECO_FINAL_DIR)/reports/eco_$(ECO_NAME).rpt

# prove every register input and output of the ECO layout equal to the patched netlist
$(ECO_DIR)/prove/passed: $(call content,eco/prove_layout.py eco/cone_patch.py $(ECO_SYNTH_NETLIST) \
		$(ECO_FINAL_DIR)/$(DESIGN_TOP).v)
	@rm -f $@
	@mkdir -p $(ECO_DIR)/prove
	$(PYTHON) eco/prove_layout.py --synth $(ECO_SYNTH_NETLIST) --layout $(ECO_FINAL_DIR)/$(DESIGN_TOP).v \
		--lef $(ECO_LEF) --liberty $(SS_LIBERTY) --work $(ECO_DIR)/prove --inserted 'scan_out*' \
		2>&1 | tee $(ECO_DIR)/prove/prove_layout.log
	@touch $@

$(ECO_FINAL_DIR)/$(DESIGN_TOP).gds: $(call content,$(PHYSICAL_FLOW)/gds.py $(PHYSICAL_FLOW)/layout_data.py \
		$(FINISH_SETTINGS) $(ECO_FINAL_DIR)/$(DESIGN_TOP).def)
	$(PYTHON_EXE) $(PHYSICAL_FLOW)/gds.py --def $(ECO_FINAL_DIR)/$(DESIGN_TOP).def --platform $(ASAP7_DIR) \
		--settings $(PHYSICAL_FLOW)/settings --top $(DESIGN_TOP) --out $@ 2>&1 | tee $(ECO_FINAL_DIR)/logs/gds.log

.PHONY: eco-clamp-count-synth eco-clamp-count-patch eco-clamp-count

eco-clamp-count-synth: $(ECO_SYNTH_NETLIST)

eco-clamp-count-patch: $(ECO_PATCH_DIR)/edits.tcl
	@grep -v '^  ' $(ECO_PATCH_DIR)/cones.rpt

eco-clamp-count: $(ECO_FINAL) $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds $(ECO_DIR)/prove/passed
	@grep -v '^  \|^rerouted\|^added: \|^#' $(ECO_FINAL_DIR)/reports/eco_$(ECO_NAME).rpt

# the project's own checks on the ECO layout, through the release's targets with the ECO's folders
# Each ECO file is named old with -o, so that no check can start the release's stages to remake it.
ECO_CHECK_VARS := FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_DIR)/views MODEL_VIEWS_DIR=$(ECO_DIR)/views \
	HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SDC_WORK=$(ECO_DIR)/handoff_sdc ANALYSIS_DIR=$(ECO_DIR)/analysis \
	SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_TOP).v SCAN_CHAINS=$(ECO_FINAL_DIR)/scan_chains.txt \
	SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift RESET_SIM_DIR=$(ECO_DIR)/reset_sim RESET_RTL_LIST=$(ECO_RTL_LIST) \
	RESET_NETLIST=$(ECO_SYNTH_NETLIST)
ECO_CHECK_OLD := $(foreach file,$(ECO_FINAL) $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds $(ECO_SYNTH_NETLIST),-o $(file))
ECO_CHECKS := check-eco-floorplan check-layout check-views check-models check-scene-mix check-handoff-sdc scan-shift reset-sim
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(ECO_CHECK_OLD)

.PHONY: eco-clamp-count-views eco-clamp-count-checks check-eco-floorplan

# hand-off folder of the ECO layout
eco-clamp-count-views: $(ECO_FINAL) $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds
	$(ECO_MAKE) views

# floorplan and scan targets on the ECO layout, with its netlist and chains
check-eco-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FINAL_DIR)/$(DESIGN_TOP).def --netlist $(ECO_SYNTH_NETLIST) \
		--top $(DESIGN_TOP) --platform $(ASAP7_DIR) --settings $(PHYSICAL_FLOW)/settings \
		--chains $(ECO_FINAL_DIR)/scan_chains.txt

eco-clamp-count-checks: $(ECO_FINAL) $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds $(ECO_SYNTH_NETLIST) $(ECO_SRC)/applied
	@status=0; for target in $(ECO_CHECKS); do \
		echo "eco-checks: $$target"; \
		$(ECO_MAKE) $$target || { echo "eco-checks: $$target FAIL"; status=1; }; \
	done; \
	for target in bench-checks bench-ones; do \
		echo "eco-checks: $$target"; \
		$(MAKE) --no-print-directory eco-clamp-count-$$target || { echo "eco-checks: $$target FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco-checks: PASS"; else echo "eco-checks: FAIL"; fi; exit $$status

# sign-off of release 1.1, then the project's own checks on its layout
# ECO_SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv, --release applies the release bars.
ECO_SIGNOFF_FLAGS ?=
.PHONY: eco-clamp-count-signoff eco-clamp-count-build eco-clamp-count-signoff-run

# the ECO layout, its proof and its hand-off folder
eco-clamp-count-build: $(ECO_FINAL) $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds $(ECO_DIR)/prove/passed $(ECO_SYNTH_NETLIST) \
		$(ECO_SRC)/applied
	$(MAKE) --no-print-directory eco-clamp-count-views

eco-clamp-count-signoff-run: eco-clamp-count-build
	signoff run signoff/coua_eqa_clamp_count.toml -j 8 $(ECO_SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff

eco-clamp-count-signoff: eco-clamp-count-build
	@status=0; \
	$(MAKE) --no-print-directory eco-clamp-count-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco-clamp-count-checks || status=1; \
	exit $$status

# the scan shift alone on the ECO netlist as it stands, for the planted fault
.PHONY: eco-clamp-count-scan-shift
eco-clamp-count-scan-shift:
	$(ECO_MAKE) scan-shift

# the hand-off constraints' check alone on the ECO layout, for the planted fault
.PHONY: eco-clamp-count-check-handoff-sdc
eco-clamp-count-check-handoff-sdc:
	$(ECO_MAKE) check-handoff-sdc

# the locked bench and its range checks on the patched RTL and bench, through the release's bench targets
# The bench reads tests/cases from the checkout at run time, which no patch of the ECO changes.
ECO_BENCH_DESIGN ?= eco/$(ECO_NAME)/design.json
ECO_BENCH_RTL_LIST ?= $(ECO_RTL_LIST)
ECO_BENCH_DIR ?= $(ECO_DIR)/bench_checks
ECO_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_DESIGN=$(ECO_BENCH_DESIGN) BENCH_RTL_LIST=$(ECO_BENCH_RTL_LIST)

.PHONY: eco-clamp-count-bench-checks eco-clamp-count-bench-ones eco-clamp-count-bench-wrap

eco-clamp-count-bench-checks: $(ECO_SRC)/applied
	$(ECO_BENCH_MAKE) BENCH_DIR=$(ECO_BENCH_DIR) bench-checks

eco-clamp-count-bench-ones: $(ECO_SRC)/applied
	$(ECO_BENCH_MAKE) BENCH_DIR=$(ECO_BENCH_DIR) bench-ones

eco-clamp-count-bench-wrap: $(ECO_SRC)/applied
	$(ECO_BENCH_MAKE) BENCH_DIR=$(ECO_BENCH_DIR) bench-wrap

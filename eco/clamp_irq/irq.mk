# Release 1.4: the clamp interrupt as a metal-only fix on the production base (release 1.3)

# Sources: the released files with release 1.1's patches, then the fix's own. Release 1.1's files stay untouched.
IRQ_NAME := clamp_irq
IRQ_DIR := $(BUILD)/eco/$(IRQ_NAME)
IRQ_SRC := $(IRQ_DIR)/src
IRQ_PATCHES := $(ECO_PATCHES) $(wildcard eco/$(IRQ_NAME)/rtl.patch eco/$(IRQ_NAME)/tb.patch eco/$(IRQ_NAME)/model.patch)
IRQ_RTL_LIST := $(IRQ_SRC)/files.f

.PHONY: eco-clamp-irq-src

$(IRQ_SRC)/applied: $(IRQ_PATCHES) $(shell find $(ECO_COPIED) -type f)
	@rm -rf $(IRQ_SRC)
	@mkdir -p $(IRQ_SRC)
	cp -r --parents $(ECO_COPIED) $(IRQ_SRC)
	@for patch in $(IRQ_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(IRQ_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco: FAIL, $$patch does not apply"; exit 1; }; \
	done
	sed -e 's@//.*@@' -e '/^[[:space:]]*$$/d' -e 's@^@$(IRQ_SRC)/@' rtl/files.f > $(IRQ_RTL_LIST)
	@touch $@

eco-clamp-irq-src: $(IRQ_SRC)/applied

# synthesis of the patched RTL with the release's settings: the reference of every proof and of sign-off
IRQ_SYNTH_DIR := $(IRQ_DIR)/synth
IRQ_SYNTH_NETLIST := $(IRQ_SYNTH_DIR)/synth.v

$(IRQ_SYNTH_DIR)/inputs.sha256: $(IRQ_SRC)/applied FORCE
	$(call hash_stamp,$(IRQ_RTL_LIST) $$(cat $(IRQ_RTL_LIST)) $(ECO_SYNTH_INPUTS),$(ECO_SYNTH_STAMP_TEXT))

$(IRQ_SYNTH_NETLIST): $(IRQ_SYNTH_DIR)/inputs.sha256
	$(call eco_synthesis,$(IRQ_SYNTH_DIR),$(IRQ_RTL_LIST))

.PHONY: eco-clamp-irq-synth
eco-clamp-irq-synth: $(IRQ_SYNTH_NETLIST)

# the locked bench and its range checks on the fix's RTL and bench, through the release's bench targets
IRQ_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_DESIGN=eco/$(IRQ_NAME)/design.json BENCH_RTL_LIST=$(IRQ_RTL_LIST)

.PHONY: eco-clamp-irq-bench-checks eco-clamp-irq-bench-ones eco-clamp-irq-model-test

eco-clamp-irq-bench-checks: $(IRQ_SRC)/applied
	$(IRQ_BENCH_MAKE) BENCH_DIR=$(IRQ_DIR)/bench_checks bench-checks

eco-clamp-irq-bench-ones: $(IRQ_SRC)/applied
	$(IRQ_BENCH_MAKE) BENCH_DIR=$(IRQ_DIR)/bench_checks bench-ones

# the reference model's tests on the fix's model
eco-clamp-irq-model-test: $(IRQ_SRC)/applied
	cd $(IRQ_SRC) && python3 -m pytest -q model

# The fix starts from the production base's final layout, its spare list and its scan chains.
IRQ_BASE_FINAL := $(SPARE_BUILD)/final
IRQ_BASE_FILES := $(foreach kind,odb def v spef gds,$(IRQ_BASE_FINAL)/$(DESIGN_TOP).$(kind)) \
	$(SPARE_BUILD)/place/spare_cells.txt $(SPARE_BUILD)/place/scan_chains.txt $(SPARE_BUILD)/synth/lanes$(LANES)/synth.v

IRQ_BASE := $(call content,$(IRQ_BASE_FILES))

# the base layout, built in its own make when a file is missing
$(IRQ_BASE_FILES) &:
	$(MAKE) --no-print-directory spare-build

# miter of the base's netlist against the patched one: the changed register inputs
IRQ_MITER_DIR := $(IRQ_DIR)/miter

$(IRQ_MITER_DIR)/cones.rpt: $(call content,eco/cone_patch.py $(IRQ_SYNTH_NETLIST)) $(IRQ_BASE)
	@mkdir -p $(IRQ_MITER_DIR)
	$(PYTHON) eco/cone_patch.py --old $(SPARE_BUILD)/synth/lanes$(LANES)/synth.v --new $(IRQ_SYNTH_NETLIST) \
		--layout $(IRQ_BASE_FINAL)/$(DESIGN_TOP).v --lef $(ECO_LEF) --liberty $(SS_LIBERTY) --prefix eco_$(IRQ_NAME)_ \
		--scan-twins '$(ECO_TWINS)' --tcl $(IRQ_MITER_DIR)/cell_copy.tcl --report $@.partial \
		2>&1 | tee $(IRQ_MITER_DIR)/cone_patch.log
	@mv $@.partial $@
	@grep -A2 '^registers' $@

# the patch mapped onto spares: map, edits, edited nets and scan chains
IRQ_MAP_DIR := $(IRQ_DIR)/map
IRQ_MAP := $(IRQ_MAP_DIR)/spare_map
IRQ_MAPPED := $(IRQ_MAP) $(foreach file,edits.tcl edited_nets.txt spare_patch.rpt scan_chains.txt endpoints.txt,\
	$(IRQ_MAP_DIR)/$(file))

$(IRQ_MAPPED) &: $(call content,eco/spare_patch.py eco/$(IRQ_NAME)/patch.txt $(IRQ_MITER_DIR)/cones.rpt) \
		$(IRQ_BASE)
	@mkdir -p $(IRQ_MAP_DIR)
	$(PYTHON) eco/spare_patch.py --recipe eco/$(IRQ_NAME)/patch.txt --netlist $(IRQ_BASE_FINAL)/$(DESIGN_TOP).v \
		--def $(IRQ_BASE_FINAL)/$(DESIGN_TOP).def --spares $(SPARE_BUILD)/place/spare_cells.txt \
		--synth $(IRQ_SYNTH_NETLIST) --lef $(ECO_LEF) --prefix eco_$(IRQ_NAME)_ --cones $(IRQ_MITER_DIR)/cones.rpt \
		--chains-in $(SPARE_BUILD)/place/scan_chains.txt --chains-out $(IRQ_MAP_DIR)/scan_chains.txt \
		--map $(IRQ_MAP) --tcl $(IRQ_MAP_DIR)/edits.tcl --nets $(IRQ_MAP_DIR)/edited_nets.txt \
		--report $(IRQ_MAP_DIR)/spare_patch.rpt --endpoints $(IRQ_MAP_DIR)/endpoints.txt

# The map is committed beside the recipe, so that the proof's pairing is on record; it must equal the built one.
.PHONY: eco-clamp-irq-check-map
eco-clamp-irq-check-map: $(IRQ_MAP)
	@cmp -s eco/$(IRQ_NAME)/spare_map $(IRQ_MAP) \
		&& echo "spare_map: PASS, eco/$(IRQ_NAME)/spare_map equals the mapping step's" \
		|| { echo "spare_map: FAIL, eco/$(IRQ_NAME)/spare_map differs from $(IRQ_MAP)"; exit 1; }

# timing of the mapped cones on the base's placement, against each changed endpoint's budget
IRQ_MAP_ENV = $(BACK_ENV) MAP_DIR=$(IRQ_MAP_DIR)/timing MAP_NETS=$(IRQ_MAP_DIR)/edited_nets.txt \
	MAP_ENDPOINTS=$(IRQ_MAP_DIR)/endpoints.txt MAP_FILLERS='$(shell sed -n 's/^set finish_fillers {\(.*\)}/\1/p' flow/settings/finish.tcl)'
# tag, database, parasitics, edits, mode, corner, check, write
IRQ_MAP_SESSIONS := \
	base_spef_func_ss_setup:$(IRQ_BASE_FINAL)/$(DESIGN_TOP).odb:$(IRQ_BASE_FINAL)/$(DESIGN_TOP).spef:-:func:SS:setup:0 \
	base_est_func_ss_setup:$(IRQ_BASE_FINAL)/$(DESIGN_TOP).odb:-:-:func:SS:setup:0 \
	patch_est_func_ss_setup:$(IRQ_BASE_FINAL)/$(DESIGN_TOP).odb:-:$(IRQ_MAP_DIR)/edits.tcl:func:SS:setup:1 \
	base_est_func_ff_hold:$(IRQ_BASE_FINAL)/$(DESIGN_TOP).odb:-:-:func:FF:hold:0 \
	patch_est_func_ff_hold:$(IRQ_BASE_FINAL)/$(DESIGN_TOP).odb:-:$(IRQ_MAP_DIR)/edits.tcl:func:FF:hold:0 \
	base_est_shift_ff_hold:$(IRQ_BASE_FINAL)/$(DESIGN_TOP).odb:-:-:shift:FF:hold:0 \
	patch_est_shift_ff_hold:$(IRQ_BASE_FINAL)/$(DESIGN_TOP).odb:-:$(IRQ_MAP_DIR)/edits.tcl:shift:FF:hold:0

$(IRQ_MAP_DIR)/budget.rpt $(IRQ_MAP_DIR)/timing/patched.v &: $(call content,eco/metal_map.tcl eco/budget_table.py \
		$(TIMING_INPUTS)) $(IRQ_MAPPED)
	@rm -rf $(IRQ_MAP_DIR)/timing && mkdir -p $(IRQ_MAP_DIR)/timing
	@echo "metal_map: $(words $(IRQ_MAP_SESSIONS)) sessions, logs in $(IRQ_MAP_DIR)/timing"
	@status=0; for session in $(IRQ_MAP_SESSIONS); do \
		IFS=: read tag db spef edits mode corner check write <<< "$$session"; \
		[ "$$spef" = - ] && spef=; [ "$$edits" = - ] && edits=; \
		$(IRQ_MAP_ENV) MAP_TAG=$$tag MAP_DB=$$db MAP_SPEF=$$spef MAP_EDITS=$$edits MAP_MODE=$$mode \
			MAP_CORNER=$$corner MAP_CHECK=$$check MAP_WRITE=$$write $(PNR) eco/metal_map.tcl \
			> $(IRQ_MAP_DIR)/timing/$$tag.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h '^metal_map: wrote' $(IRQ_MAP_DIR)/timing/*.log; \
	if [ $$status -ne 0 ]; then echo "metal_map: FAIL, a session failed"; exit 1; fi
	$(PYTHON) eco/budget_table.py --timing $(IRQ_MAP_DIR)/timing --endpoints $(IRQ_MAP_DIR)/endpoints.txt \
		--report $(IRQ_MAP_DIR)/budget.rpt

# proof of the patched netlist on the base's placement, before any routing
$(IRQ_MAP_DIR)/prove/passed: $(call content,eco/prove_layout.py eco/cone_patch.py $(IRQ_SYNTH_NETLIST) \
		$(IRQ_MAP_DIR)/timing/patched.v $(IRQ_MAP))
	@rm -f $@
	@mkdir -p $(IRQ_MAP_DIR)/prove
	$(PYTHON) eco/prove_layout.py --synth $(IRQ_SYNTH_NETLIST) --layout $(IRQ_MAP_DIR)/timing/patched.v \
		--lef $(ECO_LEF) --liberty $(SS_LIBERTY) --work $(IRQ_MAP_DIR)/prove --inserted 'scan_out*' --map $(IRQ_MAP) \
		2>&1 | tee $(IRQ_MAP_DIR)/prove/prove_layout.log
	@touch $@

.PHONY: eco-clamp-irq-map
eco-clamp-irq-map: $(IRQ_MAP_DIR)/budget.rpt $(IRQ_MAP_DIR)/prove/passed
	@cat $(IRQ_MAP_DIR)/budget.rpt

# Route the edited nets in the router's edit session on the base, then give the router's neighbours back their
# base wires where the check allows, as release 1.1's splice does.
IRQ_EDIT_DIR := $(IRQ_DIR)/edit
IRQ_EDITED := $(foreach kind,odb def v spef,$(IRQ_EDIT_DIR)/$(DESIGN_TOP).$(kind)) $(IRQ_EDIT_DIR)/session.guide \
	$(IRQ_EDIT_DIR)/dont_touch.txt
IRQ_ROUTE_ENV = $(BACK_ENV) ECO_START_DB=$(IRQ_BASE_FINAL)/$(DESIGN_TOP).odb ECO_EDIT_DIR=$(IRQ_EDIT_DIR) \
	ECO_EDITS=$(IRQ_MAP_DIR)/edits.tcl ECO_NETS=$(IRQ_MAP_DIR)/edited_nets.txt

$(IRQ_EDITED) &: private PNR_THREADS = 8
$(IRQ_EDITED) &: $(call content,tools/metal_route.tcl eco/keep_wires.py eco/check_wires.tcl flow/guides.tcl eco/dont_touch.tcl \
		$(LIBRARY_INPUTS) flow/settings/route.tcl flow/settings/finish.tcl $(IRQ_MAP_DIR)/edits.tcl \
		$(IRQ_MAP_DIR)/edited_nets.txt) $(IRQ_BASE) $(IRQ_MAP_DIR)/budget.rpt $(IRQ_MAP_DIR)/prove/passed
	@rm -rf $(IRQ_EDIT_DIR)
	@mkdir -p $(IRQ_EDIT_DIR)/logs
	@echo "metal_route: running, log in $(IRQ_EDIT_DIR)/logs/metal_route.log"
	$(IRQ_ROUTE_ENV) $(PNR) tools/metal_route.tcl 2>&1 | tee $(IRQ_EDIT_DIR)/logs/metal_route.log \
		| { grep --line-buffered -E '^metal_route: |Error|ERROR' || true; }
	@test -s $(IRQ_EDIT_DIR)/routed.def || { echo "metal_route: FAIL, no routed layout"; exit 1; }
	$(PHYSICAL_ENV) FINAL_DIR=$(IRQ_EDIT_DIR)/session GUIDES_FILE=$(IRQ_EDIT_DIR)/session.guide $(PNR) flow/guides.tcl \
		> $(IRQ_EDIT_DIR)/logs/guides.log 2>&1 || { tail -n 5 $(IRQ_EDIT_DIR)/logs/guides.log; exit 1; }
	@grep '^guides: ' $(IRQ_EDIT_DIR)/logs/guides.log
	$(PHYSICAL_ENV) DONT_TOUCH_DB=$(IRQ_EDIT_DIR)/session/$(DESIGN_TOP).odb DONT_TOUCH_LIST=$(IRQ_EDIT_DIR)/dont_touch.txt \
		$(PNR) eco/dont_touch.tcl > $(IRQ_EDIT_DIR)/logs/dont_touch.log 2>&1 \
		|| { tail -n 5 $(IRQ_EDIT_DIR)/logs/dont_touch.log; exit 1; }
	@grep '^dont_touch: ' $(IRQ_EDIT_DIR)/logs/dont_touch.log
	@: > $(IRQ_EDIT_DIR)/drc_nets.txt
	@for round in $$(seq 1 20); do \
		$(PYTHON) eco/keep_wires.py --start $(IRQ_BASE_FINAL)/$(DESIGN_TOP).def --routed $(IRQ_EDIT_DIR)/routed.def \
			--touched $(IRQ_EDIT_DIR)/touched_nets.txt --keep-routed $(IRQ_EDIT_DIR)/drc_nets.txt \
			--out $(IRQ_EDIT_DIR)/$(DESIGN_TOP).def --list $(IRQ_EDIT_DIR)/reports/rerouted_nets.rpt || exit 1; \
		$(IRQ_ROUTE_ENV) $(PNR) eco/check_wires.tcl > $(IRQ_EDIT_DIR)/logs/check_wires_$$round.log 2>&1; status=$$?; \
		grep -E '^check_wires: |Error|ERROR' $(IRQ_EDIT_DIR)/logs/check_wires_$$round.log; \
		if [ $$status -eq 0 ]; then exit 0; fi; \
		if [ $$status -ne 3 ]; then echo "check_wires: FAIL, exit status $$status"; exit 1; fi; \
	done; \
	echo "check_wires: FAIL, router violations left after 20 rounds"; exit 1

# The final layout is the checked splice, with the session's routing guides and dont_touch marks in its database
# and extracted as the flow's last stage extracts. No repair runs, because a repair would add or resize cells.
IRQ_FINAL_DIR := $(IRQ_DIR)/final
IRQ_FINAL := $(foreach kind,odb def v spef,$(IRQ_FINAL_DIR)/$(DESIGN_TOP).$(kind)) $(IRQ_FINAL_DIR)/scan_chains.txt
IRQ_GDS := $(IRQ_FINAL_DIR)/$(DESIGN_TOP).gds

$(IRQ_FINAL) &: $(call content,eco/metal_final.tcl $(LIBRARY_INPUTS) flow/settings/finish.tcl $(IRQ_EDITED) \
		$(IRQ_MAP_DIR)/scan_chains.txt)
	@rm -rf $(IRQ_FINAL_DIR)
	@mkdir -p $(IRQ_FINAL_DIR)/logs $(IRQ_FINAL_DIR)/reports
	$(PHYSICAL_ENV) ECO_EDIT_DIR=$(IRQ_EDIT_DIR) ECO_GUIDES=$(IRQ_EDIT_DIR)/session.guide \
		ECO_DONT_TOUCH=$(IRQ_EDIT_DIR)/dont_touch.txt ECO_FINAL_DIR=$(IRQ_FINAL_DIR) \
		$(PNR) eco/metal_final.tcl > $(IRQ_FINAL_DIR)/logs/metal_final.log 2>&1 \
		|| { tail -n 5 $(IRQ_FINAL_DIR)/logs/metal_final.log; exit 1; }
	@grep '^metal_final: ' $(IRQ_FINAL_DIR)/logs/metal_final.log
	cp $(IRQ_EDIT_DIR)/$(DESIGN_TOP).def $(IRQ_FINAL_DIR)/
	cp $(IRQ_MAP_DIR)/scan_chains.txt $(IRQ_FINAL_DIR)/scan_chains.txt
	{ echo "# change list of $(IRQ_NAME), assembled from the stage reports"; \
	  echo "## changed register inputs (eco/cone_patch.py)"; \
	  awk '/^registers/ { keep = 1; print; next } /^[^ ]/ { keep = 0 } keep' $(IRQ_MITER_DIR)/cones.rpt; \
	  echo "## spares used and nets edited (eco/spare_patch.py)"; cat $(IRQ_MAP_DIR)/spare_patch.rpt; \
	  echo "## setup budget before routing (eco/budget_table.py)"; cat $(IRQ_MAP_DIR)/budget.rpt; \
	  echo "## routing of the edited nets"; cat $(IRQ_EDIT_DIR)/reports/metal_route.rpt; \
	  echo "## wires (eco/keep_wires.py)"; cat $(IRQ_EDIT_DIR)/reports/rerouted_nets.rpt; \
	} > $(IRQ_FINAL_DIR)/reports/change_list.rpt

$(IRQ_GDS): $(call content,flow/gds.py flow/layout_data.py flow/settings/finish.tcl flow/settings/library.tcl \
		$(IRQ_FINAL_DIR)/$(DESIGN_TOP).def)
	$(PYTHON_EXE) flow/gds.py --def $(IRQ_FINAL_DIR)/$(DESIGN_TOP).def --platform $(ASAP7_DIR) \
		--settings flow/settings --top $(DESIGN_TOP) --out $@ 2>&1 | tee $(IRQ_FINAL_DIR)/logs/gds.log

# prove every register input and output of the final layout equal to the patched netlist
$(IRQ_DIR)/prove/passed: $(call content,eco/prove_layout.py eco/cone_patch.py $(IRQ_SYNTH_NETLIST) \
		$(IRQ_FINAL_DIR)/$(DESIGN_TOP).v $(IRQ_MAP))
	@rm -f $@
	@mkdir -p $(IRQ_DIR)/prove
	$(PYTHON) eco/prove_layout.py --synth $(IRQ_SYNTH_NETLIST) --layout $(IRQ_FINAL_DIR)/$(DESIGN_TOP).v \
		--lef $(ECO_LEF) --liberty $(SS_LIBERTY) --work $(IRQ_DIR)/prove --inserted 'scan_out*' --map $(IRQ_MAP) \
		2>&1 | tee $(IRQ_DIR)/prove/prove_layout.log
	@touch $@

# the mask report against the base's GDS, and its planted base layer faults on the fix's GDS
IRQ_MASK_MAKE = $(MAKE) --no-print-directory MASK_REFERENCE=$(IRQ_BASE_FINAL)/$(DESIGN_TOP).gds MASK_GDS=$(IRQ_GDS) \
	MASK_FAULT_SOURCE=$(IRQ_GDS) MASK_DIR=$(IRQ_DIR)/mask_report MASK_EXPECT_CHANGE=1

.PHONY: eco-clamp-irq eco-clamp-irq-mask-report eco-clamp-irq-mask-report-fault

eco-clamp-irq-mask-report: $(IRQ_GDS)
	$(IRQ_MASK_MAKE) mask-report

eco-clamp-irq-mask-report-fault: $(IRQ_GDS)
	$(IRQ_MASK_MAKE) mask-report-fault

$(IRQ_DIR)/mask_report/mask_report.csv: $(call content,scripts/mask_report.py $(IRQ_GDS) $(IRQ_BASE_FINAL)/$(DESIGN_TOP).gds)
	$(IRQ_MASK_MAKE) mask-report

eco-clamp-irq: $(IRQ_FINAL) $(IRQ_GDS) $(IRQ_DIR)/prove/passed
	@grep -E '^(registers|spares|nets|budget_table|cells|[0-9]+ router)' $(IRQ_FINAL_DIR)/reports/change_list.rpt || true

# The own checks and hand-off views run through the base's make, with the fix's folders, netlist and chains.
# Each file of the fix and the base's synthesis are named old with -o, so that no check remakes them.
IRQ_CHECK_VARS := FINAL_DIR=$(IRQ_FINAL_DIR) VIEWS_DIR=$(IRQ_DIR)/views MODEL_VIEWS_DIR=$(IRQ_DIR)/views \
	HANDOFF_DIR=$(IRQ_DIR)/handoff HANDOFF_SDC_WORK=$(IRQ_DIR)/handoff_sdc ANALYSIS_DIR=$(IRQ_DIR)/analysis \
	SCAN_NETLIST=$(IRQ_FINAL_DIR)/$(DESIGN_TOP).v SCAN_CHAINS=$(IRQ_FINAL_DIR)/scan_chains.txt \
	SCAN_SHIFT_DIR=$(IRQ_DIR)/scan_shift RESET_SIM_DIR=$(IRQ_DIR)/reset_sim RESET_RTL_LIST=$(IRQ_RTL_LIST) \
	RESET_NETLIST=$(IRQ_SYNTH_NETLIST) SPARE_DIR=$(IRQ_SPARE_DIR) \
	HANDOFF_EXTRA='$(IRQ_MAP) $(IRQ_MAP_DIR)/edited_nets.txt $(IRQ_FINAL_DIR)/reports/change_list.rpt \
		$(IRQ_DIR)/mask_report/mask_report.csv'
IRQ_CHECK_OLD := $(foreach file,$(IRQ_FINAL) $(IRQ_GDS) $(IRQ_SYNTH_NETLIST) $(SPARE_BUILD)/synth/lanes$(LANES)/synth.v \
	$(IRQ_SPARE_DIR)/spare_cells.csv $(IRQ_DIR)/mask_report/mask_report.csv,-o $(file))
IRQ_MAKE = $(SPARE_MAKE) $(IRQ_CHECK_VARS) $(IRQ_CHECK_OLD)
IRQ_CHECKS := check-layout hold-buffer-groups check-views check-models check-scene-mix check-handoff-sdc scan-shift reset-sim

.PHONY: eco-clamp-irq-views eco-clamp-irq-checks eco-clamp-irq-check-floorplan eco-clamp-irq-check-lef-pins

# any release target on the fix, for example make irq-check-layout
irq-%: spare-prepare
	$(IRQ_MAKE) $*

# hand-off folder of the fix, with the spare list of used and unused spares, the change list and the mask list
eco-clamp-irq-views: $(IRQ_FINAL) $(IRQ_GDS) $(IRQ_DIR)/mask_report/mask_report.csv spare-prepare
	$(MAKE) --no-print-directory eco-clamp-irq-spare-report
	$(IRQ_MAKE) views

# floorplan and scan targets on the fix, with the used spare flops counted in their chain
eco-clamp-irq-check-floorplan: $(SPARE_FLOW)/copied
	$(PYTHON) scripts/check_floorplan.py --def $(IRQ_FINAL_DIR)/$(DESIGN_TOP).def --netlist $(IRQ_SYNTH_NETLIST) \
		--top $(DESIGN_TOP) --platform $(ASAP7_DIR) --settings $(SPARE_FLOW)/settings \
		--chains $(IRQ_FINAL_DIR)/scan_chains.txt --map $(IRQ_MAP)

# The fix drops into release 1.1's slot, so its LEF pins equal release 1.1's.
eco-clamp-irq-check-lef-pins:
	@test -s $(ECO_DIR)/handoff/$(DESIGN_TOP).lef || $(MAKE) --no-print-directory eco-clamp-count-views
	$(PYTHON) scripts/compare_lef_pins.py --reference $(ECO_DIR)/handoff/$(DESIGN_TOP).lef \
		--lef $(IRQ_DIR)/handoff/$(DESIGN_TOP).lef

eco-clamp-irq-checks: $(IRQ_FINAL) $(IRQ_GDS) $(IRQ_SYNTH_NETLIST) $(IRQ_SRC)/applied spare-prepare
	@status=0; for target in $(IRQ_CHECKS); do \
		echo "irq-checks: $$target"; \
		$(IRQ_MAKE) $$target || { echo "irq-checks: $$target FAIL"; status=1; }; \
	done; \
	for target in check-floorplan check-lef-pins check-map spare-report spare-report-faults mask-report \
			mask-report-fault bench-checks bench-ones mutants mutants-fault; do \
		echo "irq-checks: $$target"; \
		$(MAKE) --no-print-directory eco-clamp-irq-$$target || { echo "irq-checks: $$target FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "irq-checks: PASS"; else echo "irq-checks: FAIL"; fi; exit $$status

# sign-off of release 1.4, then the own checks
# IRQ_SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv, --release applies the release bars.
IRQ_SIGNOFF_FLAGS ?=
.PHONY: eco-clamp-irq-build eco-clamp-irq-signoff-run eco-clamp-irq-signoff

# the fix's layout, its proofs and its hand-off folder
eco-clamp-irq-build: $(IRQ_FINAL) $(IRQ_GDS) $(IRQ_DIR)/prove/passed $(IRQ_SYNTH_NETLIST) $(IRQ_SRC)/applied
	$(MAKE) --no-print-directory eco-clamp-irq-views

eco-clamp-irq-signoff-run: eco-clamp-irq-build
	signoff run signoff/coua_eqa_clamp_irq.toml -j 8 $(IRQ_SIGNOFF_FLAGS) --out $(IRQ_DIR)/signoff

eco-clamp-irq-signoff: eco-clamp-irq-build
	@status=0; \
	$(MAKE) --no-print-directory eco-clamp-irq-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco-clamp-irq-checks || status=1; \
	exit $$status

# single checks on the fix as its files stand, for the planted faults
.PHONY: eco-clamp-irq-scan-shift eco-clamp-irq-check-handoff-sdc eco-clamp-irq-check-models \
	eco-clamp-irq-reset-sim-rtl eco-clamp-irq-spare-report-final eco-clamp-irq-mask-report-only

eco-clamp-irq-scan-shift:
	$(IRQ_MAKE) scan-shift

eco-clamp-irq-check-handoff-sdc: spare-prepare
	$(IRQ_MAKE) check-handoff-sdc

eco-clamp-irq-check-models: spare-prepare
	$(IRQ_MAKE) check-models

eco-clamp-irq-reset-sim-rtl: $(IRQ_SRC)/applied
	$(IRQ_MAKE) reset-sim-rtl

eco-clamp-irq-spare-report-final:
	$(IRQ_SPARE_REPORT) --map $(IRQ_SPARE_MAP) --state $(IRQ_SPARE_STATE) --def $(IRQ_SPARE_DEF) \
		--report $(IRQ_SPARE_DIR)/spare_report_final.rpt

eco-clamp-irq-mask-report-only:
	$(IRQ_MASK_MAKE) mask-report

# picture of the used spares and the edited nets, committed as doc/coua_eqa_clamp_irq.png
.PHONY: eco-clamp-irq-picture
$(IRQ_FINAL_DIR)/$(DESIGN_TOP)_clamp_irq.png: $(call content,eco/metal_picture.tcl flow/settings/finish.tcl \
		$(IRQ_FINAL_DIR)/$(DESIGN_TOP).def $(IRQ_MAP_DIR)/edited_nets.txt $(IRQ_MAP))
	PLATFORM_DIR=$(ASAP7_DIR) PICTURE_DEF=$(IRQ_FINAL_DIR)/$(DESIGN_TOP).def PICTURE_NETS=$(IRQ_MAP_DIR)/edited_nets.txt \
		PICTURE_MAP=$(IRQ_MAP) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) eco/metal_picture.tcl \
		> $(IRQ_FINAL_DIR)/logs/picture.log 2>&1 || { tail -n 5 $(IRQ_FINAL_DIR)/logs/picture.log; exit 1; }
	@grep '^picture: ' $(IRQ_FINAL_DIR)/logs/picture.log

eco-clamp-irq-picture: $(IRQ_FINAL_DIR)/$(DESIGN_TOP)_clamp_irq.png

# Hold at TT in shift of the path whose sign-off reading moved between the base and the fix,
# timed on each layout with the mode's constraints, then with each of the references that the
# layouts' hand-off constraints (first two) and sign-off's effective constraints of run 031
# (last two, base then fix) picked at TT.
REFERENCE_PINS ?= u_ctle_stats.low_multiplicand[12]$$_DFFE_PP_/CLK u_ctle_stats.hf_beat[11]$$_DFF_P_/CLK \
	u_correlator.g_tap[28].u_tap.total[13]$$_DFF_P_/CLK u_row_reader.g_full_row.beat_row[226]$$_DFFE_PP_/CLK
IRQ_REFERENCE_PATH = PATH_FROM='dsp_error[17]' PATH_TO='u_capture.port_planes[593]$$_DFF_P_/D' PATH_MIN_DELAY=20 \
	REFERENCE_CLOCK=scan_clk REFERENCE_PINS='$(REFERENCE_PINS)'
.PHONY: eco-clamp-irq-reference-hold
# The layouts' folders can be given, to read another build's (REFERENCE_BASE, REFERENCE_FIX).
REFERENCE_BASE ?= $(SPARE_BUILD)/final
REFERENCE_FIX ?= $(IRQ_FINAL_DIR)
eco-clamp-irq-reference-hold:
	@set -e; mkdir -p $(IRQ_DIR); for layout in base:$(REFERENCE_BASE) fix:$(REFERENCE_FIX); do \
		name=$${layout%%:*}; dir=$${layout#*:}; \
		$(PHYSICAL_ENV) SHIFT_SDC=$(SHIFT_SDC) CLOCK_MODE=shift CLOCK_DB=$$dir/$(DESIGN_TOP).odb \
			CLOCK_SPEF=$$dir/$(DESIGN_TOP).spef REFERENCE_REPORT=$(IRQ_DIR)/reference_hold/$$name.rpt \
			$(IRQ_REFERENCE_PATH) $(PNR) scripts/reference_hold.tcl 2>&1 | tee $(IRQ_DIR)/reference_hold_$$name.log \
			| grep -E '^reference_hold: |Error'; \
	done

# Timing analyses of the routed layout

ANALYSIS_DIR := $(BUILD)/analysis
ANALYSIS_THREADS ?= 2
ANALYSIS_FINAL := $(FINAL_DIR)/$(DESIGN_TOP).odb $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).spef

# The analyses read the routed layout as it stands and never rebuild it, so a missing file stops them.
define analysis_inputs
	@for file in $(1); do \
		if [ ! -s $$file ]; then echo "$(2): FAIL, $$file is missing, run make $(3) first"; exit 1; fi; \
	done
endef

.PHONY: hold-buffer-groups check-models

# hold buffers by endpoint group, setting scene and clock pair
HOLD_GROUPS_DIR := $(ANALYSIS_DIR)/hold_buffer_groups
HOLD_GROUPS_SCENES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
HOLD_GROUPS_REPORT := $(FINAL_DIR)/reports/hold_buffer_groups

# the constraints' derate, and the hold margin of the last repair
HOLD_GROUPS_DERATE := 0.05
HOLD_GROUPS_MARGIN = $(shell sed -n 's/^set route_hold_margin //p' $(PHYSICAL_FLOW)/settings/route.tcl | tail -n 1)

# one session a mode and corner, since several corners in one session mix the latency of a generated clock
hold_groups_session = $(CHECK_ENV) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) ANALYSIS_DIR=$(HOLD_GROUPS_DIR) \
	$(PNR) scripts/hold_buffer_groups.tcl > $(HOLD_GROUPS_DIR)/logs/$(1)_$(2).log 2>&1 \
	&& touch $(HOLD_GROUPS_DIR)/$(1)_$(2).done &

hold-buffer-groups: private PNR_THREADS = $(ANALYSIS_THREADS)
hold-buffer-groups:
	$(call analysis_inputs,$(ANALYSIS_FINAL),hold_buffer_groups,final)
	@rm -rf $(HOLD_GROUPS_DIR) $(HOLD_GROUPS_REPORT).rst $(HOLD_GROUPS_REPORT).csv
	@mkdir -p $(HOLD_GROUPS_DIR)/logs $(FINAL_DIR)/reports
	@echo "hold_buffer_groups: $(words $(HOLD_GROUPS_SCENES)) sessions, logs in $(HOLD_GROUPS_DIR)/logs"
	@start=$$(date +%s); \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call hold_groups_session,$(mode),$(corner))) wait;) \
	failed=0; \
	for scene in $(HOLD_GROUPS_SCENES); do \
		grep -h '^hold_buffer_groups: ' $(HOLD_GROUPS_DIR)/logs/$$scene.log; \
		if [ ! -e $(HOLD_GROUPS_DIR)/$$scene.done ]; then \
			grep -h -E 'Error|ERROR' $(HOLD_GROUPS_DIR)/logs/$$scene.log; \
			echo "hold_buffer_groups: FAIL in $$scene"; failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ] && \
	$(PYTHON) scripts/hold_buffer_groups.py --work $(HOLD_GROUPS_DIR) --modes $(TIMING_MODES) \
		--corners $(TIMING_CORNERS) --derate $(HOLD_GROUPS_DERATE) --margin $(HOLD_GROUPS_MARGIN) \
		--rst $(HOLD_GROUPS_REPORT).rst --csv $(HOLD_GROUPS_REPORT).csv && \
	echo "hold_buffer_groups: done in $$(( $$(date +%s) - start )) s"

# timing models against flat timing of the routed block
MODELS_DIR := $(ANALYSIS_DIR)/models
MODEL_VIEWS_DIR ?= $(BUILD)/views
MODEL_CORNERS := SS FF
MODEL_SDC ?= $(MODEL_VIEWS_DIR)/work/func_model.sdc

# the constraints' output load (fF), and the derate that the top applies to the clock-to-output arcs
MODEL_LOAD := 4
MODEL_DERATE := 0.05

# The writer prints 0.01 ps, but it keeps only the load points that linear interpolation needs and folds the
# generated clock's insertion and the output net's resistance into each arc. Allow 1 ps or 1% of the arc.
MODEL_TOLERANCE_PS := 1
MODEL_TOLERANCE_PCT := 1

# comparison of the models in a folder with the flat figures, to a report
model_judge = $(PYTHON) scripts/model_compare.py \
	$(foreach corner,$(MODEL_CORNERS),--corner $(corner)=$(1)/$(DESIGN_TOP)_$(corner).lib=$(MODELS_DIR)/flat_$(corner).csv) \
	--load $(MODEL_LOAD) --derate $(MODEL_DERATE) --tolerance-ps $(MODEL_TOLERANCE_PS) \
	--tolerance-pct $(MODEL_TOLERANCE_PCT) --report $(2)

model_session = $(CHECK_ENV) MODEL_CORNER=$(1) MODEL_LOAD=$(MODEL_LOAD) VIEWS_SDC=$(MODEL_SDC) \
	MODEL_INPUT_LOADS=$(MODELS_DIR)/input_loads_$(1).csv MODEL_TABLE=$(MODELS_DIR)/flat_$(1).csv \
	$(PNR) scripts/model_compare.tcl > $(MODELS_DIR)/logs/flat_$(1).log 2>&1 && touch $(MODELS_DIR)/$(1).done &

check-models: private PNR_THREADS = $(ANALYSIS_THREADS)
check-models:
	$(call analysis_inputs,$(ANALYSIS_FINAL),model_compare,final)
	$(call analysis_inputs,$(MODEL_SDC) $(foreach corner,$(MODEL_CORNERS),$(MODEL_VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib),model_compare,views)
	@rm -rf $(MODELS_DIR)
	@mkdir -p $(MODELS_DIR)/logs
	@for corner in $(MODEL_CORNERS); do \
		$(PYTHON) scripts/model_compare.py --input-loads $(MODEL_VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib \
			$(MODELS_DIR)/input_loads_$$corner.csv || exit 1; \
	done
	@echo "model_compare: $(words $(MODEL_CORNERS)) flat sessions, logs in $(MODELS_DIR)/logs"
	@start=$$(date +%s); \
	$(foreach corner,$(MODEL_CORNERS),$(call model_session,$(corner))) wait; \
	failed=0; \
	for corner in $(MODEL_CORNERS); do \
		grep -h '^model_compare: ' $(MODELS_DIR)/logs/flat_$$corner.log; \
		if [ ! -e $(MODELS_DIR)/$$corner.done ]; then \
			grep -h -E 'Error|ERROR' $(MODELS_DIR)/logs/flat_$$corner.log; \
			echo "model_compare: FAIL in the $$corner session"; failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ] && \
	$(call model_judge,$(MODEL_VIEWS_DIR),$(MODELS_DIR)/model_compare.rpt) && \
	echo "model_compare: done in $$(( $$(date +%s) - start )) s"

# planted fault: one arc of one model shifted, judged against the flat figures of the last check-models
# The flat side reads nothing of the model but its load axes, which the shift leaves alone, so its figures stand.
MODEL_PLANTED_DIR := $(MODELS_DIR)/planted
MODEL_PLANTED_CORNER := SS
MODEL_PLANTED_PIN := cfg_arready
MODEL_PLANTED_KIND := min
MODEL_PLANTED_TRANSITION := fall
MODEL_PLANTED_SHIFT_PS := -5
MODEL_PLANTED_PROBLEM := problem: $(MODEL_PLANTED_CORNER) $(MODEL_PLANTED_PIN) $(MODEL_PLANTED_KIND) $(MODEL_PLANTED_TRANSITION):

.PHONY: check-models-planted

check-models-planted:
	@for corner in $(MODEL_CORNERS); do \
		if [ ! -e $(MODELS_DIR)/$$corner.done ] || [ ! -s $(MODELS_DIR)/flat_$$corner.csv ]; then \
			echo "model_planted: FAIL, no $$corner flat figures in $(MODELS_DIR), run make check-models first"; exit 1; \
		fi; \
	done
	@rm -rf $(MODEL_PLANTED_DIR)
	@mkdir -p $(MODEL_PLANTED_DIR)
	@echo "model_planted: clean models against the flat figures in $(MODELS_DIR)"
	@$(call model_judge,$(MODEL_VIEWS_DIR),$(MODEL_PLANTED_DIR)/clean.rpt) > $(MODEL_PLANTED_DIR)/clean.log 2>&1 \
		|| { tail -n 5 $(MODEL_PLANTED_DIR)/clean.log; echo "model_planted: FAIL, the clean models do not pass"; exit 1; }
	@grep -h 'model_compare: PASS' $(MODEL_PLANTED_DIR)/clean.log
	@for corner in $(MODEL_CORNERS); do \
		if [ $$corner = $(MODEL_PLANTED_CORNER) ]; then \
			$(PYTHON) scripts/model_shift_arc.py --model $(MODEL_VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib \
				--pin $(MODEL_PLANTED_PIN) --kind $(MODEL_PLANTED_KIND) --transition $(MODEL_PLANTED_TRANSITION) \
				--shift-ps $(MODEL_PLANTED_SHIFT_PS) --load $(MODEL_LOAD) --out $(MODEL_PLANTED_DIR)/$(DESIGN_TOP)_$$corner.lib \
				|| exit 1; \
		else \
			cp $(MODEL_VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib $(MODEL_PLANTED_DIR)/; \
		fi; \
	done
	@status=0; \
	$(call model_judge,$(MODEL_PLANTED_DIR),$(MODEL_PLANTED_DIR)/model_compare.rpt) > $(MODEL_PLANTED_DIR)/model_compare.log 2>&1 \
		|| status=$$?; \
	grep -h '^problem: ' $(MODEL_PLANTED_DIR)/model_compare.rpt | sed 's/^/model_planted: /'; \
	problems=$$(grep -c '^problem: ' $(MODEL_PLANTED_DIR)/model_compare.rpt); \
	if [ $$status -eq 1 ] && [ "$$problems" = 1 ] && grep -q '^$(MODEL_PLANTED_PROBLEM) ' $(MODEL_PLANTED_DIR)/model_compare.rpt; then \
		echo "model_planted: PASS, the check fails on the shifted arc alone"; \
	else \
		tail -n 5 $(MODEL_PLANTED_DIR)/model_compare.log; \
		echo "model_planted: FAIL, exit status $$status and $$problems problems, where one on the shifted arc was due"; exit 1; \
	fi

# every scene timed alone against all scenes in one session, as the repair sessions load them
# A view session that loads a second corner writes the wrong corner's figures (flow/views.tcl), so this shows
# whether the repair sessions, whose scenes each read their own corner's cells, see in each scene what a session
# of that scene alone sees, hold at FF above all. Paths between registers are judged; port paths are listed,
# because their budgets count from a register that the constraints pick once per mode when they are read.
SCENE_MIX_DIR := $(ANALYSIS_DIR)/scene_mix
SCENE_MIX_TOLERANCE_PS := 0.01
SCENE_MIX_ALONE := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))

scene_mix_session = $(CHECK_ENV) SCENE_MIX_SETTINGS=$(PHYSICAL_FLOW)/settings/cts.tcl SCENE_MIX_MODES="$(1)" SCENE_MIX_CORNERS="$(2)" SCENE_MIX_TABLE=$(SCENE_MIX_DIR)/$(3).csv \
	$(PNR) scripts/scene_mix.tcl > $(SCENE_MIX_DIR)/logs/$(3).log 2>&1 && touch $(SCENE_MIX_DIR)/$(3).done &

scene_mix_judge = $(PYTHON) scripts/scene_mix.py --alone $(foreach scene,$(SCENE_MIX_ALONE),$(1)/$(scene).csv) \
	--together $(1)/together.csv --tolerance-ps $(SCENE_MIX_TOLERANCE_PS) --report $(2)

.PHONY: check-scene-mix check-scene-mix-planted

check-scene-mix: private PNR_THREADS = $(ANALYSIS_THREADS)
check-scene-mix:
	$(call analysis_inputs,$(ANALYSIS_FINAL),scene_mix,final)
	@rm -rf $(SCENE_MIX_DIR)
	@mkdir -p $(SCENE_MIX_DIR)/logs
	@echo "scene_mix: $(words $(SCENE_MIX_ALONE)) single-scene sessions and one with all scenes, logs in $(SCENE_MIX_DIR)/logs"
	@start=$$(date +%s); \
	$(call scene_mix_session,$(TIMING_MODES),$(TIMING_CORNERS),together) \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call scene_mix_session,$(mode),$(corner),$(mode)_$(corner)))) \
	wait; \
	failed=0; \
	for session in together $(SCENE_MIX_ALONE); do \
		grep -h '^scene_mix: .* rows in ' $(SCENE_MIX_DIR)/logs/$$session.log; \
		if [ ! -e $(SCENE_MIX_DIR)/$$session.done ]; then \
			grep -h -E 'Error|ERROR|FAIL' $(SCENE_MIX_DIR)/logs/$$session.log; \
			echo "scene_mix: FAIL in the $$session session"; failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ] && \
	$(call scene_mix_judge,$(SCENE_MIX_DIR),$(SCENE_MIX_DIR)/scene_mix.rpt) && \
	echo "scene_mix: done in $$(( $$(date +%s) - start )) s"

# planted fault: the shared session's FF hold between registers of the first clock in func made 2 ps worse,
# judged against the single-scene tables of the last check-scene-mix
SCENE_MIX_PLANTED_DIR := $(SCENE_MIX_DIR)/planted

check-scene-mix-planted:
	@for session in together $(SCENE_MIX_ALONE); do \
		if [ ! -e $(SCENE_MIX_DIR)/$$session.done ] || [ ! -s $(SCENE_MIX_DIR)/$$session.csv ]; then \
			echo "scene_mix_planted: FAIL, no $$session table in $(SCENE_MIX_DIR), run make check-scene-mix first"; exit 1; \
		fi; \
	done
	@rm -rf $(SCENE_MIX_PLANTED_DIR)
	@mkdir -p $(SCENE_MIX_PLANTED_DIR)
	@cp $(foreach scene,$(SCENE_MIX_ALONE),$(SCENE_MIX_DIR)/$(scene).csv) $(SCENE_MIX_PLANTED_DIR)/
	@awk -F, -v OFS=, '!done && $$1 == "func" && $$2 == "FF" && $$3 == "min" && $$4 == "registers" { $$6 = sprintf("%.4f", $$6 - 2); done = 1 } \
		{ print } END { if (!done) exit 1 }' $(SCENE_MIX_DIR)/together.csv > $(SCENE_MIX_PLANTED_DIR)/together.csv \
		|| { echo "scene_mix_planted: FAIL, no func FF hold row to shift"; exit 1; }
	@status=0; \
	$(call scene_mix_judge,$(SCENE_MIX_PLANTED_DIR),$(SCENE_MIX_PLANTED_DIR)/scene_mix.rpt) \
		> $(SCENE_MIX_PLANTED_DIR)/scene_mix.log 2>&1 || status=$$?; \
	grep -h '^problem: ' $(SCENE_MIX_PLANTED_DIR)/scene_mix.rpt | sed 's/^/scene_mix_planted: /'; \
	problems=$$(grep -c '^problem: ' $(SCENE_MIX_PLANTED_DIR)/scene_mix.rpt); \
	if [ $$status -eq 1 ] && [ "$$problems" = 1 ] && grep -q '^problem: func FF hold [^ ]* registers: .*difference -2' $(SCENE_MIX_PLANTED_DIR)/scene_mix.rpt; then \
		echo "scene_mix_planted: PASS, the check fails on the shifted FF hold alone"; \
	else \
		tail -n 5 $(SCENE_MIX_PLANTED_DIR)/scene_mix.log; \
		echo "scene_mix_planted: FAIL, exit status $$status and $$problems problems, where one on the shifted hold was due"; exit 1; \
	fi

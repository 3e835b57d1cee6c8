# Coua-EQA production base with spare cells

# The base is a new layout of release 1.1's patched RTL with the release's constraints and spare groups. Like
# the grade, it runs the release's make targets in a make of its own, whose build folder and stage scripts
# are the base's, so that no file or folder of the other releases changes.
SPARE_SOURCE ?= spare
SPARE_BUILD ?= $(BUILD)/spare
SPARE_FLOW := $(SPARE_BUILD)/flow
SPARE_SETTINGS := $(wildcard $(SPARE_SOURCE)/settings/*.tcl)

# stage scripts, with each of the base's settings files added after the release's own
$(SPARE_FLOW)/copied: $(wildcard flow/*.tcl flow/*.py flow/settings/*.tcl) $(SPARE_SETTINGS)
	@mkdir -p $(SPARE_FLOW)/settings
	@for file in flow/*.tcl flow/*.py; do \
		cmp -s $$file $(SPARE_FLOW)/$${file#flow/} || cp $$file $(SPARE_FLOW)/$${file#flow/}; \
	done
	@for file in flow/settings/*.tcl; do \
		name=$$(basename $$file); \
		{ cat $$file; \
		  if [ -f $(SPARE_SOURCE)/settings/$$name ]; then echo; cat $(SPARE_SOURCE)/settings/$$name; fi; \
		} > $(SPARE_FLOW)/settings/$$name.new; \
		if cmp -s $(SPARE_FLOW)/settings/$$name.new $(SPARE_FLOW)/settings/$$name; then \
			rm $(SPARE_FLOW)/settings/$$name.new; \
		else \
			mv $(SPARE_FLOW)/settings/$$name.new $(SPARE_FLOW)/settings/$$name; \
			echo "spare: settings/$$name of the base written"; \
		fi; \
	done
	@for file in $(SPARE_SETTINGS); do \
		test -f flow/settings/$$(basename $$file) || { echo "spare: FAIL, $$file has no release settings file"; exit 1; }; \
	done
	@touch $@

SPARE_VARS := BUILD=$(SPARE_BUILD) PHYSICAL_FLOW=$(SPARE_FLOW) RTL_LIST=$(ECO_RTL_LIST) RESET_RTL_LIST=$(ECO_RTL_LIST) \
	SPARE_CELLS=1
SPARE_MAKE = $(MAKE) --no-print-directory $(SPARE_VARS)

.PHONY: spare-prepare spare-build

spare-prepare: $(ECO_SRC)/applied $(SPARE_FLOW)/copied

# any release target on the base, for example make spare-place
spare-%: spare-prepare
	$(SPARE_MAKE) $*

# layout, views, hand-off folder and spare report of the base
spare-build: spare-prepare
	$(SPARE_MAKE) -j 1 synth final views spare-states

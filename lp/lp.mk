# Release 1.5: the low-power configuration coua_eqa_lp, with the snapshot macros' clocks gated

# Sources: release 1.4's, that is release 1.1's patches and the clamp interrupt's, then the gates' own patch.
LP_NAME := lp
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(IRQ_PATCHES) lp/rtl.patch
LP_RTL_LIST := $(LP_SRC)/files.f

.PHONY: lp-src

$(LP_SRC)/applied: $(LP_PATCHES) $(shell find $(ECO_COPIED) -type f)
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp -r --parents $(ECO_COPIED) $(LP_SRC)
	@for patch in $(LP_PATCHES); do \
		echo "lp: applying $$patch"; \
		patch -d $(LP_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "lp: FAIL, $$patch does not apply"; exit 1; }; \
	done
	sed -e 's@//.*@@' -e '/^[[:space:]]*$$/d' -e 's@^@$(LP_SRC)/@' rtl/files.f > $(LP_RTL_LIST)
	@touch $@

lp-src: $(LP_SRC)/applied

# The layout is a production base of its own, at the base's floorplan, pins, grid, clock structure, spare grid
# and hold plan. It runs the release's make targets in a make of its own, with the stage scripts copied and
# the base's settings, then the gates' settings, added after the release's own.
LP_BUILD ?= $(LP_DIR)
LP_FLOW := $(LP_BUILD)/flow
LP_SETTINGS := $(wildcard spare/settings/*.tcl lp/settings/*.tcl)

$(LP_FLOW)/copied: $(wildcard flow/*.tcl flow/*.py flow/settings/*.tcl) $(LP_SETTINGS)
	@mkdir -p $(LP_FLOW)/settings
	@for file in flow/*.tcl flow/*.py; do \
		cmp -s $$file $(LP_FLOW)/$${file#flow/} || cp $$file $(LP_FLOW)/$${file#flow/}; \
	done
	@for file in flow/settings/*.tcl; do \
		name=$$(basename $$file); \
		{ cat $$file; \
		  for extra in spare/settings/$$name lp/settings/$$name; do \
			if [ -f $$extra ]; then echo; cat $$extra; fi; \
		  done; \
		} > $(LP_FLOW)/settings/$$name.new; \
		if cmp -s $(LP_FLOW)/settings/$$name.new $(LP_FLOW)/settings/$$name; then \
			rm $(LP_FLOW)/settings/$$name.new; \
		else \
			mv $(LP_FLOW)/settings/$$name.new $(LP_FLOW)/settings/$$name; \
			echo "lp: settings/$$name of the low-power layout written"; \
		fi; \
	done
	@for file in $(LP_SETTINGS); do \
		test -f flow/settings/$$(basename $$file) || { echo "lp: FAIL, $$file has no release settings file"; exit 1; }; \
	done
	@touch $@

LP_VARS := BUILD=$(LP_BUILD) PHYSICAL_FLOW=$(LP_FLOW) RTL_LIST=$(LP_RTL_LIST) RESET_RTL_LIST=$(LP_RTL_LIST) \
	SPARE_CELLS=1
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

.PHONY: lp-prepare lp-build lp-placement-checks

lp-prepare: $(LP_SRC)/applied $(LP_FLOW)/copied

# any release target on the low-power layout, for example make lp-place
lp-%: lp-prepare
	$(LP_MAKE) $*

# layout, views, hand-off folder and spare report
lp-build: lp-prepare
	$(LP_MAKE) -j 1 synth final views spare-cells

# placement with its supply gate, floorplan and scan checks and the spare report so far, for CI
lp-placement-checks: lp-prepare
	$(LP_MAKE) place check-placement check-floorplan spare-placed

# Mutants on the lines of release 1.4's RTL patch

IRQ_MUTANT_DIR := $(IRQ_DIR)/mutants
IRQ_MUTANT_FAULT_DIR := $(IRQ_DIR)/mutants_fault
# runs of the design file whose test names match, the interrupt and clamp tests
IRQ_MUTANT_RUNS ?= irq|clamp
IRQ_MUTANT_JOBS ?= 6
IRQ_MUTANT_TIMEOUT ?= 300
IRQ_MUTANTS = $(PYTHON) scripts/patch_mutants.py --source $(IRQ_SRC) --patch eco/$(IRQ_NAME)/rtl.patch \
	--design eco/$(IRQ_NAME)/design.json --runs '$(IRQ_MUTANT_RUNS)' --known tb/mutants_$(IRQ_NAME).rst \
	--jobs $(IRQ_MUTANT_JOBS) --timeout $(IRQ_MUTANT_TIMEOUT) --make '$(MAKE)'

.PHONY: eco-clamp-irq-mutants eco-clamp-irq-mutants-list eco-clamp-irq-mutants-fault

eco-clamp-irq-mutants: $(IRQ_SRC)/applied
	$(IRQ_MUTANTS) --out $(IRQ_MUTANT_DIR)

eco-clamp-irq-mutants-list: $(IRQ_SRC)/applied
	$(IRQ_MUTANTS) --out $(IRQ_MUTANT_DIR) --list

# The check must fail on the unmutated copy, and on a bit swap run against a bench whose checks are emptied.
eco-clamp-irq-mutants-fault: $(IRQ_SRC)/applied
	@if $(IRQ_MUTANTS) --out $(IRQ_MUTANT_FAULT_DIR) --fault; then \
		echo "mutants_fault: FAIL, the check passed its bad inputs"; exit 1; \
	fi; \
	failed=0; \
	for expected in 000:passed 001:not-a-mutant 002:survived; do \
		mutant=$${expected%%:*}; wanted=$$(echo $${expected#*:} | tr - ' '); \
		found=$$(cat $(IRQ_MUTANT_FAULT_DIR)/$$mutant/status 2>/dev/null); \
		if [ "$$found" = "$$wanted" ]; then \
			echo "mutants_fault: $$mutant reported as $$found, as required"; \
		else \
			echo "mutants_fault: $$mutant: FAIL, reported as '$$found', not '$$wanted'"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "mutants_fault: PASS"; else echo "mutants_fault: FAIL"; exit 1; fi

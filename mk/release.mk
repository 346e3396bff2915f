# Full-size runs of a release, outside CI

RELEASE_SEEDS  ?= 1 2 3 4
RELEASE_SPEEDS ?= 7 8
RELEASE_RUNS   := $(foreach speed,$(RELEASE_SPEEDS),$(foreach seed,$(RELEASE_SEEDS),$(speed)-$(seed)))

# committed seed of each grade
RELEASE_SEED_7 ?= 4
RELEASE_SEED_8 ?= 3

.PHONY: release release-pnr $(addprefix release-pnr-,$(RELEASE_RUNS))

# Place and route every grade and seed side by side, one core each
$(addprefix release-pnr-,$(RELEASE_RUNS)): release-pnr-%: synth
	$(MAKE) --no-print-directory pnr SPEED=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*)) \
	    > $(BUILD)/release/pnr-$*.log 2>&1 || { tail -30 $(BUILD)/release/pnr-$*.log; exit 1; }
	@tail -n 25 $(BUILD)/release/pnr-$*.log

release-pnr: synth
	@mkdir -p $(BUILD)/release
	$(MAKE) --no-print-directory -k -j $(words $(RELEASE_RUNS)) $(addprefix release-pnr-,$(RELEASE_RUNS))

release:
	@mkdir -p $(BUILD)/release
	$(MAKE) --no-print-directory ci
	$(MAKE) --no-print-directory release-pnr
	$(foreach speed,$(RELEASE_SPEEDS),$(MAKE) --no-print-directory image SEED=$(RELEASE_SEED_$(speed)) SPEED=$(speed) &&) true
	$(MAKE) --no-print-directory utilisation
	$(MAKE) --no-print-directory coverage
	$(MAKE) --no-print-directory test-gate-pad
	$(MAKE) --no-print-directory test-gate
	$(MAKE) --no-print-directory test-gate-four-state
	$(MAKE) --no-print-directory test-top-full
	$(MAKE) --no-print-directory test-top-full MIX=forward
	@echo "release: every full-size run passed"

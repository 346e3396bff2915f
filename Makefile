# kenema-acl build and test

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD ?= build

# Read the program's names first, because later rules name its files as
# prerequisites
include mk/kasm.mk $(filter-out mk/kasm.mk,$(wildcard mk/*.mk))

.PHONY: help ci test lint docs-check

help:
	@echo "make ci           lint, unit tests, short top-level testbench, synthesis, pack, pin and latch checks, planted faults"
	@echo "make model        Murphi models of the flow locks (outside CI)"
	@echo "make pnr          place and route, SEED=n SPEED=8|7 (outside CI)"
	@echo "make image        bitstream with the program swapped in, SEED=n SPEED=8|7 (outside CI)"
	@echo "make release      every full-size run of a release (outside CI)"

# Synthesis and the stages that need its netlist run beside the tests.
CI_TESTS := docs-check lint test-pins test-flow test-kasm test-model test-program-model \
            test-mac test-cdc test-port test-engine test-centre test-clock-reset \
            test-counters test-host test-watchdog test-utilisation test-coverage-tools test-forged test-engine-program test-top test-top-clear test-top-faults test-four-state test-gate-pad
CI_NETLIST := synth pack-check pin-check pins-io pins-io-7 mutation-check

ci:
	@rm -rf $(BUILD)/ci; mkdir -p $(BUILD)/ci
	@echo "ci: assembling the program and compiling the rules"
	@$(MAKE) --no-print-directory program rules mem model-lib > $(BUILD)/ci/prepare.log 2>&1 || \
	    { tail -20 $(BUILD)/ci/prepare.log; echo "0 passed, 1 failed"; exit 1; }
	@( for stage in $(CI_NETLIST); do \
	     python3 tools/ci/stage.py $(BUILD)/ci $$stage || echo $$stage >> $(BUILD)/ci/failed; \
	     echo $$stage >> $(BUILD)/ci/done; \
	   done ) & \
	 for stage in $(CI_TESTS); do \
	     python3 tools/ci/stage.py $(BUILD)/ci $$stage || echo $$stage >> $(BUILD)/ci/failed; \
	     echo $$stage >> $(BUILD)/ci/done; \
	 done; \
	 wait; \
	 total=$$(wc -l < $(BUILD)/ci/done); failed=$$(cat $(BUILD)/ci/failed 2>/dev/null | wc -l); \
	 echo "ci: failed stages: $$(cat $(BUILD)/ci/failed 2>/dev/null | tr '\n' ' ')"; \
	 echo "$$((total - failed)) passed, $$failed failed"; \
	 test $$failed -eq 0

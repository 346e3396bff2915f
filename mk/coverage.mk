# Line coverage of the unit tests and the short top-level scenarios

COVERAGE_DIR     := $(BUILD)/coverage
COVERAGE_JOBS    ?= 3
COVERAGE_WAIVERS := tests/cases/coverage/waivers.txt
COVERAGE_CONFIG  := tools/coverage/coverage.vlt
COVERAGE_HOOK    := $(COVERAGE_CONFIG) tools/coverage/coverage_hook.sv tools/coverage/coverage_hook.cpp
COVERAGE_BINARY   = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    --coverage-line -j 1

.PHONY: coverage coverage-prepare coverage-build coverage-plan coverage-report test-coverage-tools

# The source lists come from the unit makefiles, which are read after this one.
.SECONDEXPANSION:

# Each bench is built again when the content of its inputs changes, whatever
# their dates: every build target also depends on FORCE, runs its stamp check
# and keeps the bench when the check passes. The stamp covers the bench's
# inputs, the makefiles that give its command line and the Verilator version,
# and is dropped before a build so an interrupted build is redone.
COVERAGE_STAMP_KEY    = $(shell verilator --version)
COVERAGE_STAMP_INPUTS = $(filter-out FORCE,$^) $(wildcard mk/*.mk)

# $(1) is the build command; it writes the bench and its log into $(@D).
define coverage_stamped
	@mkdir -p $(@D)
	@if python3 $(FLOW)/stamp.py check $(@D)/build.stamp --key "$(COVERAGE_STAMP_KEY)" --output $@ \
	        $(COVERAGE_STAMP_INPUTS); then \
	    echo "coverage: inputs unchanged, keeping $(@D)"; \
	else \
	    rm -f $(@D)/build.stamp; \
	    echo "coverage: building $(@F:V%=%) in $(@D)"; \
	    echo "bind $(@F:V%=%) coverage_hook coverage_hook_instance();" > $(@D)/bind.sv; \
	    $(1) > $(@D)/build.log 2>&1 || \
	        { grep -E '%Error' $(@D)/build.log | head -20; echo "coverage: build failed, see $(@D)/build.log"; exit 1; }; \
	    python3 $(FLOW)/stamp.py write $(@D)/build.stamp --key "$(COVERAGE_STAMP_KEY)" $(COVERAGE_STAMP_INPUTS); \
	fi
endef

define coverage_build
$(call coverage_stamped,$(COVERAGE_BINARY) $(COVERAGE_OPTIONS) --top-module $(@F:V%=%) -Mdir $(@D) -o $(@F) \
    $(COVERAGE_CONFIG) $(filter %.sv,$^) $(@D)/bind.sv $(abspath $(filter %.cpp,$^)))
endef

FORCE:

# Unit benches
COVERAGE_UNIT_BENCHES  = cdc/Vcdc_tb mac/Vmac_tb port/Vport_tb rule_tables/Vtb_rule_tables \
                         sram_controller/Vtb_sram_controller rule_counters/Vtb_rule_counters \
                         policers/Vtb_policers $(foreach bench,$(COVERAGE_HOST_BENCHES),host/$(bench)/V$(bench)) \
                         watchdog/Vtb_watchdog clock_reset/Vtb_clock_reset

$(COVERAGE_DIR)/cdc/Vcdc_tb: $$(CDC_RTL) tb/unit/cdc/cdc_tb.sv $(COVERAGE_HOOK) FORCE
	$(coverage_build)

$(COVERAGE_DIR)/mac/Vmac_tb: $$(MAC_MODELS) $$(MAC_RTL) tb/unit/mac/mac_tb.sv $(COVERAGE_HOOK) FORCE
	$(coverage_build)

$(COVERAGE_DIR)/port/Vport_tb: $$(PORT_RTL) $$(PORT_TB) $(COVERAGE_HOOK) FORCE
	$(coverage_build)

$(COVERAGE_DIR)/rule_tables/Vtb_rule_tables: COVERAGE_OPTIONS = -DRULES_FILE='"$(abspath $(CENTRE_RULES))"'
$(COVERAGE_DIR)/rule_tables/Vtb_rule_tables: $$(RULE_TABLES_RTL) tb/unit/centre/tb_rule_tables.sv $(COVERAGE_HOOK) FORCE
	$(coverage_build)

$(COVERAGE_DIR)/sram_controller/Vtb_sram_controller: $$(SRAM_RTL) $$(SRAM_TB) $(COVERAGE_HOOK) FORCE
	$(coverage_build)

$(COVERAGE_DIR)/rule_counters/Vtb_rule_counters: $$(RULE_COUNTERS_RTL) tb/unit/centre/tb_rule_counters.sv \
                                                  $(COVERAGE_HOOK) FORCE
	$(coverage_build)

$(COVERAGE_DIR)/policers/Vtb_policers: $$(POLICERS_RTL) tb/unit/centre/tb_policers.sv $(COVERAGE_HOOK) FORCE
	$(coverage_build)

# Each host bench in a folder of its own, its sources named after it in host.mk
COVERAGE_HOST_BENCHES := tb_host_port tb_engine_registers tb_core_registers tb_mdio_master

$(foreach bench,$(COVERAGE_HOST_BENCHES),$(COVERAGE_DIR)/host/$(bench)/V$(bench)): \
$(COVERAGE_DIR)/host/%: $$($$(*D)_SOURCES) $(COVERAGE_HOOK) FORCE
	$(coverage_build)

$(COVERAGE_DIR)/watchdog/Vtb_watchdog: $$(WATCHDOG_RTL) $$(WATCHDOG_TB) $(COVERAGE_HOOK) FORCE
	$(coverage_build)

$(COVERAGE_DIR)/clock_reset/Vtb_clock_reset: $$(CLOCK_RESET_SOURCES) $(COVERAGE_HOOK) FORCE
	$(coverage_build)

# Engine unit bench, with its own main
$(COVERAGE_DIR)/engine/Vengine_unit_top: $$(ENGINE_RTL) tb/unit/engine/engine_unit_top.sv \
                                         tb/unit/engine/engine_tb.cpp $(COVERAGE_HOOK) FORCE
	$(call coverage_stamped,verilator --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style --coverage-line -j 1 \
	    --top-module engine_unit_top -Mdir $(@D) -o $(@F) $(COVERAGE_CONFIG) $(filter %.sv,$^) $(@D)/bind.sv \
	    $(abspath $(filter %.cpp,$^)) -CFLAGS -O2)

# Engine with the real program, engines 0 and 3 as in the unit test
$(COVERAGE_DIR)/engine_cosim/e%/Vengine_cosim_top: $$(COSIM_RTL) tb/engine_cosim/engine_cosim.cpp $$(COSIM_PROGRAM) \
                                                   $$(COSIM_MODEL) $(COVERAGE_HOOK) FORCE
	$(call coverage_stamped,verilator --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style --coverage-line -j 1 \
	    --top-module engine_cosim_top -Mdir $(@D) -o $(@F) \
	    -GENGINE=$* -GINIT_FILE='"$(abspath $(COSIM_PROGRAM))"' $(COVERAGE_CONFIG) $(filter %.sv,$^) $(@D)/bind.sv \
	    $(abspath $(filter %.cpp,$^)) -CFLAGS "-O2 -I$(abspath model/include)" -LDFLAGS "$(COSIM_MODEL)")

# Top-level testbench, with the build options and checkers of the CI bench
$(COVERAGE_DIR)/top_tb/Vtop_tb: $$(TOP_TB_RTL) $$(TOP_TB_SOURCES) $$(TOP_TB_CHECKS) $$(TOP_TB_HEADERS) $$(TOP_TB_CPP) \
                                $$(TOP_TB_MODEL) $(COVERAGE_HOOK) FORCE
	$(call coverage_stamped,$(TOP_TB_VERILATOR) --coverage-line -j 1 -Mdir $(@D) \
	    $(COVERAGE_CONFIG) $(filter %.sv,$^) $(@D)/bind.sv $(abspath $(filter %.cpp,$^)))

COVERAGE_BENCHES = $(addprefix $(COVERAGE_DIR)/,$(COVERAGE_UNIT_BENCHES) engine/Vengine_unit_top \
                   engine_cosim/e0/Vengine_cosim_top engine_cosim/e3/Vengine_cosim_top top_tb/Vtop_tb)

# Each build compiles on one core, and make runs COVERAGE_JOBS of them at once.
coverage-prepare: program rules mem model-lib top-tb-images
	@test -f $(COSIM_KASM)/mixed.frames -a -f $(COSIM_KASM)/hash_key.hex || $(MAKE) --no-print-directory frames

coverage-build: $$(COVERAGE_BENCHES)

# One run a line: name, the pattern its output must hold, then the command
COVERAGE_PASS := ^[0-9]+ passed, 0 failed$$
COVERAGE_TOP_PLUSARGS = $(subst --plusarg ,,$(TOP_TB_PLUSARGS))

define coverage_line
$(1)	$(2)	$(3)

endef

COVERAGE_PLAN = \
  $(foreach pair,$(CDC_CLOCKS),$(call coverage_line,cdc-$(pair),$(COVERAGE_PASS),$(COVERAGE_DIR)/cdc/Vcdc_tb \
    +write_ns=$(firstword $(subst :, ,$(pair))) +read_ns=$(lastword $(subst :, ,$(pair))) \
    +episodes=$(CDC_EPISODES) +seed=$(MAC_SEED))) \
  $(call coverage_line,mac,$(COVERAGE_PASS),$(COVERAGE_DIR)/mac/Vmac_tb +seed=$(MAC_SEED)) \
  $(call coverage_line,mac-underrun,prefetch FIFO ran empty,$(COVERAGE_DIR)/mac/Vmac_tb +test=underrun \
    +verilator+error+limit+10) \
  $(call coverage_line,port,$(COVERAGE_PASS),$(COVERAGE_DIR)/port/Vport_tb +seed=$(PORT_SEED)) \
  $(call coverage_line,rule-tables,$(COVERAGE_PASS),$(COVERAGE_DIR)/rule_tables/Vtb_rule_tables \
    +seed=$(CENTRE_SEED)) \
  $(call coverage_line,sram-controller,$(COVERAGE_PASS),$(COVERAGE_DIR)/sram_controller/Vtb_sram_controller \
    +seed=$(CENTRE_SEED)) \
  $(call coverage_line,rule-counters,$(COVERAGE_PASS),$(COVERAGE_DIR)/rule_counters/Vtb_rule_counters \
    +seed=$(COUNTERS_SEED)) \
  $(call coverage_line,policers,$(COVERAGE_PASS),$(COVERAGE_DIR)/policers/Vtb_policers +seed=$(COUNTERS_SEED)) \
  $(foreach bench,$(HOST_BENCHES),$(call coverage_line,$(bench),$(COVERAGE_PASS), \
    $(COVERAGE_DIR)/host/$(bench)/V$(bench) +seed=$(HOST_SEED))) \
  $(foreach percent,$(WATCHDOG_OSC),$(call coverage_line,watchdog$(percent),$(COVERAGE_PASS), \
    $(COVERAGE_DIR)/watchdog/Vtb_watchdog +seed=$(WATCHDOG_SEED) +osc_percent=$(percent))) \
  $(call coverage_line,clock-reset,$(COVERAGE_PASS),$(COVERAGE_DIR)/clock_reset/Vtb_clock_reset) \
  $(call coverage_line,engine,$(COVERAGE_PASS),$(COVERAGE_DIR)/engine/Vengine_unit_top \
    $(addprefix $(COVERAGE_DIR)/engine/cases/,$(ENGINE_CASES))) \
  $(call coverage_line,engine-program,$(COVERAGE_PASS),python3 tb/engine_cosim/run_cosim.py --set short \
    --build $(COVERAGE_DIR)/engine_cosim --kasm $(COSIM_KASM)) \
  $(foreach pair,$(COVERAGE_TOP_SEEDS),$(call coverage_line,top-$(firstword $(subst :, ,$(pair))),$(COVERAGE_PASS), \
    $(COVERAGE_DIR)/top_tb/Vtop_tb +scenario=$(TOP_TB_CASES)/$(firstword $(subst :, ,$(pair))).scn \
    +seed=$(lastword $(subst :, ,$(pair))) $(COVERAGE_TOP_PLUSARGS)))

# Scenario and seed pairs, the seeds following on as in test-top
COVERAGE_TOP_SEEDS = $(join $(TOP_TB_SCENARIOS),$(addprefix :,$(shell seq $(TOP_TB_SEED) \
                     $$(( $(TOP_TB_SEED) + $(words $(TOP_TB_SCENARIOS)) - 1 )))))

coverage-plan:
	@rm -rf $(COVERAGE_DIR)/engine/cases
	@cd tb/unit/engine && python3 engine_cases.py $(abspath $(COVERAGE_DIR))/engine/cases > /dev/null
	$(file > $(COVERAGE_DIR)/plan.txt,$(COVERAGE_PLAN))
	@echo "coverage: $$(grep -c . $(COVERAGE_DIR)/plan.txt) runs in $(COVERAGE_DIR)/plan.txt"

# Line coverage, then the registers and the states, each failing on its own
coverage-report:
	@status=0; \
	 python3 tools/coverage/report.py --runs $(COVERAGE_DIR)/runs --waivers $(COVERAGE_WAIVERS) \
	     --info $(COVERAGE_DIR)/merged.info --markdown $(COVERAGE_DIR)/units.md \
	     --uncovered $(COVERAGE_DIR)/uncovered.txt || status=1; \
	 echo "coverage: register map accesses at the top level"; \
	 python3 tools/coverage/registers.py --waivers tests/cases/coverage/registers.txt \
	     $(COVERAGE_DIR)/runs/top-*/run.log > $(COVERAGE_DIR)/registers.md || status=1; \
	 cat $(COVERAGE_DIR)/registers.md; \
	 echo "coverage: state machine arms"; \
	 python3 tools/coverage/states.py --info $(COVERAGE_DIR)/merged.info --top-info $(COVERAGE_DIR)/top.info \
	     --waivers $(COVERAGE_WAIVERS) > $(COVERAGE_DIR)/states.md || status=1; \
	 cat $(COVERAGE_DIR)/states.md; \
	 exit $$status

# The report runs even when a run failed, and the target then fails.
coverage:
	@start=$$(date +%s); \
	 $(MAKE) --no-print-directory coverage-prepare && \
	 $(MAKE) --no-print-directory -j$(COVERAGE_JOBS) coverage-build && \
	 $(MAKE) --no-print-directory coverage-plan || exit 1; \
	 echo "coverage: builds took $$(( $$(date +%s) - start )) s"; \
	 python3 tools/coverage/run_benches.py --plan $(COVERAGE_DIR)/plan.txt --runs $(COVERAGE_DIR)/runs \
	     --jobs $(COVERAGE_JOBS); runs=$$?; \
	 $(MAKE) --no-print-directory coverage-report; report=$$?; \
	 echo "coverage: builds, runs and report took $$(( $$(date +%s) - start )) s"; \
	 test $$runs -eq 0 -a $$report -eq 0

# The report, register and state scripts on inputs that must fail
test-coverage-tools:
	python3 tools/coverage/test_coverage.py

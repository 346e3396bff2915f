# Rule counters and policers

COUNTERS_BUILD := $(BUILD)/unit/counters
COUNTERS_SEED  ?= 1

RULE_COUNTERS_RTL := rtl/centre/rule_counters.sv
POLICERS_RTL      := rtl/centre/policers.sv rtl/centre/rule_tables.sv

COUNTERS_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: test-counters test-rule-counters test-policers

$(COUNTERS_BUILD)/rule_counters/Vtb_rule_counters: $(RULE_COUNTERS_RTL) tb/unit/centre/tb_rule_counters.sv
	mkdir -p $(dir $@)
	$(COUNTERS_VERILATOR) --top-module tb_rule_counters -Mdir $(dir $@) -o Vtb_rule_counters \
	  $(RULE_COUNTERS_RTL) tb/unit/centre/tb_rule_counters.sv

$(COUNTERS_BUILD)/policers/Vtb_policers: $(POLICERS_RTL) tb/unit/centre/tb_policers.sv
	mkdir -p $(dir $@)
	$(COUNTERS_VERILATOR) --top-module tb_policers -Mdir $(dir $@) -o Vtb_policers \
	  $(POLICERS_RTL) tb/unit/centre/tb_policers.sv

test-rule-counters: $(COUNTERS_BUILD)/rule_counters/Vtb_rule_counters
	$< +seed=$(COUNTERS_SEED) > $(COUNTERS_BUILD)/test-rule-counters.out 2>&1; \
	  grep -v "^- " $(COUNTERS_BUILD)/test-rule-counters.out
	grep -q "^[0-9]* passed, 0 failed$$" $(COUNTERS_BUILD)/test-rule-counters.out

test-policers: $(COUNTERS_BUILD)/policers/Vtb_policers
	$< +seed=$(COUNTERS_SEED) > $(COUNTERS_BUILD)/test-policers.out 2>&1; \
	  grep -v "^- " $(COUNTERS_BUILD)/test-policers.out
	grep -q "^[0-9]* passed, 0 failed$$" $(COUNTERS_BUILD)/test-policers.out

# Both benches always run, and the sum decides
test-counters: $(COUNTERS_BUILD)/rule_counters/Vtb_rule_counters $(COUNTERS_BUILD)/policers/Vtb_policers
	rm -f $(COUNTERS_BUILD)/test-rule-counters.out $(COUNTERS_BUILD)/test-policers.out
	-$(MAKE) --no-print-directory test-rule-counters
	-$(MAKE) --no-print-directory test-policers
	cat $(COUNTERS_BUILD)/test-rule-counters.out $(COUNTERS_BUILD)/test-policers.out \
	  > $(COUNTERS_BUILD)/test-counters.out
	python3 tb/unit/mac/sum_results.py $(COUNTERS_BUILD)/test-counters.out 2

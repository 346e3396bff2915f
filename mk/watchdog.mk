# Watchdog and ageing monitors

WATCHDOG_BUILD   := $(BUILD)/unit/watchdog
WATCHDOG_SEED    ?= 1
WATCHDOG_RTL     := rtl/cdc/sync_bit.sv rtl/top/watchdog.sv rtl/top/stall_monitor.sv \
                    rtl/top/direction_monitor.sv
WATCHDOG_TB      := tb/unit/watchdog/tb_watchdog.sv

# Oscillator offsets in percent: nominal, 15 % fast and 15 % slow
WATCHDOG_OSC     := 0 15 -15

.PHONY: test-watchdog

$(WATCHDOG_BUILD)/Vtb_watchdog: $(WATCHDOG_RTL) $(WATCHDOG_TB)
	mkdir -p $(WATCHDOG_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_watchdog -Mdir $(WATCHDOG_BUILD) -o Vtb_watchdog $(WATCHDOG_RTL) $(WATCHDOG_TB)

# The three oscillator runs go in parallel, each into its own log
test-watchdog: $(WATCHDOG_BUILD)/Vtb_watchdog
	rm -f $(WATCHDOG_BUILD)/osc_*.out $(WATCHDOG_BUILD)/test-watchdog.out
	for percent in $(WATCHDOG_OSC); do \
	  $(WATCHDOG_BUILD)/Vtb_watchdog +seed=$(WATCHDOG_SEED) +osc_percent=$$percent \
	    > $(WATCHDOG_BUILD)/osc_$$percent.out 2>&1 & \
	done; wait
	for percent in $(WATCHDOG_OSC); do \
	  echo "test-watchdog: oscillator $$percent %"; \
	  grep -v "^- " $(WATCHDOG_BUILD)/osc_$$percent.out | tee -a $(WATCHDOG_BUILD)/test-watchdog.out; \
	done
	python3 tb/unit/mac/sum_results.py $(WATCHDOG_BUILD)/test-watchdog.out $(words $(WATCHDOG_OSC))

# Synthesis, place and route, bitstream, and the clock and reset unit test

BUILD ?= build
FLOW  := tools/flow
LPF   := constraints/kenema_acl.lpf
TRELLIS_DB ?= /usr/local/share/trellis/database

# Source sets
# Packages are read first, those in rtl/common ahead of the rest. The ECP5
# wrappers in rtl/ecp5 are used for synthesis and their models in sim/models
# for simulation.
RTL_PACKAGES  := $(sort $(wildcard rtl/common/*_pkg.sv)) \
                 $(sort $(filter-out rtl/common/% rtl/ecp5/%,$(shell find rtl -name '*_pkg.sv')))
RTL_PORTABLE  := $(sort $(filter-out rtl/ecp5/% $(RTL_PACKAGES),$(shell find rtl -name '*.sv')))
SYNTH_SOURCES := $(RTL_PACKAGES) $(RTL_PORTABLE) $(sort $(wildcard rtl/ecp5/*.sv))
SIM_SOURCES   := $(RTL_PACKAGES) $(RTL_PORTABLE) $(sort $(wildcard sim/models/*.sv))

# Memory initialisation files are found through this macro
MEM_DIR    ?= $(abspath $(BUILD)/mem)


# Synthesis
# Each stage drops its stamp before it runs, so an interrupted run is redone.
# DP16KD is declared only in the yosys simulation library, which defines its
# flip-flop cells twice, so slang keeps the first definition of each. The
# project's own declarations of the Trellis cells come first for that reason.
SYNTH_DIR    := $(BUILD)/synth
SYNTH_JSON   := $(SYNTH_DIR)/kenema_acl.json
SYNTH_CELLS  := rtl/ecp5/library/trellis_cells.v
SYNTH_INPUTS  = $(SYNTH_DIR)/sources.f $(FLOW)/synth.tcl $(SYNTH_CELLS) $(SYNTH_SOURCES) $(wildcard $(MEM_DIR)/*.hex)
SYNTH_KEY     = $(shell yosys -V) $(MEM_DIR)

.PHONY: synth pack-check pnr bitstream test-clock-reset test-flow lint-platform

synth: mem
	@mkdir -p $(SYNTH_DIR)
	@{ echo "-D SYNTHESIS"; \
	   echo "-D KENEMA_CONTROL_STORE_FILE='\"$(MEM_DIR)/control_store.hex\"'"; \
	   echo "-D KENEMA_RULES_FILE='\"$(MEM_DIR)/rules.hex\"'"; \
	   echo "--allow-lib-module-redef"; \
	   echo "-v $(SYNTH_CELLS)"; \
	   echo "-v $$(yosys-config --datdir)/ecp5/cells_bb.v"; \
	   echo "-v $$(yosys-config --datdir)/ecp5/cells_sim.v"; \
	   printf '%s\n' $(SYNTH_SOURCES); } > $(SYNTH_DIR)/sources.f.$$$$; \
	 cmp -s $(SYNTH_DIR)/sources.f.$$$$ $(SYNTH_DIR)/sources.f || \
	   cp $(SYNTH_DIR)/sources.f.$$$$ $(SYNTH_DIR)/sources.f; \
	 rm -f $(SYNTH_DIR)/sources.f.$$$$
	@if python3 $(FLOW)/stamp.py check $(SYNTH_DIR)/synth.stamp --key "$(SYNTH_KEY)" \
	        --output $(SYNTH_JSON) --output $(SYNTH_DIR)/yosys.log $(SYNTH_INPUTS); then \
	    echo "synth: inputs unchanged, keeping $(SYNTH_JSON)"; \
	else \
	    echo "synth: yosys on $(words $(SYNTH_SOURCES)) files, log in $(SYNTH_DIR)/yosys.log"; \
	    rm -f $(SYNTH_DIR)/synth.stamp; \
	    SYNTH_DIR=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/yosys.log -c $(FLOW)/synth.tcl && \
	    python3 $(FLOW)/stamp.py write $(SYNTH_DIR)/synth.stamp --key "$(SYNTH_KEY)" $(SYNTH_INPUTS); \
	fi
	python3 $(FLOW)/check_latches.py $(SYNTH_DIR)/yosys.log

$(SYNTH_JSON): synth
	@:

# Packing for CI
PACK_DIR := $(BUILD)/flow/pack
PACK_KEY  = $(shell nextpnr-ecp5 --version 2>&1) 85k CABGA554 8

pack-check: synth
	@test -f $(LPF) || { echo "pack-check: $(LPF) is missing"; exit 1; }
	@mkdir -p $(PACK_DIR)
	@if python3 $(FLOW)/stamp.py check $(PACK_DIR)/pack.stamp --key "$(PACK_KEY)" \
	        --output $(PACK_DIR)/pack.log $(SYNTH_JSON) $(LPF); then \
	    echo "pack-check: inputs unchanged since the last pack passed"; \
	else \
	    echo "pack-check: nextpnr-ecp5 --pack-only, log in $(PACK_DIR)/pack.log"; \
	    rm -f $(PACK_DIR)/pack.stamp; \
	    nextpnr-ecp5 -q --85k --package CABGA554 --speed 8 --json $(SYNTH_JSON) --lpf $(LPF) \
	        --pack-only -l $(PACK_DIR)/pack.log && \
	    python3 $(FLOW)/stamp.py write $(PACK_DIR)/pack.stamp --key "$(PACK_KEY)" $(SYNTH_JSON) $(LPF); \
	fi
	@echo "pack-check: $$(grep -c 'promoting clock net' $(PACK_DIR)/pack.log) global clocks," \
	    "$$(grep -c '^Warning' $(PACK_DIR)/pack.log) warnings"

# Place and route
SEED    ?= 3
SPEED   ?= 8
PLACER  ?= heap
ROUTER  ?= router1
PNR_DIR := $(BUILD)/pnr/$(SPEED)-$(SEED)-$(PLACER)-$(ROUTER)$(if $(PNR_REGIONS),-regions)
PNR_KEY  = $(shell nextpnr-ecp5 --version 2>&1) 85k CABGA554 $(SPEED) $(SEED) $(PLACER) $(ROUTER) $(PNR_RECORD_FAILING) $(PNR_REGIONS) \
           $(PNR_PLACEMENT_LIMIT)

# Lift the heap placer's limit on attempts per cell
# nextpnr 0.11.1 computes the limit, max(10000, cells^2 / 8), in a 32-bit int,
# which overflows above 46,340 cells and leaves 10,000 attempts. The limit only
# ends a run and never steers the search, so lifting it changes no placement
# that finishes under it.
PNR_PLACEMENT_LIMIT := --placer-heap-cell-placement-timeout 0

# PNR_REGIONS=1 keeps each side's links in their half of the device
# (tools/flow/regions.py), for comparison with the unconstrained placement.
# PNR_RECORD_FAILING=1 keeps the outputs of a run that misses timing so it can
# be recorded. Such a run is never a sign-off, and the timing summary still fails.

pnr: synth
	@case "$(SPEED)" in 7|8) ;; *) echo "pnr: SPEED must be 7 or 8"; exit 1;; esac
	@test -f $(LPF) || { echo "pnr: $(LPF) is missing"; exit 1; }
	@mkdir -p $(PNR_DIR)
	@if python3 $(FLOW)/stamp.py check $(PNR_DIR)/pnr.stamp --key "$(PNR_KEY)" \
	        --output $(PNR_DIR)/kenema_acl.config --output $(PNR_DIR)/report.json \
	        --output $(PNR_DIR)/nextpnr.log --output $(PNR_DIR)/kenema_acl.sdf \
	        --output $(PNR_DIR)/routed.json $(SYNTH_JSON) $(LPF) $(if $(PNR_REGIONS),$(FLOW)/regions.py); then \
	    echo "pnr: inputs unchanged, keeping $(PNR_DIR)"; \
	else \
	    echo "pnr: nextpnr-ecp5 speed $(SPEED) seed $(SEED), log in $(PNR_DIR)/nextpnr.log"; \
	    rm -f $(PNR_DIR)/pnr.stamp; \
	    nextpnr-ecp5 -q --85k --package CABGA554 --speed $(SPEED) --seed $(SEED) --placer $(PLACER) --router $(ROUTER) \
	        $(if $(filter heap,$(PLACER)),$(PNR_PLACEMENT_LIMIT)) $(if $(PNR_RECORD_FAILING),--timing-allow-fail) \
	        $(if $(PNR_REGIONS),--pre-place $(FLOW)/regions.py) \
	        --json $(SYNTH_JSON) --lpf $(LPF) --textcfg $(PNR_DIR)/kenema_acl.config \
	        --report $(PNR_DIR)/report.json --write $(PNR_DIR)/routed.json \
	        --sdf $(PNR_DIR)/kenema_acl.sdf -l $(PNR_DIR)/nextpnr.log && \
	    python3 $(FLOW)/stamp.py write $(PNR_DIR)/pnr.stamp --key "$(PNR_KEY)" $(SYNTH_JSON) $(LPF) $(if $(PNR_REGIONS),$(FLOW)/regions.py); \
	fi
	python3 $(FLOW)/path_report.py $(SYNTH_JSON) $(PNR_DIR)/kenema_acl.sdf $(PNR_DIR)/nextpnr.log \
	    $(PNR_DIR)/report.json --top 50 --output $(PNR_DIR)/paths.txt
	python3 $(FLOW)/timing_summary.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log
	python3 $(FLOW)/hold_check.py $(PNR_DIR)/nextpnr.log
	python3 $(FLOW)/cdc_check.py $(SYNTH_JSON) --sdf $(PNR_DIR)/kenema_acl.sdf --log $(PNR_DIR)/nextpnr.log \
	    --timing-report $(PNR_DIR)/report.json --bits --report $(PNR_DIR)/cdc.txt
	python3 $(FLOW)/floorplan.py $(PNR_DIR)/routed.json --lpf $(LPF) \
	    --iodb $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json \
	    --table $(PNR_DIR)/floorplan.rst --picture $(PNR_DIR)/floorplan.png > $(PNR_DIR)/floorplan.txt

# Bitstream
bitstream: pnr
	@if python3 $(FLOW)/stamp.py check $(PNR_DIR)/bitstream.stamp \
	        --output $(PNR_DIR)/kenema_acl.bit $(PNR_DIR)/kenema_acl.config; then \
	    echo "bitstream: inputs unchanged, keeping $(PNR_DIR)/kenema_acl.bit"; \
	else \
	    echo "bitstream: ecppack $(PNR_DIR)/kenema_acl.config"; \
	    rm -f $(PNR_DIR)/bitstream.stamp; \
	    ecppack $(PNR_DIR)/kenema_acl.config $(PNR_DIR)/kenema_acl.bit && \
	    python3 $(FLOW)/stamp.py write $(PNR_DIR)/bitstream.stamp $(PNR_DIR)/kenema_acl.config; \
	fi

# Clock and reset unit test, in Icarus for four states and in Verilator
CLOCK_RESET_DIR     := $(BUILD)/flow/clock_reset
CLOCK_RESET_SOURCES := tb/unit/clock_reset/tb_clock_reset.sv sim/models/pll_core.sv \
                       sim/models/pll_engine.sv sim/models/oscillator.sv sim/models/power_on.sv \
                       rtl/top/clock_reset.sv rtl/top/clock_monitor.sv rtl/top/domain_reset.sv \
                       rtl/top/drained_reset.sv
CLOCK_RESET_KEY      = $(shell verilator --version)

test-clock-reset:
	@mkdir -p $(CLOCK_RESET_DIR)
	@echo "test-clock-reset: Icarus"
	iverilog -g2012 -Wno-timescale -o $(CLOCK_RESET_DIR)/tb.vvp -s tb_clock_reset $(CLOCK_RESET_SOURCES)
	vvp -n $(CLOCK_RESET_DIR)/tb.vvp | tee $(CLOCK_RESET_DIR)/icarus.out
	@grep -q '^[0-9]* passed, 0 failed$$' $(CLOCK_RESET_DIR)/icarus.out
	@echo "test-clock-reset: Verilator"
	@if python3 $(FLOW)/stamp.py check $(CLOCK_RESET_DIR)/verilator.stamp --key "$(CLOCK_RESET_KEY)" \
	        --output $(CLOCK_RESET_DIR)/verilator/tb_clock_reset $(CLOCK_RESET_SOURCES); then \
	    echo "test-clock-reset: sources unchanged, keeping the Verilator build"; \
	else \
	    rm -f $(CLOCK_RESET_DIR)/verilator.stamp; \
	    verilator --binary --timing -j 8 --timescale 1ns/1ps --top-module tb_clock_reset \
	        -Mdir $(CLOCK_RESET_DIR)/verilator -o tb_clock_reset $(CLOCK_RESET_SOURCES) >/dev/null && \
	    python3 $(FLOW)/stamp.py write $(CLOCK_RESET_DIR)/verilator.stamp --key "$(CLOCK_RESET_KEY)" \
	        $(CLOCK_RESET_SOURCES); \
	fi
	$(CLOCK_RESET_DIR)/verilator/tb_clock_reset | tee $(CLOCK_RESET_DIR)/verilator.out
	@grep -q '^[0-9]* passed, 0 failed$$' $(CLOCK_RESET_DIR)/verilator.out
	@cat $(CLOCK_RESET_DIR)/icarus.out $(CLOCK_RESET_DIR)/verilator.out | \
	    awk '/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3 } \
	         END { printf "test-clock-reset: %d passed, %d failed\n", passed, failed }'

# Flow script tests
test-flow:
	python3 $(FLOW)/test_flow.py

# Lint of the clock and reset tree with the power-on cell
# The top level with every unit is linted by make lint.
lint-platform:
	verilator --lint-only -Wall rtl/top/clock_reset.sv rtl/top/clock_monitor.sv \
	    rtl/top/domain_reset.sv rtl/top/drained_reset.sv rtl/ecp5/power_on.sv --top-module clock_reset

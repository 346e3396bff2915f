# Top-level testbench

TOP_TB_BUILD    ?= $(BUILD)/top_tb
TOP_TB_CASES    := tests/cases/top
TOP_TB_RULES    ?= $(BUILD)/kasm/rules/default/rules.hex
TOP_TB_SRAM     ?= $(BUILD)/kasm/rules/default/sram.hex
TOP_TB_PROGRAM  ?= $(BUILD)/kasm/program.hex
TOP_TB_JOBS     ?= 8
TOP_TB_SEED     ?= 1
TOP_TB_TIMEOUT  ?= 900
TOP_TB_ABSENT   ?=

TOP_TB_SCENARIOS := mixed flow rxc_stop reset_rx reset_core reset_engine reset_sram reset_host reset_osc \
                    counters program_swap meets rx_offset relay_ref relay_pll relay_context relay_direction \
                    mdio mdio_turnaround registers forged_flows one_flow flow_states latency_pair \
                    verdict_sweep_engine verdict_sweep_core mdio_resets reset_power mdio_fast_reference

TOP_TB_SOURCES := tb/top/top_tb_pkg.sv tb/models/sram_model.sv tb/top/rgmii_source.sv tb/top/rgmii_sink.sv \
                  tb/top/mdio_phy.sv tb/top/clock_meter.sv tb/top/top_tb.sv
TOP_TB_CHECKS  := tb/top/reset_checker.sv
TOP_TB_HEADERS := tb/top/probes.svh tb/top/frames.hpp tb/top/forged.hpp
TOP_TB_CPP     := tb/top/bench.cpp tb/top/frames.cpp tb/top/forged.cpp
TOP_TB_RTL     := $(wildcard rtl/*/*_pkg.sv) \
                  $(filter-out rtl/ecp5/% %_pkg.sv,$(wildcard rtl/*/*.sv)) \
                  $(wildcard sim/models/*.sv)
TOP_TB_MODEL   := $(model_library)

# Undefined values start random, and every run draws them from its seed, so a
# write of an unset register reaches the SRAM with bad parity.
TOP_TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 0 --no-sched-zero-delay \
	-Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	--top-module top_tb -o Vtop_tb -Itb/top -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	-CFLAGS "-std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/tb/top" \
	-LDFLAGS "$(TOP_TB_MODEL)"

# The swap scenarios load a second program through the host port
TOP_TB_SWAP := $(TOP_TB_BUILD)/drop_all.hex

$(TOP_TB_SWAP): $(TOP_TB_CASES)/drop_all.kasm $(KASM_TOOLS)
	@mkdir -p $(dir $@)
	python3 tools/kasm/kasm.py $< -o $@

TOP_TB_PLUSARGS = --plusarg +rules=$(TOP_TB_RULES) --plusarg +sram=$(TOP_TB_SRAM) \
	--plusarg +program=$(TOP_TB_PROGRAM) --plusarg +swap_program=$(TOP_TB_SWAP) --plusarg +verilator+rand+reset+2 \
	--plusarg +verilator+seed+$(TOP_TB_SEED)

.PHONY: top-tb test-top test-top-full test-top-stand-in test-top-faults top-tb-images top-tb-clear test-top-clear \
        test-top-clear-all

top-tb-images: $(TOP_TB_RULES) $(TOP_TB_PROGRAM) $(TOP_TB_SWAP)

# Design under test
$(TOP_TB_BUILD)/design/Vtop_tb: $(TOP_TB_RTL) $(TOP_TB_SOURCES) $(TOP_TB_CHECKS) $(TOP_TB_HEADERS) $(TOP_TB_CPP) \
                                $(TOP_TB_MODEL)
	@mkdir -p $(TOP_TB_BUILD)
	$(TOP_TB_VERILATOR) -Mdir $(TOP_TB_BUILD)/design $(foreach probe,$(TOP_TB_ABSENT),+define+TB_ABSENT_$(probe)) \
	    $(TOP_TB_RTL) $(TOP_TB_SOURCES) $(TOP_TB_CHECKS) $(addprefix $(CURDIR)/,$(TOP_TB_CPP)) \
	    > $(TOP_TB_BUILD)/design.build.log 2>&1 || \
	    { grep -E '%Error' $(TOP_TB_BUILD)/design.build.log | head -20; \
	      echo "top_tb: build failed, see $(TOP_TB_BUILD)/design.build.log and the paths in tb/top/probes.svh"; exit 1; }

top-tb: $(TOP_TB_BUILD)/design/Vtop_tb

test-top: $(TOP_TB_BUILD)/design/Vtop_tb top-tb-images
	@echo "test-top: $(words $(TOP_TB_SCENARIOS)) scenarios, $(TOP_TB_JOBS) at a time"
	python3 tb/top/run_top.py --binary $(TOP_TB_BUILD)/design/Vtop_tb --logs $(TOP_TB_BUILD)/logs \
	    --jobs $(TOP_TB_JOBS) --seed $(TOP_TB_SEED) --timeout $(TOP_TB_TIMEOUT) --known-misses $(TOP_TB_PLUSARGS) \
	    $(foreach scenario,$(TOP_TB_SCENARIOS),$(TOP_TB_CASES)/$(scenario).scn)

# Image as delivered, with the power-up SRAM clear. The SRAM model starts
# random and the clear empties both tables, so the reference model is given
# an empty SRAM image.
TOP_TB_CLEAR_SCENARIOS := clear_control
TOP_TB_CLEAR_OTHERS    := clear_board clear_pll
TOP_TB_CLEAR_PLUSARGS   = $(subst +sram=$(TOP_TB_SRAM),+sram=/dev/null,$(TOP_TB_PLUSARGS)) --plusarg +progress_us=500

$(TOP_TB_BUILD)/clear/Vtop_tb: $(TOP_TB_RTL) $(TOP_TB_SOURCES) $(TOP_TB_CHECKS) $(TOP_TB_HEADERS) $(TOP_TB_CPP) \
                               $(TOP_TB_MODEL)
	@mkdir -p $(TOP_TB_BUILD)
	$(TOP_TB_VERILATOR) -Mdir $(TOP_TB_BUILD)/clear +define+TB_SRAM_CLEAR \
	    $(TOP_TB_RTL) $(TOP_TB_SOURCES) $(TOP_TB_CHECKS) $(addprefix $(CURDIR)/,$(TOP_TB_CPP)) \
	    > $(TOP_TB_BUILD)/clear.build.log 2>&1 || \
	    { grep -E '%Error' $(TOP_TB_BUILD)/clear.build.log | head -20; \
	      echo "top_tb: build failed, see $(TOP_TB_BUILD)/clear.build.log"; exit 1; }

top-tb-clear: $(TOP_TB_BUILD)/clear/Vtop_tb

test-top-clear: $(TOP_TB_BUILD)/clear/Vtop_tb top-tb-images
	@echo "test-top-clear: $(TOP_TB_CLEAR_SCENARIOS) with the power-up SRAM clear"
	python3 tb/top/run_top.py --binary $(TOP_TB_BUILD)/clear/Vtop_tb --logs $(TOP_TB_BUILD)/clear_logs \
	    --jobs $(TOP_TB_JOBS) --seed $(TOP_TB_SEED) --timeout $(TOP_TB_TIMEOUT) --known-misses $(TOP_TB_CLEAR_PLUSARGS) \
	    $(foreach scenario,$(TOP_TB_CLEAR_SCENARIOS),$(TOP_TB_CASES)/$(scenario).scn)

test-top-clear-all: $(TOP_TB_BUILD)/clear/Vtop_tb top-tb-images
	@echo "test-top-clear-all: $(TOP_TB_CLEAR_SCENARIOS) $(TOP_TB_CLEAR_OTHERS) with the power-up SRAM clear"
	python3 tb/top/run_top.py --binary $(TOP_TB_BUILD)/clear/Vtop_tb --logs $(TOP_TB_BUILD)/clear_logs \
	    --jobs $(TOP_TB_JOBS) --seed $(TOP_TB_SEED) --timeout $(TOP_TB_TIMEOUT) --known-misses $(TOP_TB_CLEAR_PLUSARGS) \
	    $(foreach scenario,$(TOP_TB_CLEAR_SCENARIOS) $(TOP_TB_CLEAR_OTHERS),$(TOP_TB_CASES)/$(scenario).scn)

# One second of minimum-size frames in 20 segments of 50 ms; a second call
# resumes after the last segment that passed.
# TOP_TB_FULL_CHAINS chains of segments run side by side, each from the
# initial SRAM image.
# MIX=forward opens flows first and then forwards nearly every frame, so every
# egress runs at line rate. Each mix keeps its own log folder.
TOP_TB_FULL_CHAINS     ?= 10
TOP_TB_FULL_SEGMENTS   ?= 20
TOP_TB_FULL_SEGMENT_MS ?= 50
MIX                    ?= minimum

TOP_TB_FULL_SCENARIO := $(TOP_TB_CASES)/$(if $(filter forward,$(MIX)),full_forward,full).scn
TOP_TB_FULL_LOGS     ?= $(TOP_TB_BUILD)/$(if $(filter forward,$(MIX)),full_forward,full)

test-top-full: $(TOP_TB_BUILD)/design/Vtop_tb top-tb-images
	@case "$(MIX)" in minimum|forward) ;; *) echo "test-top-full: MIX must be minimum or forward"; exit 1;; esac
	python3 tb/top/run_top.py --full --binary $(TOP_TB_BUILD)/design/Vtop_tb --logs $(TOP_TB_FULL_LOGS) \
	    --segments $(TOP_TB_FULL_SEGMENTS) --segment-ms $(TOP_TB_FULL_SEGMENT_MS) --chains $(TOP_TB_FULL_CHAINS) \
	    --sram $(TOP_TB_SRAM) --seed $(TOP_TB_SEED) --timeout 100000 \
	    --plusarg +rules=$(TOP_TB_RULES) --plusarg +program=$(TOP_TB_PROGRAM) \
	    --plusarg +verilator+rand+reset+2 $(TOP_TB_FULL_SCENARIO)

# Behavioural stand-in for the design, to check the testbench itself
TOP_TB_STAND_IN := tb/top/stand_in/stand_in_top.sv
TOP_TB_STAND_IN_CPP := tb/top/stand_in/stand_in.cpp

$(TOP_TB_BUILD)/stand_in/Vtop_tb: $(TOP_TB_STAND_IN) $(TOP_TB_STAND_IN_CPP) $(TOP_TB_SOURCES) $(TOP_TB_HEADERS) \
                                  $(TOP_TB_CPP) $(TOP_TB_MODEL) $(wildcard rtl/top/*.sv) rtl/cdc/sync_bit.sv
	@mkdir -p $(TOP_TB_BUILD)
	$(TOP_TB_VERILATOR) -Mdir $(TOP_TB_BUILD)/stand_in +define+TB_DUT=stand_in_top +define+TB_DUT_PARAMETERS= \
	    +define+TB_ABSENT_RING +define+TB_ABSENT_HEADER_RAM +define+TB_ABSENT_COUNT_FIFO +define+TB_ABSENT_MDIO_DRIVE +define+TB_POLICE_TRACE=dut.policer_trace \
	    +define+TB_ABSENT_MDC +define+TB_CONTROL_REGISTER=dut.control \
	    +define+TB_SRAM_DQ_DRIVE=dut.sram_dq_drive \
	    $(wildcard sim/models/*.sv) rtl/cdc/sync_bit.sv $(filter-out rtl/top/kenema_acl_top.sv,$(wildcard rtl/top/*.sv)) $(TOP_TB_STAND_IN) $(TOP_TB_SOURCES) \
	    $(addprefix $(CURDIR)/,$(TOP_TB_CPP) $(TOP_TB_STAND_IN_CPP)) > $(TOP_TB_BUILD)/stand_in.build.log 2>&1 || \
	    { grep -E '%Error' $(TOP_TB_BUILD)/stand_in.build.log | head -20; echo "top_tb: build failed"; exit 1; }

# The stand-in has no ring, no counter error correction, no host access to the
# SRAM and not the design's path into its watchdog, so it runs the scenarios
# that need none of them.
TOP_TB_STAND_IN_SCENARIOS := mixed flow rxc_stop reset_rx reset_core reset_engine reset_sram reset_host reset_osc \
                             program_swap

test-top-stand-in: $(TOP_TB_BUILD)/stand_in/Vtop_tb top-tb-images
	python3 tb/top/run_top.py --binary $(TOP_TB_BUILD)/stand_in/Vtop_tb --logs $(TOP_TB_BUILD)/stand_in_logs \
	    --jobs $(TOP_TB_JOBS) --seed $(TOP_TB_SEED) $(TOP_TB_PLUSARGS) \
	    $(foreach scenario,$(TOP_TB_STAND_IN_SCENARIOS),$(TOP_TB_CASES)/$(scenario).scn)

# The design faults open one port during a domain reset, which the bound reset
# checks must report, or disturb the PHY management pins, so they run against
# the design rather than the stand-in.
test-top-faults: $(TOP_TB_BUILD)/stand_in/Vtop_tb $(TOP_TB_BUILD)/design/Vtop_tb top-tb-images
	python3 tb/top/run_top.py --binary $(TOP_TB_BUILD)/stand_in/Vtop_tb --logs $(TOP_TB_BUILD)/fault_logs \
	    --jobs $(TOP_TB_JOBS) --seed $(TOP_TB_SEED) $(TOP_TB_PLUSARGS) --faults $(TOP_TB_CASES)/stand_in_faults.txt
	python3 tb/top/run_top.py --binary $(TOP_TB_BUILD)/design/Vtop_tb --logs $(TOP_TB_BUILD)/fault_logs \
	    --jobs $(TOP_TB_JOBS) --seed $(TOP_TB_SEED) $(TOP_TB_PLUSARGS) --faults $(TOP_TB_CASES)/design_faults.txt \
	    --fault-plusarg port_fault

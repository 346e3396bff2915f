# Rule tables and SRAM controller

CENTRE_BUILD := $(BUILD)/centre
CENTRE_SEED  ?= 1
CENTRE_RULES ?= tests/cases/model/rules.hex
CENTRE_PNR_SEED ?= 1

CENTRE_CDC_RTL  := rtl/cdc/sync_bit.sv rtl/cdc/sync_session.sv rtl/cdc/async_fifo.sv
RULE_TABLES_RTL := rtl/centre/rule_tables.sv rtl/centre/policers.sv
SRAM_RTL        := $(CENTRE_CDC_RTL) rtl/centre/sram_requester.sv rtl/centre/sram_sequencer.sv \
                   rtl/centre/sram_controller.sv
SRAM_TB         := sim/models/ddr_output.sv sim/models/sram_clock_out.sv sim/models/tristate_pad.sv \
                   tb/unit/centre/centre_sram_model.sv tb/unit/centre/tb_sram_controller.sv

CENTRE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: test-centre test-rule-tables test-sram-controller lint-centre ooc-centre pins-centre

lint-centre:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY $(RULE_TABLES_RTL) --top-module rule_tables
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY $(SRAM_RTL) --top-module sram_controller
	iverilog -g2012 -o /dev/null $(RULE_TABLES_RTL) $(SRAM_RTL)

# Unit tests

$(CENTRE_BUILD)/rule_tables/Vtb_rule_tables: $(RULE_TABLES_RTL) tb/unit/centre/tb_rule_tables.sv
	mkdir -p $(CENTRE_BUILD)
	$(CENTRE_VERILATOR) -DRULES_FILE='"$(abspath $(CENTRE_RULES))"' \
	  --top-module tb_rule_tables -Mdir $(CENTRE_BUILD)/rule_tables -o Vtb_rule_tables \
	  $(RULE_TABLES_RTL) tb/unit/centre/tb_rule_tables.sv

$(CENTRE_BUILD)/sram_controller/Vtb_sram_controller: $(SRAM_RTL) $(SRAM_TB)
	mkdir -p $(CENTRE_BUILD)
	$(CENTRE_VERILATOR) --top-module tb_sram_controller -Mdir $(CENTRE_BUILD)/sram_controller \
	  -o Vtb_sram_controller $(SRAM_RTL) $(SRAM_TB)

test-rule-tables: $(CENTRE_BUILD)/rule_tables/Vtb_rule_tables
	$< +seed=$(CENTRE_SEED) | tee $(CENTRE_BUILD)/test-rule-tables.out
	grep -q "^[0-9]* passed, 0 failed" $(CENTRE_BUILD)/test-rule-tables.out

test-sram-controller: $(CENTRE_BUILD)/sram_controller/Vtb_sram_controller
	$< +seed=$(CENTRE_SEED) | tee $(CENTRE_BUILD)/test-sram-controller.out
	grep -q "^[0-9]* passed, 0 failed" $(CENTRE_BUILD)/test-sram-controller.out

test-centre: test-rule-tables test-sram-controller

# Out-of-context synthesis and timing, grade 8, each clock a third above its
# target (engine_clk 80 to 106.7 MHz, sram_clk 100 to 133.3 MHz)

$(CENTRE_BUILD)/ooc/rule_tables_clocks.py:
	mkdir -p $(dir $@)
	printf 'ctx.addClock("engine_clk", 106.7)\n' > $@

$(CENTRE_BUILD)/ooc/sram_controller_clocks.py:
	mkdir -p $(dir $@)
	printf 'ctx.addClock("engine_clk", 106.7)\nctx.addClock("sram_clk", 133.3)\n' > $@

$(CENTRE_BUILD)/ooc/rule_tables.json: $(RULE_TABLES_RTL)
	mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(CENTRE_BUILD)/ooc/rule_tables_synth.log \
	  -p 'read_slang $(RULE_TABLES_RTL) --top rule_tables; synth_ecp5 -top rule_tables -nowidelut -json $@; stat'

$(CENTRE_BUILD)/ooc/sram_controller.json: $(SRAM_RTL)
	mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(CENTRE_BUILD)/ooc/sram_controller_synth.log \
	  -p 'read_slang $(SRAM_RTL) -G IO_REGISTERS=0 --top sram_controller; synth_ecp5 -top sram_controller -nowidelut -json $@; stat'

ooc-centre: $(CENTRE_BUILD)/ooc/rule_tables.json $(CENTRE_BUILD)/ooc/sram_controller.json \
            $(CENTRE_BUILD)/ooc/rule_tables_clocks.py $(CENTRE_BUILD)/ooc/sram_controller_clocks.py
	@echo "ooc-centre: rule_tables, grade 8, seed $(CENTRE_PNR_SEED)"
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 8 --out-of-context --seed $(CENTRE_PNR_SEED) \
	  --json $(CENTRE_BUILD)/ooc/rule_tables.json --pre-pack $(CENTRE_BUILD)/ooc/rule_tables_clocks.py \
	  --report $(CENTRE_BUILD)/ooc/rule_tables_report.json -l $(CENTRE_BUILD)/ooc/rule_tables_pnr.log
	@echo "ooc-centre: sram_controller, grade 8, seed $(CENTRE_PNR_SEED)"
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 8 --out-of-context --seed $(CENTRE_PNR_SEED) \
	  --json $(CENTRE_BUILD)/ooc/sram_controller.json \
	  --pre-pack $(CENTRE_BUILD)/ooc/sram_controller_clocks.py \
	  --report $(CENTRE_BUILD)/ooc/sram_controller_report.json -l $(CENTRE_BUILD)/ooc/sram_controller_pnr.log
	python3 tools/flow/check_latches.py $(CENTRE_BUILD)/ooc/rule_tables_synth.log
	python3 tools/flow/check_latches.py $(CENTRE_BUILD)/ooc/sram_controller_synth.log
	grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD): +[0-9]+/|Max frequency" $(CENTRE_BUILD)/ooc/rule_tables_pnr.log
	grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW): +[0-9]+/|Max frequency" $(CENTRE_BUILD)/ooc/sram_controller_pnr.log

# SRAM pin registers in the I/O cells, placed and routed with the project's
# SRAM pin constraints and PLL

CENTRE_HARNESS_RTL := rtl/ecp5/pll_core.sv rtl/ecp5/sram_clock_out.sv rtl/ecp5/tristate_pad.sv \
                      rtl/centre/sram_sequencer.sv tb/unit/centre/sram_pin_harness.sv
CENTRE_IO_REGISTERS ?= 1
CENTRE_SPEED ?= 8
CENTRE_PINS  := $(CENTRE_BUILD)/pins-$(CENTRE_SPEED)

$(CENTRE_PINS)/harness.lpf: constraints/kenema_acl.lpf
	mkdir -p $(dir $@)
	grep -E '"(sram_[a-z_]+(\[[0-9]+\])?|ref_clk)"' $< > $@
	printf 'LOCATE COMP "fold" SITE "A25";\nIOBUF PORT "fold" IO_TYPE=LVCMOS33;\n' >> $@

pins-centre: $(CENTRE_PINS)/harness.lpf $(CENTRE_HARNESS_RTL) $(SYNTH_CELLS)
	@echo "pins-centre: synthesis of the SRAM pin harness"
	TMPDIR=/tmp yosys -q -l $(CENTRE_PINS)/synth.log \
	  -p "read_slang -v $(SYNTH_CELLS) -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(CENTRE_HARNESS_RTL) \
	      -G IO_REGISTERS=$(CENTRE_IO_REGISTERS) --top sram_pin_harness; \
	      synth_ecp5 -top sram_pin_harness -nowidelut -json $(CENTRE_PINS)/harness.json"
	@echo "pins-centre: place and route, grade $(CENTRE_SPEED), seed $(CENTRE_PNR_SEED)"
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed $(CENTRE_SPEED) --seed $(CENTRE_PNR_SEED) \
	  --json $(CENTRE_PINS)/harness.json --lpf $(CENTRE_PINS)/harness.lpf \
	  --write $(CENTRE_PINS)/routed.json -l $(CENTRE_PINS)/pnr.log \
	  --post-route tb/unit/centre/enable_route.py > $(CENTRE_PINS)/pnr.out
	grep "Max frequency" $(CENTRE_PINS)/pnr.log | tail -1
	grep -E "route to the|pad enables" $(CENTRE_PINS)/pnr.out
	python3 tb/unit/centre/check_io_registers.py $(CENTRE_PINS)/routed.json

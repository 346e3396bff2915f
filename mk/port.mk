# Packet buffer, header dispatch and egress

PORT_RTL   := rtl/common/kenema_pkg.sv rtl/port/packet_buffer.sv rtl/port/egress.sv \
              rtl/port/header_dispatch.sv rtl/port/port_pair.sv
PORT_TB    := tb/unit/port/port_tb.sv
GAP_TB     := sim/models/ddr_output.sv rtl/mac/mac_transmit.sv tb/unit/port/gap_tb.sv
PORT_BUILD := $(BUILD)/port
PORT_SEED  ?= 1

.PHONY: test-port lint-port ooc-port

lint-port:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL $(PORT_RTL) --top-module port_pair
	iverilog -g2012 -o /dev/null $(PORT_RTL)

$(PORT_BUILD)/port_tb/Vport_tb: $(PORT_RTL) $(PORT_TB)
	mkdir -p $(PORT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module port_tb -Mdir $(PORT_BUILD)/port_tb -o Vport_tb $(PORT_RTL) $(PORT_TB)

$(PORT_BUILD)/gap_tb/Vgap_tb: $(PORT_RTL) $(GAP_TB)
	mkdir -p $(PORT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gap_tb -Mdir $(PORT_BUILD)/gap_tb -o Vgap_tb $(PORT_RTL) $(GAP_TB)

# The gap test runs even when the datapath test fails, so both are reported.
test-port: $(PORT_BUILD)/port_tb/Vport_tb $(PORT_BUILD)/gap_tb/Vgap_tb
	$(PORT_BUILD)/port_tb/Vport_tb +seed=$(PORT_SEED) | tee $(PORT_BUILD)/test-port.out
	$(PORT_BUILD)/gap_tb/Vgap_tb +seed=$(PORT_SEED) | tee $(PORT_BUILD)/test-gap.out
	grep -q "^[0-9]* passed, 0 failed" $(PORT_BUILD)/test-port.out
	grep -q "^[0-9]* passed, 0 failed" $(PORT_BUILD)/test-gap.out

# Out of context: one link's two buffers, dispatch and two egress units
# The target is a third above core_clk, three seeds side by side.
# PORT_OOC_SPEED=7 places the same netlist on grade 7, into its own folder.
PORT_OOC_FREQUENCY ?= 167
PORT_OOC_SEEDS     ?= 1 2 3
PORT_OOC_SPEED     ?= 8
PORT_OOC           := $(PORT_BUILD)/ooc
PORT_OOC_RUN       := $(PORT_OOC)$(if $(filter 8,$(PORT_OOC_SPEED)),,/grade$(PORT_OOC_SPEED))

$(PORT_OOC)/port_pair.json: $(PORT_RTL)
	@mkdir -p $(PORT_OOC)
	@{ echo "-D SYNTHESIS"; \
	   echo "--allow-lib-module-redef"; \
	   echo "-v $$(yosys-config --datdir)/ecp5/cells_bb.v"; \
	   echo "-v $$(yosys-config --datdir)/ecp5/cells_sim.v"; \
	   printf '%s\n' $(PORT_RTL); } > $(PORT_OOC)/sources.f
	TMPDIR=/tmp yosys -q -l $(PORT_OOC)/yosys.log \
	  -p 'read_slang -f $(PORT_OOC)/sources.f --top port_pair; hierarchy -check -top port_pair; synth_ecp5 -nowidelut -top port_pair -json $@; tee -q -o $(PORT_OOC)/stat.txt stat'
	python3 tools/flow/check_latches.py $(PORT_OOC)/yosys.log

ooc-port: $(PORT_OOC)/port_pair.json
	@mkdir -p $(PORT_OOC_RUN)
	@rm -f $(PORT_OOC_RUN)/nextpnr-*.log
	@for seed in $(PORT_OOC_SEEDS); do \
	  echo "ooc-port: nextpnr grade $(PORT_OOC_SPEED) seed $$seed at $(PORT_OOC_FREQUENCY) MHz"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $(PORT_OOC_SPEED) --out-of-context --freq $(PORT_OOC_FREQUENCY) \
	    --seed $$seed --json $< -l $(PORT_OOC_RUN)/nextpnr-$$seed.log \
	    --report $(PORT_OOC_RUN)/report-$$seed.json > /dev/null 2>&1 & \
	done; wait
	python3 tools/flow/ooc_summary.py $(PORT_OOC_RUN) $(PORT_OOC_FREQUENCY) $(PORT_OOC_SEEDS)

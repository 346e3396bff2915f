# Gate-level runs of the synthesized image

GATE_DIR      := $(BUILD)/gate
GATE_JOBS     ?= 4
GATE_SEED     ?= 1
GATE_TRAFFIC  ?= 100
GATE_TIMEOUT  ?= 14400
YOSYS_SHARE    = $(shell yosys-config --datdir)

# Netlist with the program in its control stores
# The image carries the placeholder, so the program is swapped into the
# netlist's block RAM contents as it is into a routed configuration.
GATE_NETLIST := $(GATE_DIR)/kenema_acl_gate.v

# Each build below is redone when the content of its inputs changes, whatever
# their dates, and drops its stamp before it runs, so an interrupted build is
# redone.
GATE_NETLIST_INPUTS = $(SYNTH_JSON) $(KASM_PROGRAM) $(KASM_PLACEHOLDER) tb/gate/swap_program.py
GATE_NETLIST_KEY    = $(shell yosys -V)

gate-netlist: synth $(KASM_PROGRAM) $(KASM_PLACEHOLDER)
	@mkdir -p $(GATE_DIR)
	@if python3 $(FLOW)/stamp.py check $(GATE_DIR)/netlist.stamp --key "$(GATE_NETLIST_KEY)" \
	        --output $(GATE_NETLIST) $(GATE_NETLIST_INPUTS); then \
	    echo "gate: inputs unchanged, keeping $(GATE_NETLIST)"; \
	else \
	    rm -f $(GATE_DIR)/netlist.stamp; \
	    python3 tb/gate/swap_program.py $(SYNTH_JSON) --placeholder $(KASM_PLACEHOLDER) --program $(KASM_PROGRAM) \
	        -o $(GATE_DIR)/kenema_acl_program.json && \
	    yosys -q -l $(GATE_DIR)/write_verilog.log -p "read_json $(GATE_DIR)/kenema_acl_program.json" \
	        -p "write_verilog -noattr $(GATE_NETLIST)" && \
	    python3 $(FLOW)/stamp.py write $(GATE_DIR)/netlist.stamp --key "$(GATE_NETLIST_KEY)" $(GATE_NETLIST_INPUTS); \
	fi
	@echo "gate: $$(grep -cE '^ +[A-Z_0-9]+ ' $(GATE_NETLIST)) cells in $(GATE_NETLIST)"

.PHONY: gate-netlist gate-verilator gate-icarus test-gate test-gate-four-state test-gate-pad

# Cells of the netlist
# Yosys models the logic, carry, flip-flop and distributed RAM cells. Its DP16KD,
# IDDRX1F, ODDRX1F, EHXPLLL, OSCG and DCCA are black boxes, so tb/gate gives
# them models, the last five on the project's own models in sim/models.
GATE_CELLS := $(GATE_DIR)/yosys_cells.v tb/gate/ecp5_cells.sv sim/models/ddr_input.sv sim/models/ddr_output.sv \
              sim/models/global_buffer.sv sim/models/oscillator.sv sim/models/pll_core.sv sim/models/pll_engine.sv

# Drop TRELLIS_IO from the yosys library
# Verilator stops on its model of the pad, and neither simulator takes a second
# definition, so tb/gate/ecp5_cells.sv models the pad in its place.
$(GATE_DIR)/yosys_cells.v: mk/gate.mk
	@mkdir -p $(GATE_DIR)
	awk '/^module TRELLIS_IO[ (]/ { skip = 1; dropped++ } !skip { print } skip && /^endmodule/ { skip = 0 } \
	     END { exit dropped != 1 }' $(YOSYS_SHARE)/ecp5/common_sim.vh > $(GATE_DIR)/yosys_common_sim.v || \
	    { echo "gate: TRELLIS_IO not found exactly once in $(YOSYS_SHARE)/ecp5/common_sim.vh"; exit 1; }
	printf '`include "%s"\n' $(abspath $(GATE_DIR))/yosys_common_sim.v $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh \
	    $(YOSYS_SHARE)/simcells.v > $@

# Pad cells against the pad model
# The RTL pad on yosys's TRELLIS_FF and the project's TRELLIS_IO runs the same
# stimulus as sim/models/tristate_pad.sv in both simulators, and each pair of
# traces must agree. GATE_PAD_CELLS can name a scratch copy of the cell models.
GATE_PAD_CELLS ?= tb/gate/ecp5_cells.sv
GATE_PAD_DIR   := $(GATE_DIR)/pad
GATE_PAD_RTL   := tb/gate/pad_bench.sv rtl/ecp5/tristate_pad.sv $(GATE_DIR)/yosys_cells.v $(GATE_PAD_CELLS)
GATE_PAD_MODEL := tb/gate/pad_bench.sv sim/models/tristate_pad.sv
GATE_PAD_VERILATOR = verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -I$(YOSYS_SHARE)/ecp5 \
                     --top-module pad_bench -o Vpad_bench

test-gate-pad: $(GATE_PAD_RTL) $(GATE_PAD_MODEL)
	@rm -rf $(GATE_PAD_DIR)
	@mkdir -p $(GATE_PAD_DIR)
	@echo "gate-pad: rtl/ecp5/tristate_pad.sv on $(GATE_PAD_CELLS) against sim/models/tristate_pad.sv"
	iverilog -g2012 -I$(YOSYS_SHARE)/ecp5 -s pad_bench -o $(GATE_PAD_DIR)/icarus_cells.vvp $(GATE_PAD_RTL)
	iverilog -g2012 -s pad_bench -o $(GATE_PAD_DIR)/icarus_model.vvp $(GATE_PAD_MODEL)
	$(GATE_PAD_VERILATOR) -Mdir $(GATE_PAD_DIR)/verilator_cells $(GATE_PAD_RTL) > $(GATE_PAD_DIR)/build.log 2>&1
	$(GATE_PAD_VERILATOR) -Mdir $(GATE_PAD_DIR)/verilator_model $(GATE_PAD_MODEL) >> $(GATE_PAD_DIR)/build.log 2>&1
	@vvp -n $(GATE_PAD_DIR)/icarus_cells.vvp > $(GATE_PAD_DIR)/icarus_cells.trace; \
	 vvp -n $(GATE_PAD_DIR)/icarus_model.vvp > $(GATE_PAD_DIR)/icarus_model.trace; \
	 $(GATE_PAD_DIR)/verilator_cells/Vpad_bench | grep -v '^- ' > $(GATE_PAD_DIR)/verilator_cells.trace; \
	 $(GATE_PAD_DIR)/verilator_model/Vpad_bench | grep -v '^- ' > $(GATE_PAD_DIR)/verilator_model.trace; \
	 passed=0; failed=0; \
	 for simulator in icarus verilator; do \
	     cells=$(GATE_PAD_DIR)/$${simulator}_cells.trace; model=$(GATE_PAD_DIR)/$${simulator}_model.trace; \
	     if ! grep -q '^pad bench: done$$' $$cells || ! grep -q '^pad bench: done$$' $$model; then \
	         echo "gate-pad: $$simulator run did not finish"; failed=$$((failed + 1)); \
	     elif diff $$model $$cells > $(GATE_PAD_DIR)/$$simulator.diff; then \
	         echo "gate-pad: $$simulator, $$(wc -l < $$cells) trace lines agree"; passed=$$((passed + 1)); \
	     else \
	         head -6 $(GATE_PAD_DIR)/$$simulator.diff; \
	         echo "gate-pad: $$simulator traces differ, see $(GATE_PAD_DIR)/$$simulator.diff"; failed=$$((failed + 1)); \
	     fi; \
	 done; \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0

# Verilator, two-state, pins and host port only
# The generated C++ is about 170 MB, so every file is compiled on its own, the
# constructors without optimisation.
GATE_TB_SOURCES := tb/top/top_tb_pkg.sv tb/models/sram_model.sv tb/top/rgmii_source.sv tb/top/rgmii_sink.sv \
                   tb/gate/gate_tb.sv
GATE_TB_CPP     := tb/gate/gate_bench.cpp tb/top/frames.cpp

# This file is read before mk/model_cpp.mk, so the model library is named here
# as that file names it.
gate_model_library := $(abspath $(or $(BUILD),build))/model_cpp/libkenema_model.a

GATE_VERILATOR_INPUTS = $(GATE_NETLIST) $(GATE_CELLS) $(GATE_TB_SOURCES) $(GATE_TB_CPP) tb/top/frames.hpp \
                        $(gate_model_library) mk/gate.mk
GATE_VERILATOR_KEY    = $(shell verilator --version) $(YOSYS_SHARE)

gate-verilator: gate-netlist $(GATE_DIR)/yosys_cells.v $(gate_model_library)
	@if python3 $(FLOW)/stamp.py check $(GATE_DIR)/verilator.stamp --key "$(GATE_VERILATOR_KEY)" \
	        --output $(GATE_DIR)/verilator/Vgate_tb $(GATE_VERILATOR_INPUTS); then \
	    echo "gate: inputs unchanged, keeping $(GATE_DIR)/verilator/Vgate_tb"; \
	else \
	    rm -f $(GATE_DIR)/verilator.stamp; \
	    echo "gate: verilator on the netlist, log in $(GATE_DIR)/verilator.log"; \
	    start=$$(date +%s); \
	    verilator --binary --timing --timescale 1ns/1ps -j $(GATE_JOBS) --output-groups 0 -Wno-fatal -Wno-lint \
	        -Wno-style -I$(YOSYS_SHARE)/ecp5 --top-module gate_tb -o Vgate_tb -Mdir $(GATE_DIR)/verilator \
	        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	        -CFLAGS "-std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/tb/top" -LDFLAGS "$(gate_model_library)" \
	        $(GATE_CELLS) $(GATE_NETLIST) $(GATE_TB_SOURCES) $(addprefix $(CURDIR)/,$(GATE_TB_CPP)) \
	        > $(GATE_DIR)/verilator.log 2>&1 || \
	        { grep -E '%Error' $(GATE_DIR)/verilator.log | head -20; echo "gate: build failed"; exit 1; }; \
	    echo "gate: built in $$(( $$(date +%s) - start )) s"; \
	    python3 $(FLOW)/stamp.py write $(GATE_DIR)/verilator.stamp --key "$(GATE_VERILATOR_KEY)" \
	        $(GATE_VERILATOR_INPUTS); \
	fi

test-gate: gate-verilator top-tb-images
	@echo "gate: $(GATE_TRAFFIC) us of mixed traffic on the netlist, log in $(GATE_DIR)/run.log"
	@start=$$(date +%s); \
	 timeout $(GATE_TIMEOUT) $(GATE_DIR)/verilator/Vgate_tb +rules=$(TOP_TB_RULES) +sram=$(TOP_TB_SRAM) \
	    +seed=$(GATE_SEED) +traffic_us=$(GATE_TRAFFIC) +ref_ppm=-100 +pll_core_ppm=-100 +pll_engine_ppm=-100 \
	    +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED) | tee $(GATE_DIR)/run.log; \
	 status=$${PIPESTATUS[0]}; \
	 echo "gate: exit $$status after $$(( $$(date +%s) - start )) s"; \
	 test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(GATE_DIR)/run.log

# Icarus, four-state, for a short time after reset
# GATE_FOUR_STATE_PLUSARGS=+inject_unknown forces fault_n unknown in the
# window, and the run must then fail.
GATE_FOUR_STATE_PLUSARGS ?=

GATE_FOUR_STATE_LOG := $(GATE_DIR)/four_state$(if $(GATE_FOUR_STATE_PLUSARGS),_injected).log

GATE_ICARUS_INPUTS = $(GATE_NETLIST) $(GATE_CELLS) tb/gate/gate_four_state.sv
GATE_ICARUS_KEY    = $(shell iverilog -V 2>&1 | head -1) $(YOSYS_SHARE)

gate-icarus: gate-netlist $(GATE_DIR)/yosys_cells.v
	@if python3 $(FLOW)/stamp.py check $(GATE_DIR)/icarus.stamp --key "$(GATE_ICARUS_KEY)" \
	        --output $(GATE_DIR)/gate_four_state.vvp $(GATE_ICARUS_INPUTS); then \
	    echo "gate-four-state: inputs unchanged, keeping $(GATE_DIR)/gate_four_state.vvp"; \
	else \
	    rm -f $(GATE_DIR)/icarus.stamp; \
	    echo "gate-four-state: icarus on the netlist, log in $(GATE_DIR)/four_state.build.log"; \
	    start=$$(date +%s); \
	    iverilog -g2012 -I$(YOSYS_SHARE)/ecp5 -s gate_four_state -o $(GATE_DIR)/gate_four_state.vvp \
	        tb/gate/gate_four_state.sv $(GATE_CELLS) $(GATE_NETLIST) > $(GATE_DIR)/four_state.build.log 2>&1 || \
	        { grep -iE 'error' $(GATE_DIR)/four_state.build.log | head -20; echo "gate-four-state: build failed"; \
	          rm -f $(GATE_DIR)/gate_four_state.vvp; echo "0 passed, 1 failed"; exit 1; }; \
	    echo "gate-four-state: built in $$(( $$(date +%s) - start )) s"; \
	    python3 $(FLOW)/stamp.py write $(GATE_DIR)/icarus.stamp --key "$(GATE_ICARUS_KEY)" $(GATE_ICARUS_INPUTS); \
	fi

test-gate-four-state: gate-icarus
	@echo "gate-four-state: vvp $(GATE_FOUR_STATE_PLUSARGS), log in $(GATE_FOUR_STATE_LOG)"
	@start=$$(date +%s); \
	 timeout $(GATE_TIMEOUT) vvp -n $(GATE_DIR)/gate_four_state.vvp $(GATE_FOUR_STATE_PLUSARGS) | tee $(GATE_FOUR_STATE_LOG); \
	 status=$${PIPESTATUS[0]}; \
	 echo "gate-four-state: exit $$status after $$(( $$(date +%s) - start )) s"; \
	 test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(GATE_FOUR_STATE_LOG)

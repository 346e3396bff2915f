# Microcode engine: unit test and out-of-context timing

ENGINE_BUILD ?= $(BUILD)/engine
ENGINE_SEEDS ?= 1 2 3
ENGINE_SPEEDS ?= 8 7
ENGINE_FREQUENCY ?= 107

ENGINE_RTL := rtl/common/kenema_pkg.sv \
              rtl/engine/engine_pkg.sv \
              rtl/engine/engine_hash.sv \
              rtl/engine/engine_alu.sv \
              rtl/engine/engine_queue.sv \
              rtl/engine/engine_select.sv \
              rtl/engine/engine_register_file.sv \
              rtl/engine/engine_header_ram.sv \
              rtl/engine/lock_table.sv \
              rtl/engine/engine.sv \
              rtl/engine/control_store.sv

.PHONY: test-engine ooc-engine lint-engine

ENGINE_CASES := alu alu_immediate conditions sequencer extract_slot extract_bases \
                extract_wrap descriptor side faults interleave backpressure locks \
                locks_stalled fairness reset lock_forward_after_write \
                lock_drop_after_read lock_fault_after_read lock_three_waiters_order \
                lock_back_to_back_same_flow lock_write_during_fill \
                lock_host_write_under_lock lock_reset_read_in_flight \
                lock_reset_posted_write lock_sram_reset_locked_read \
                lock_two_new_flows lock_release_then_flock lock_handoff \
                pass_length

lint-engine:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  $(ENGINE_RTL) rtl/engine/engine_ooc.sv --top-module engine_ooc

# unit test
$(ENGINE_BUILD)/tb/Vengine_unit_top: $(ENGINE_RTL) tb/unit/engine/engine_unit_top.sv tb/unit/engine/engine_tb.cpp
	@mkdir -p $(ENGINE_BUILD)/tb
	verilator --cc --exe --build -O2 -Wno-fatal -Wno-PINCONNECTEMPTY \
	  --top-module engine_unit_top -Mdir $(ENGINE_BUILD)/tb \
	  $(ENGINE_RTL) tb/unit/engine/engine_unit_top.sv tb/unit/engine/engine_tb.cpp \
	  -CFLAGS -O2 > $(ENGINE_BUILD)/tb/verilator.log

$(ENGINE_BUILD)/xcheck.vvp: $(ENGINE_RTL) tb/unit/engine/engine_unit_top.sv tb/unit/engine/engine_xcheck.sv
	@mkdir -p $(ENGINE_BUILD)
	iverilog -g2012 -o $@ -s engine_xcheck $(ENGINE_RTL) tb/unit/engine/engine_unit_top.sv \
	  tb/unit/engine/engine_xcheck.sv 2> $(ENGINE_BUILD)/xcheck.log

# Both runners end with a count line, and the last line adds them up.
test-engine: $(ENGINE_BUILD)/tb/Vengine_unit_top $(ENGINE_BUILD)/xcheck.vvp
	@rm -rf $(ENGINE_BUILD)/cases
	cd tb/unit/engine && python3 engine_cases.py $(abspath $(ENGINE_BUILD))/cases
	@$(ENGINE_BUILD)/tb/Vengine_unit_top $(addprefix $(ENGINE_BUILD)/cases/,$(ENGINE_CASES)) \
	  | tee $(ENGINE_BUILD)/test.log; \
	vvp -n $(ENGINE_BUILD)/xcheck.vvp | tee -a $(ENGINE_BUILD)/test.log; \
	awk '/ passed, .* failed$$/ { p += $$1; f += $$3; n++ } \
	     END { if (n != 2) f++; print "engine: " p " passed, " f " failed"; exit f != 0 }' \
	  $(ENGINE_BUILD)/test.log

# out-of-context timing of two engines on one control store, as in the image
ENGINE_SYNTH = read_slang -D SYNTHESIS $(ENGINE_RTL) rtl/engine/engine_ooc.sv --top engine_ooc; \
               synth_ecp5 -nowidelut -top engine_ooc -json $@; stat

$(ENGINE_BUILD)/ooc/engine_ooc.json: $(ENGINE_RTL) rtl/engine/engine_ooc.sv
	@mkdir -p $(ENGINE_BUILD)/ooc
	TMPDIR=/tmp yosys -l $(ENGINE_BUILD)/ooc/synth.log -q -p '$(ENGINE_SYNTH)' > /dev/null
	@! grep -q 'Latch inferred' $(ENGINE_BUILD)/ooc/synth.log || { echo "latch inferred"; rm -f $@; exit 1; }

# the control store alone must map to exactly eight DP16KD
$(ENGINE_BUILD)/ooc/control_store.log: rtl/engine/control_store.sv
	@mkdir -p $(ENGINE_BUILD)/ooc
	TMPDIR=/tmp yosys -l $@ -q -p 'read_slang $<; synth_ecp5 -nowidelut -top control_store; stat' > /dev/null
	@grep -A20 '=== control_store ===' $@ | grep -q ' 8 *DP16KD' \
	  || { echo "control_store does not map to eight DP16KD"; rm -f $@; exit 1; }
	@echo "control_store maps to eight DP16KD"

# the hash key must map to exactly 64 distributed RAMs, one per nibble and four bits
$(ENGINE_BUILD)/ooc/engine_hash.log: rtl/engine/engine_hash.sv
	@mkdir -p $(ENGINE_BUILD)/ooc
	TMPDIR=/tmp yosys -l $@ -q -p 'read_slang $<; synth_ecp5 -nowidelut -top engine_hash; stat' > /dev/null
	@grep -A20 '=== engine_hash ===' $@ | grep -q ' 64 *TRELLIS_DPR16X4' \
	  || { echo "engine_hash does not map to 64 TRELLIS_DPR16X4"; rm -f $@; exit 1; }
	@echo "engine_hash maps to 64 TRELLIS_DPR16X4"

ooc-engine: $(ENGINE_BUILD)/ooc/engine_ooc.json $(ENGINE_BUILD)/ooc/control_store.log \
            $(ENGINE_BUILD)/ooc/engine_hash.log
	@rm -f $(ENGINE_BUILD)/ooc/pnr_g*.log
	@for speed in $(ENGINE_SPEEDS); do for seed in $(ENGINE_SEEDS); do \
	  echo "nextpnr grade $$speed seed $$seed"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $$speed --out-of-context --placer static \
	    --json $< --freq $(ENGINE_FREQUENCY) --seed $$seed \
	    --log $(ENGINE_BUILD)/ooc/pnr_g$${speed}_s$$seed.log \
	    --report $(ENGINE_BUILD)/ooc/report_g$${speed}_s$$seed.json > /dev/null 2>&1 & \
	done; done; wait
	@python3 tb/unit/engine/ooc_summary.py $(ENGINE_BUILD)/ooc $(ENGINE_FREQUENCY) \
	  "$(ENGINE_SPEEDS)" "$(ENGINE_SEEDS)"

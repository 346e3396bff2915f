# Host port, register blocks and PHY management

HOST_BUILD := $(BUILD)/unit/host
HOST_SEED  ?= 1

HOST_CDC_RTL := rtl/cdc/sync_bit.sv rtl/cdc/sync_session.sv rtl/cdc/sync_pulse.sv \
                rtl/cdc/sync_handshake.sv
HOST_PORT_RTL := $(HOST_CDC_RTL) rtl/host/mdio_master.sv rtl/host/spi_slave.sv \
                 rtl/host/host_registers.sv

HOST_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

# Bench name, then its sources
HOST_BENCHES := tb_host_port tb_engine_registers tb_core_registers tb_mdio_master

tb_host_port_SOURCES        := $(HOST_PORT_RTL) tb/unit/host/tb_host_port.sv
tb_engine_registers_SOURCES := rtl/host/engine_registers.sv tb/unit/host/tb_engine_registers.sv
tb_core_registers_SOURCES   := rtl/host/core_registers.sv tb/unit/host/tb_core_registers.sv
tb_mdio_master_SOURCES      := rtl/cdc/sync_bit.sv rtl/host/mdio_master.sv tb/unit/host/tb_mdio_master.sv

.PHONY: test-host

define HOST_BENCH_RULE
$(HOST_BUILD)/$(1)/V$(1): $$($(1)_SOURCES)
	mkdir -p $$(dir $$@)
	$(HOST_VERILATOR) --top-module $(1) -Mdir $$(dir $$@) -o V$(1) $$($(1)_SOURCES)
endef

$(foreach bench,$(HOST_BENCHES),$(eval $(call HOST_BENCH_RULE,$(bench))))

# Every bench runs, and the sum of their closing lines decides
test-host: $(foreach bench,$(HOST_BENCHES),$(HOST_BUILD)/$(bench)/V$(bench))
	rm -f $(HOST_BUILD)/test-host.out
	for bench in $(HOST_BENCHES); do \
	  echo "test-host: $$bench"; \
	  $(HOST_BUILD)/$$bench/V$$bench +seed=$(HOST_SEED) 2>&1 | grep -v "^- " | \
	    tee -a $(HOST_BUILD)/test-host.out; \
	done
	python3 tb/unit/mac/sum_results.py $(HOST_BUILD)/test-host.out $(words $(HOST_BENCHES))

# Pin check against the device database

.PHONY: test-pins pin-check pins-io pins-io-7 io-budget

test-pins:
	python3 tools/pins/test_check_pins.py
	python3 tools/pins/test_check_io_cells.py
	python3 tools/pins/test_io_budget.py

pin-check: test-pins $(BUILD)/synth/kenema_acl.json
	python3 tools/pins/check_pins.py $(BUILD)/synth/kenema_acl.json

# Interface I/O cells
# A harness with RGMII ports 0 and 1, the SPI host port and both MDIO masters is
# placed and routed with the project's pin constraints, packed into a bitstream
# and read back, and the I/O cells of every pin are checked in both. Each grade
# has its own folder, so both grades can run side by side.
PINS_IO_SEED ?= 1
PINS_IO_SPEED ?= 8
PINS_IO_DIR  := $(BUILD)/pins/io-$(PINS_IO_SPEED)
PINS_IO_RTL  := rtl/cdc/sync_bit.sv rtl/ecp5/pll_core.sv rtl/ecp5/ddr_input.sv rtl/ecp5/ddr_output.sv \
                rtl/host/spi_slave.sv rtl/host/mdio_master.sv tools/pins/io_harness.sv

$(PINS_IO_DIR)/harness.lpf: $(LPF)
	mkdir -p $(dir $@)
	grep -E '"(ref_clk|rgmii_(rxc|rx_ctl|txc|tx_ctl)\[[01]\]|rgmii_(rxd|txd)\[[0-7]\]|phy_md(c|io)\[[01]\]|spi_[a-z_]+)"' $< > $@
	printf 'LOCATE COMP "fold[%d]" SITE "%s";\nIOBUF PORT "fold[%d]" IO_TYPE=LVCMOS25;\n' \
	  0 C3 0 1 C4 1 2 B3 2 >> $@

pins-io: $(PINS_IO_DIR)/harness.lpf $(PINS_IO_RTL)
	@case "$(PINS_IO_SPEED)" in 7|8) ;; *) echo "pins-io: PINS_IO_SPEED must be 7 or 8"; exit 1;; esac
	@echo "pins-io: synthesis of the I/O harness"
	yosys -q -l $(PINS_IO_DIR)/synth.log \
	  -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(PINS_IO_RTL) --top io_harness; \
	      synth_ecp5 -top io_harness -nowidelut -json $(PINS_IO_DIR)/harness.json"
	@echo "pins-io: place and route, grade $(PINS_IO_SPEED), seed $(PINS_IO_SEED)"
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed $(PINS_IO_SPEED) --seed $(PINS_IO_SEED) \
	  --json $(PINS_IO_DIR)/harness.json --lpf $(PINS_IO_DIR)/harness.lpf \
	  --write $(PINS_IO_DIR)/routed.json --textcfg $(PINS_IO_DIR)/harness.config -l $(PINS_IO_DIR)/pnr.log
	@echo "pins-io: ecppack, then ecpunpack of the bitstream"
	ecppack $(PINS_IO_DIR)/harness.config $(PINS_IO_DIR)/harness.bit
	ecpunpack $(PINS_IO_DIR)/harness.bit $(PINS_IO_DIR)/unpacked.config
	python3 tools/pins/check_io_cells.py $(PINS_IO_DIR)/routed.json $(PINS_IO_DIR)/unpacked.config

pins-io-7:
	$(MAKE) --no-print-directory pins-io PINS_IO_SPEED=7

# Interface budgets of the routed image
# Needs the SDF of every seed, so make pnr runs first, outside CI.
IO_BUDGET_SEEDS ?= 1 2 3 4

io-budget:
	python3 tools/pins/io_budget.py --speed $(SPEED) --database $(TRELLIS_DB) \
	  $(foreach seed,$(IO_BUDGET_SEEDS),--sdf $(BUILD)/pnr/$(SPEED)-$(seed)-$(PLACER)-$(ROUTER)/kenema_acl.sdf)

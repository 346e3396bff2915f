// Host port testbench

`timescale 1ns / 1ps

module tb_host_port;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic engine_clk = 1'b0;

  always #10 host_clk = ~host_clk;
  always #4 core_clk = ~core_clk;
  always #6.25 engine_clk = ~engine_clk;

  // Domain resets, driven as clock_reset drives them
  logic host_reset = 1'b1;
  logic power_reset = 1'b1;
  logic core_reset = 1'b1;
  logic engine_reset = 1'b1;

  // SPI pins
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  // Access bus between the slave and the register block
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  // Status inputs
  logic            pll_core_locked = 1'b1;
  logic            pll_engine_locked = 1'b1;
  logic            ref_clock_present = 1'b1;
  logic            sram_clear_busy = 1'b0;
  logic [7:0]      rx_clock_present = 8'hff;
  logic [3:0]      relay_energized = 4'h0;
  logic [3:0][3:0] watchdog_cause = '0;
  logic            watchdog_trip = 1'b0;
  logic            counter_error_event = 1'b0;
  logic            engine_fault_event = 1'b0;

  // Configuration outputs
  logic [3:0] link_enable;
  logic [3:0] link_bypass;
  logic [3:0] engine_halt;
  logic [3:0] fault_forward;
  logic       reset_request_core;
  logic       reset_request_engine;
  logic       reset_request_sram;
  logic       reset_request_host;
  logic [1:0] phy_reset_n;
  logic       host_irq_n;
  logic [1:0] phy_mdc;
  logic [1:0] mdio_out;
  logic [1:0] mdio_drive;
  logic [1:0] mdio_in;

  // Domain buses
  logic        core_bus_start;
  logic        core_bus_write;
  logic [15:0] core_bus_address;
  logic [31:0] core_bus_write_data;
  logic        core_bus_done = 1'b0;
  logic [31:0] core_bus_read_data = '0;
  logic        core_bus_not_ready = 1'b0;
  logic        core_bus_error = 1'b0;
  logic        engine_bus_start;
  logic        engine_bus_write;
  logic [15:0] engine_bus_address;
  logic [31:0] engine_bus_write_data;
  logic        engine_bus_done = 1'b0;
  logic [31:0] engine_bus_read_data = '0;
  logic        engine_bus_not_ready = 1'b0;
  logic        engine_bus_error = 1'b0;

  spi_slave slave (
      .clk              (host_clk),
      .reset            (host_reset),
      .spi_sck          (spi_sck),
      .spi_cs_n         (spi_cs_n),
      .spi_mosi         (spi_mosi),
      .spi_miso         (spi_miso),
      .access_valid     (access_valid),
      .access_write     (access_write),
      .access_address   (access_address),
      .access_write_data(access_write_data),
      .access_done      (access_done),
      .access_status    (access_status),
      .access_read_data (access_read_data)
  );

  host_registers registers (
      .clk                  (host_clk),
      .reset                (host_reset),
      .power_reset          (power_reset),
      .access_valid         (access_valid),
      .access_write         (access_write),
      .access_address       (access_address),
      .access_write_data    (access_write_data),
      .access_done          (access_done),
      .access_status        (access_status),
      .access_read_data     (access_read_data),
      .pll_core_locked      (pll_core_locked),
      .pll_engine_locked    (pll_engine_locked),
      .ref_clock_present    (ref_clock_present),
      .sram_clear_busy      (sram_clear_busy),
      .rx_clock_present     (rx_clock_present),
      .relay_energized      (relay_energized),
      .watchdog_cause       (watchdog_cause),
      .watchdog_trip        (watchdog_trip),
      .counter_error_event  (counter_error_event),
      .engine_fault_event   (engine_fault_event),
      .link_enable          (link_enable),
      .link_bypass          (link_bypass),
      .engine_halt          (engine_halt),
      .fault_forward        (fault_forward),
      .reset_request_core   (reset_request_core),
      .reset_request_engine (reset_request_engine),
      .reset_request_sram   (reset_request_sram),
      .reset_request_host   (reset_request_host),
      .phy_reset_n          (phy_reset_n),
      .host_irq_n           (host_irq_n),
      .phy_mdc              (phy_mdc),
      .mdio_out             (mdio_out),
      .mdio_drive           (mdio_drive),
      .mdio_in              (mdio_in),
      .core_clk             (core_clk),
      .core_reset           (core_reset),
      .core_bus_start       (core_bus_start),
      .core_bus_write       (core_bus_write),
      .core_bus_address     (core_bus_address),
      .core_bus_write_data  (core_bus_write_data),
      .core_bus_done        (core_bus_done),
      .core_bus_read_data   (core_bus_read_data),
      .core_bus_not_ready   (core_bus_not_ready),
      .core_bus_error       (core_bus_error),
      .engine_clk           (engine_clk),
      .engine_reset         (engine_reset),
      .engine_bus_start     (engine_bus_start),
      .engine_bus_write     (engine_bus_write),
      .engine_bus_address   (engine_bus_address),
      .engine_bus_write_data(engine_bus_write_data),
      .engine_bus_done      (engine_bus_done),
      .engine_bus_read_data (engine_bus_read_data),
      .engine_bus_not_ready (engine_bus_not_ready),
      .engine_bus_error     (engine_bus_error)
  );

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 60) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
    end
  endtask

  task automatic finish_test();
    $display("host port: %0d transfers, %0d core and %0d engine accesses", transfers,
             core_accesses.size(), engine_accesses.size());
    $display("host port: phy_reset_n checked in %0d cycles of power_reset", power_reset_cycles);
    check(power_reset_cycles > 0, "check cannot run: power_reset was never high for two cycles");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host port: failed");
    $finish;
  endtask

  // PHY reset pins in power reset
  // Both pins must be low from the second host_clk edge of power_reset on,
  // whatever CONTROL holds, so configuration and every later power reset
  // hold the PHYs in reset.
  int power_reset_edges = 0;
  int power_reset_cycles = 0;

  always @(posedge host_clk) power_reset_edges <= power_reset ? power_reset_edges + 1 : 0;

  always @(negedge host_clk)
    if (power_reset && power_reset_edges >= 2) begin
      power_reset_cycles++;
      check(phy_reset_n === 2'b00,
            $sformatf("phy_reset_n %b after %0d host_clk cycles of power_reset", phy_reset_n,
                      power_reset_edges));
    end

  // Domain responders. Read data is made from the address so that a value
  // from the wrong access shows, and a delay can hold the answer back.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  access_t core_accesses[$];
  access_t engine_accesses[$];
  int      core_delay = 3;
  int      engine_delay = 5;
  bit      engine_not_ready = 1'b0;
  bit      engine_error = 1'b0;
  bit      core_overlap = 1'b0;
  bit      engine_overlap = 1'b0;

  function automatic logic [31:0] core_value(input logic [15:0] address);
    return {16'hc0de ^ address, address};
  endfunction

  function automatic logic [31:0] engine_value(input logic [15:0] address);
    return {address, 16'he5e5 ^ address};
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      if (core_bus_start && !core_reset) begin
        access_t entry;
        int delay;
        entry.write = core_bus_write;
        entry.address = core_bus_address;
        entry.data = core_bus_write_data;
        core_accesses.push_back(entry);
        delay = core_delay;
        repeat (delay) begin
          @(negedge core_clk);
          if (core_bus_start) core_overlap = 1'b1;
        end
        @(negedge core_clk);
        core_bus_done = 1'b1;
        core_bus_read_data = entry.write ? 32'h0 : core_value(entry.address);
        @(negedge core_clk);
        core_bus_done = 1'b0;
        core_bus_read_data = 'x;
      end
    end
  end

  initial begin
    forever begin
      @(posedge engine_clk);
      if (engine_bus_start && !engine_reset) begin
        access_t entry;
        int delay;
        entry.write = engine_bus_write;
        entry.address = engine_bus_address;
        entry.data = engine_bus_write_data;
        engine_accesses.push_back(entry);
        delay = engine_delay;
        repeat (delay) begin
          @(negedge engine_clk);
          if (engine_bus_start) engine_overlap = 1'b1;
        end
        @(negedge engine_clk);
        engine_bus_done = 1'b1;
        engine_bus_not_ready = engine_not_ready;
        engine_bus_error = engine_error;
        engine_bus_read_data = entry.write || engine_not_ready ? 32'h0 : engine_value(entry.address);
        @(negedge engine_clk);
        engine_bus_done = 1'b0;
        engine_bus_not_ready = 1'b0;
        engine_bus_error = 1'b0;
        engine_bus_read_data = 'x;
      end
    end
  end

  // Domain resets follow the CONTROL requests as clock_reset makes them:
  // rise at the third edge, fall 19 edges after the request falls
  initial begin
    forever begin
      @(posedge core_clk);
      if (reset_request_core === 1'b1 && !core_reset) begin
        repeat (2) @(posedge core_clk);
        core_reset = 1'b1;
        wait (reset_request_core !== 1'b1);
        repeat (19) @(posedge core_clk);
        core_reset = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge engine_clk);
      if (reset_request_engine === 1'b1 && !engine_reset) begin
        repeat (2) @(posedge engine_clk);
        engine_reset = 1'b1;
        wait (reset_request_engine !== 1'b1);
        repeat (19) @(posedge engine_clk);
        engine_reset = 1'b0;
      end
    end
  end

  // A host reset clears its own request, which gives a pulse of 20 cycles
  int     host_resets = 0;

  initial begin
    forever begin
      @(posedge host_clk);
      if (reset_request_host === 1'b1 && !host_reset) begin
        repeat (2) @(posedge host_clk);
        host_reset = 1'b1;
        host_resets++;
        repeat (2) @(posedge host_clk);
        repeat (100) begin
          if (reset_request_host === 1'b1) @(posedge host_clk);
        end
        check(reset_request_host === 1'b0, "host reset did not clear its own request");
        repeat (17) @(posedge host_clk);
        host_reset = 1'b0;
      end
    end
  end

  // PHY model on each side: answers reads with a value made from the side,
  // PHY and register number
  function automatic logic [15:0] phy_value(input int side, input logic [4:0] phy,
                                            input logic [4:0] register_number);
    return {4'(side + 5), 2'b01, phy, register_number};
  endfunction

  logic [1:0] phy_drive = '0;
  logic [1:0] phy_out = '1;
  logic [13:0] mdio_header[2];
  int          mdio_frames[2];
  logic [15:0] mdio_written[2];

  assign mdio_in[0] = mdio_drive[0] ? mdio_out[0] : (phy_drive[0] ? phy_out[0] : 1'b1);
  assign mdio_in[1] = mdio_drive[1] ? mdio_out[1] : (phy_drive[1] ? phy_out[1] : 1'b1);

  for (genvar side = 0; side < 2; side++) begin : phys
    initial begin
      int ones;
      logic [13:0] header;
      logic [15:0] data;
      forever begin
        ones = 0;
        forever begin
          @(posedge phy_mdc[side]);
          if (mdio_in[side] === 1'b1) ones++;
          else if (ones >= 32) break;
          else ones = 0;
        end
        for (int position = 13; position >= 0; position--) begin
          @(posedge phy_mdc[side]);
          header[position] = mdio_in[side];
        end
        mdio_header[side] = header;
        if (header[12:11] == 2'b10) begin
          data = phy_value(side, header[10:6], header[5:1]);
          #100 phy_drive[side] = 1'b1;
          phy_out[side] = 1'b0;
          for (int position = 15; position >= 0; position--) begin
            @(posedge phy_mdc[side]);
            #100 phy_out[side] = data[position];
          end
          @(posedge phy_mdc[side]);
          #100 phy_drive[side] = 1'b0;
        end else begin
          @(posedge phy_mdc[side]);
          for (int position = 15; position >= 0; position--) begin
            @(posedge phy_mdc[side]);
            data[position] = mdio_in[side];
          end
          mdio_written[side] = data;
        end
        mdio_frames[side]++;
      end
    end
  end

  // SPI master, mode 0, most significant bit first
  realtime half_period = 80.0;
  realtime cs_gap = 160.0;
  int      transfers = 0;

  // spi_miso is sampled at each rising edge and must be steady from 15 ns
  // before it to 30 ns after it
  int miso_unsteady = 0;

  // Pin timing of the master. The defaults change spi_mosi at the falling
  // edge. The tight setting uses the interface minimums: 40 ns from spi_cs_n
  // to the first edge, spi_mosi 25 ns after each rising edge or 25 ns before
  // it, and 80 ns from the last edge to spi_cs_n.
  realtime cs_lead = -1.0;
  realtime cs_lag = -1.0;
  realtime mosi_lead = -1.0;

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // One pin event of a transfer: 0 spi_mosi, 1 sample before the rising
  // edge, 2 rising edge, 3 sample after it, 4 falling edge
  typedef struct {
    realtime moment;
    int      kind;
    int      number;
  } pin_event_t;

  task automatic spi_transfer(input logic [7:0] bytes_out[], output logic [7:0] bytes_in[],
                              input int cut_after_bits = -1);
    int bits;
    realtime first_rise;
    realtime lead;
    realtime lag;
    realtime setup;
    pin_event_t events[$];
    pin_event_t next;
    logic early[];
    logic sampled[];

    bytes_in = new[bytes_out.size()];
    foreach (bytes_in[index]) bytes_in[index] = '0;
    bits = 8 * bytes_out.size();
    if (cut_after_bits >= 0 && cut_after_bits < bits) bits = cut_after_bits;
    lead = cs_lead >= 0.0 ? cs_lead : half_period;
    lag = cs_lag >= 0.0 ? cs_lag : 2.0 * half_period;
    setup = mosi_lead >= 0.0 ? mosi_lead : half_period;
    first_rise = $realtime + lead;
    early = new[bits];
    sampled = new[bits];
    spi_cs_n = 1'b0;

    // Schedule every pin event in time order
    for (int number = 0; number < bits; number++) begin
      realtime rise;
      rise = first_rise + 2.0 * half_period * number;
      events.push_back('{rise - setup, 0, number});
      events.push_back('{rise - 15.0, 1, number});
      events.push_back('{rise, 2, number});
      events.push_back('{rise + 30.0, 3, number});
      events.push_back('{rise + half_period, 4, number});
    end
    events.sort() with (item.moment);

    // Play them
    while (events.size() != 0) begin
      next = events.pop_front();
      wait_until(next.moment);
      case (next.kind)
        0: spi_mosi = bytes_out[next.number / 8][7 - next.number % 8];
        1: early[next.number] = spi_miso;
        2: begin
          spi_sck = 1'b1;
          sampled[next.number] = spi_miso;
          bytes_in[next.number / 8][7 - next.number % 8] = spi_miso;
        end
        3: if (early[next.number] !== sampled[next.number] || spi_miso !== sampled[next.number])
          miso_unsteady++;
        default: spi_sck = 1'b0;
      endcase
    end

    wait_until(first_rise + 2.0 * half_period * (bits - 1) + lag);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_gap);
    transfers++;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes_out[];
    logic [7:0] bytes_in[];
    bytes_out = '{8'h01, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
                  data[7:0]};
    spi_transfer(bytes_out, bytes_in);
    foreach (bytes_in[index]) if (bytes_in[index] !== 8'h00) miso_not_zero++;
  endtask

  int miso_not_zero = 0;

  task automatic spi_read(input logic [15:0] address, output logic [7:0] status,
                          output logic [31:0] data);
    logic [7:0] bytes_out[];
    logic [7:0] bytes_in[];
    bytes_out = '{8'h02, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    spi_transfer(bytes_out, bytes_in);
    for (int index = 0; index < 4; index++) if (bytes_in[index] !== 8'h00) miso_not_zero++;
    status = bytes_in[4];
    data = {bytes_in[5], bytes_in[6], bytes_in[7], bytes_in[8]};
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [7:0] expected_status,
                             input logic [31:0] expected, input string what);
    logic [7:0] status;
    logic [31:0] data;
    spi_read(address, status, data);
    check(status === expected_status && data === expected,
          $sformatf("%s: read %h gives status %h data %h, expected %h %h", what, address, status,
                    data, expected_status, expected));
  endtask

  // Read under a mask of the bits that the register defines
  task automatic expect_bits(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [7:0] status;
    logic [31:0] data;
    spi_read(address, status, data);
    check(status === 8'h00 && (data & mask) === (expected & mask),
          $sformatf("%s: read %h gives status %h data %h, expected %h under mask %h", what,
                    address, status, data, expected, mask));
  endtask

  // Host clock register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] CONTROL = 16'h0002;
  localparam logic [15:0] INTERRUPT_STATUS = 16'h0004;
  localparam logic [15:0] INTERRUPT_ENABLE = 16'h0005;
  localparam logic [15:0] FAULT_ACTION = 16'h0007;
  localparam logic [15:0] MDIO_LEFT = 16'h7100;
  localparam logic [15:0] MDIO_RIGHT = 16'h7101;
  localparam logic [15:0] WATCHDOG = 16'h7200;

  // CONTROL bits 15:12 reset domains and are exercised on their own
  localparam logic [31:0] CONTROL_MASK = 32'h0003_0fff;

  function automatic logic [31:0] status_expected();
    logic [31:0] value;
    value = '0;
    value[1] = pll_core_locked;
    value[2] = pll_engine_locked;
    value[3] = ref_clock_present;
    value[4] = sram_clear_busy;
    value[15:8] = rx_clock_present;
    value[19:16] = relay_energized;
    return value;
  endfunction

  localparam logic [31:0] STATUS_MASK = 32'h000f_ff1f;

  task automatic pulse_host(ref logic signal_line);
    @(negedge host_clk);
    signal_line = 1'b1;
    @(negedge host_clk);
    signal_line = 1'b0;
  endtask

  // Counts of domain accesses since a mark
  function automatic int core_count();
    return core_accesses.size();
  endfunction

  function automatic int engine_count();
    return engine_accesses.size();
  endfunction

  initial begin
    #20ms;
    check(1'b0, "timeout");
    finish_test();
  end

  initial begin
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] bytes_out[];
    logic [7:0] bytes_in[];
    int mark;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("host port: seed %0d", seed);

    // Power-up
    repeat (5) @(negedge host_clk);
    power_reset = 1'b0;
    host_reset = 1'b0;
    @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge engine_clk);
    engine_reset = 1'b0;
    repeat (10) @(negedge host_clk);
    check(host_irq_n === 1'b1, "host_irq_n asserted after reset");
    check(link_enable === '0 && link_bypass === '0 && engine_halt === '0 && fault_forward === '0 &&
          {reset_request_core, reset_request_engine, reset_request_sram, reset_request_host} === '0 &&
          phy_reset_n === 2'b11, "configuration outputs not at their reset values");

    // The highest SCK with the tightest pin timing, the same with late data,
    // then a slow SCK with relaxed timing
    for (int speed = 0; speed < 3; speed++) begin
      half_period = speed < 2 ? 80.0 : 500.0;
      cs_lead = speed < 2 ? 40.0 : -1.0;
      cs_lag = speed < 2 ? 80.0 : -1.0;
      mosi_lead = speed == 0 ? 135.0 : (speed == 1 ? 25.0 : -1.0);
      $display("host port: spi_sck %0.2f MHz, spi_mosi %0.0f ns before each rising edge",
               1000.0 / (2.0 * half_period), mosi_lead >= 0.0 ? mosi_lead : half_period);

      // Reset values and access types
      $display("host port: host_clk registers");
      expect_read(ID, 8'h00, 32'h4B41434C, "ID");
      expect_bits(STATUS, STATUS_MASK, status_expected(), "STATUS");
      if (speed == 0) begin
        expect_read(CONTROL, 8'h00, 32'h0, "CONTROL reset value");
        expect_read(INTERRUPT_STATUS, 8'h00, 32'h0, "INTERRUPT_STATUS reset value");
        expect_read(INTERRUPT_ENABLE, 8'h00, 32'h0, "INTERRUPT_ENABLE reset value");
        expect_read(FAULT_ACTION, 8'h00, 32'h0, "FAULT_ACTION reset value");
        expect_read(WATCHDOG, 8'h00, 32'h0, "WATCHDOG reset value");
      end

      // Read-only registers ignore writes
      spi_write(ID, 32'h1234_5678);
      expect_read(ID, 8'h00, 32'h4B41434C, "ID after a write");
      spi_write(WATCHDOG, 32'hffff_ffff);
      expect_read(WATCHDOG, 8'h00, 32'h0, "WATCHDOG after a write");

      // STATUS follows its inputs
      pll_core_locked = 1'b0;
      rx_clock_present = 8'ha5;
      relay_energized = 4'b1001;
      ref_clock_present = 1'b0;
      sram_clear_busy = 1'b1;
      repeat (10) @(negedge host_clk);
      expect_bits(STATUS, STATUS_MASK, status_expected(), "STATUS with inputs changed");
      pll_core_locked = 1'b1;
      pll_engine_locked = 1'b0;
      sram_clear_busy = 1'b0;
      ref_clock_present = 1'b1;
      relay_energized = 4'b0110;
      repeat (10) @(negedge host_clk);
      expect_bits(STATUS, STATUS_MASK, status_expected(), "STATUS with inputs changed again");
      pll_engine_locked = 1'b1;

      // Read and write registers
      for (int trial = 0; trial < 4; trial++) begin
        value = $urandom;
        spi_write(CONTROL, value & CONTROL_MASK);
        expect_read(CONTROL, 8'h00, value & CONTROL_MASK, "CONTROL");
        check(link_enable === value[3:0] && link_bypass === value[7:4] && engine_halt === value[11:8]
              && phy_reset_n === ~value[17:16],
              $sformatf("CONTROL %h drives enable %b bypass %b halt %b phy_reset_n %b", value &
                        CONTROL_MASK, link_enable, link_bypass, engine_halt, phy_reset_n));
        value = $urandom;
        spi_write(FAULT_ACTION, value);
        expect_read(FAULT_ACTION, 8'h00, value & 32'hf, "FAULT_ACTION");
        check(fault_forward === value[3:0], "FAULT_ACTION does not drive fault_forward");
        value = $urandom;
        spi_write(INTERRUPT_ENABLE, value);
        expect_read(INTERRUPT_ENABLE, 8'h00, value & 32'hf, "INTERRUPT_ENABLE");
      end
      spi_write(CONTROL, 32'h0);
      spi_write(INTERRUPT_ENABLE, 32'h0);
      spi_write(FAULT_ACTION, 32'h0);

      // WATCHDOG shows four cause bits per link
      watchdog_cause = 16'h8421;
      repeat (10) @(negedge host_clk);
      expect_read(WATCHDOG, 8'h00, 32'h8421, "WATCHDOG causes");
      watchdog_cause = 16'h0;

      // Registers not listed
      $display("host port: unlisted addresses read as zero");
      foreach (unlisted[index]) begin
        mark = core_count() + engine_count();
        spi_write(unlisted[index], 32'hdead_beef);
        expect_read(unlisted[index], 8'h00, 32'h0, "unlisted register");
      end

      // Core and engine registers through the bridges
      $display("host port: core and engine domain registers");
      foreach (core_addresses[index]) begin
        mark = core_count();
        expect_read(core_addresses[index], 8'h00, core_value(core_addresses[index]), "core read");
        check(core_count() == mark + 1 && !core_accesses[mark].write &&
              core_accesses[mark].address == core_addresses[index],
              $sformatf("core read of %h not seen once on the core bus", core_addresses[index]));
      end
      foreach (engine_addresses[index]) begin
        mark = engine_count();
        expect_read(engine_addresses[index], 8'h00, engine_value(engine_addresses[index]),
                    "engine read");
        check(engine_count() == mark + 1 && !engine_accesses[mark].write &&
              engine_accesses[mark].address == engine_addresses[index],
              $sformatf("engine read of %h not seen once on the engine bus",
                        engine_addresses[index]));
        value = $urandom;
        mark = engine_count();
        spi_write(engine_addresses[index], value);
        repeat (40) @(negedge host_clk);
        check(engine_count() == mark + 1 && engine_accesses[mark].write &&
              engine_accesses[mark].address == engine_addresses[index] &&
              engine_accesses[mark].data == value,
              $sformatf("engine write of %h not seen once on the engine bus",
                        engine_addresses[index]));
      end
    end
    half_period = 80.0;
    cs_lead = -1.0;
    cs_lag = -1.0;
    mosi_lead = -1.0;

    // Not ready
    $display("host port: SRAM data not ready, and a late answer");
    engine_not_ready = 1'b1;
    expect_read(16'h7001, 8'h02, 32'h0, "not ready");
    engine_not_ready = 1'b0;
    expect_read(16'h7001, 8'h00, engine_value(16'h7001), "ready again");

    // A late answer: engine takes longer than the turnaround byte
    engine_delay = 150;
    expect_read(16'h2005, 8'h02, 32'h0, "answer after the status byte");
    repeat (300) @(negedge host_clk);
    engine_delay = 5;
    expect_read(16'h2006, 8'h00, engine_value(16'h2006), "read after a late answer");

    // A read behind a write that is still out is dropped without an access
    $display("host port: read behind a write still out");
    engine_delay = 600;
    mark = engine_count();
    spi_write(16'h2010, 32'h0102_0304);
    expect_read(16'h2011, 8'h02, 32'h0, "read behind a slow write");
    repeat (600) @(negedge host_clk);
    engine_delay = 5;
    check(engine_count() == mark + 1 && engine_accesses[mark].write,
          $sformatf("%0d engine accesses for a write and a dropped read", engine_count() - mark));
    expect_read(16'h2012, 8'h00, engine_value(16'h2012), "read after the dropped read");

    // Domain in reset
    $display("host port: core and engine domains in reset");
    expect_bits(STATUS, 32'h1, 32'h0, "STATUS bit 0 clear");
    spi_write(CONTROL, 32'h0000_1000);
    repeat (20) @(negedge host_clk);
    check(core_reset === 1'b1, "CONTROL bit 12 does not hold the core domain in reset");
    mark = core_count();
    expect_read(16'h0105, 8'h01, 32'h0, "core read in reset");
    expect_bits(STATUS, 32'h1, 32'h1, "STATUS bit 0 after a read in reset");
    expect_bits(STATUS, 32'h1, 32'h0, "STATUS bit 0 cleared by reading");
    spi_write(16'h0105, 32'h1111_2222);
    repeat (40) @(negedge host_clk);
    expect_bits(STATUS, 32'h1, 32'h1, "STATUS bit 0 after a write in reset");
    check(core_count() == mark, "core access performed while in reset");
    spi_write(CONTROL, 32'h0000_2000);
    repeat (20) @(negedge host_clk);
    check(core_reset === 1'b0, "core domain still in reset");
    check(engine_reset === 1'b1, "CONTROL bit 13 does not hold the engine domain in reset");
    expect_read(16'h0105, 8'h00, core_value(16'h0105), "core read after its reset");
    mark = engine_count();
    expect_read(16'h2000, 8'h01, 32'h0, "engine read in reset");
    spi_write(16'h1005, 32'h3333_4444);
    repeat (40) @(negedge host_clk);
    check(engine_count() == mark, "engine access performed while in reset");
    expect_bits(STATUS, 32'h1, 32'h1, "STATUS bit 0 after an engine write in reset");
    spi_write(CONTROL, 32'h0);

    // Access in the first cycles after the engine domain leaves reset
    wait (engine_reset === 1'b0);
    expect_read(16'h2000, 8'h00, engine_value(16'h2000), "engine read just after its reset");

    // Engine reset released at every offset around the access
    $display("host port: engine reset released around the moment of a read");
    reset_sweep();

    // Engine reset while a read is in the engine domain
    $display("host port: engine reset while a read is in the domain");
    expect_bits(STATUS, 32'h1, 32'h0, "STATUS bit 0 clear before the cut read");
    engine_delay = 40;
    fork
      expect_read(16'h2222, 8'h01, 32'h0, "read cut by an engine reset");
      begin
        wait (engine_bus_start === 1'b1);
        repeat (10) @(negedge engine_clk);
        engine_reset = 1'b1;
        repeat (30) @(negedge engine_clk);
        engine_reset = 1'b0;
      end
    join
    engine_delay = 5;
    expect_bits(STATUS, 32'h1, 32'h1, "STATUS bit 0 after a read cut by a reset");
    repeat (100) @(negedge host_clk);
    expect_read(16'h2223, 8'h00, engine_value(16'h2223), "read after the cut read");

    // An error answer from a domain sets STATUS bit 0
    engine_error = 1'b1;
    spi_write(16'h1005, 32'h5555_6666);
    repeat (40) @(negedge host_clk);
    engine_error = 1'b0;
    expect_bits(STATUS, 32'h1, 32'h1, "STATUS bit 0 after a refused write");
    expect_bits(STATUS, 32'h1, 32'h0, "STATUS bit 0 cleared");

    // Interrupts
    $display("host port: interrupts");
    interrupts();

    // Transfer cut short
    $display("host port: transfers cut short by spi_cs_n");
    mark = engine_count();
    bytes_out = '{8'h01, 8'h20, 8'h10, 8'h12, 8'h34, 8'h56, 8'h78};
    for (int bits = 4; bits < 56; bits += 9) begin
      spi_transfer(bytes_out, bytes_in, bits);
    end
    repeat (40) @(negedge host_clk);
    check(engine_count() == mark, $sformatf("%0d accesses from cut writes", engine_count() - mark));
    bytes_out = '{8'h01, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h01};
    spi_transfer(bytes_out, bytes_in, 55);
    expect_read(CONTROL, 8'h00, 32'h0, "CONTROL after a write cut one bit short");
    expect_read(ID, 8'h00, 32'h4B41434C, "ID after cut transfers");

    // Unknown commands
    $display("host port: unknown commands");
    mark = engine_count();
    foreach (unknown_commands[index]) begin
      bytes_out = '{unknown_commands[index], 8'h20, 8'h10, 8'h12, 8'h34, 8'h56, 8'h78, 8'h00, 8'h00};
      spi_transfer(bytes_out, bytes_in);
    end
    repeat (40) @(negedge host_clk);
    check(engine_count() == mark, "unknown command made an access");
    expect_read(CONTROL, 8'h00, 32'h0, "CONTROL after unknown commands");

    // Extra bytes after a write
    bytes_out = '{8'h01, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h03, 8'hff, 8'hff};
    spi_transfer(bytes_out, bytes_in);
    expect_read(INTERRUPT_ENABLE, 8'h00, 32'h3, "write followed by extra bytes");
    spi_write(INTERRUPT_ENABLE, 32'h0);

    // PHY management
    $display("host port: MDIO registers");
    mdio_registers();

    // Host reset, then an access in the first cycle after it
    $display("host port: host reset from CONTROL bit 15");
    spi_write(FAULT_ACTION, 32'h5);
    spi_write(INTERRUPT_ENABLE, 32'h6);
    spi_write(CONTROL, 32'h0002_8a5c);
    wait (host_reset === 1'b1);
    wait (host_reset === 1'b0);
    #3;
    expect_read(CONTROL, 8'h00, 32'h0002_0a5c, "CONTROL kept over a host reset, bit 15 cleared");
    check(host_resets == 1, $sformatf("%0d host resets", host_resets));
    expect_read(FAULT_ACTION, 8'h00, 32'h5, "FAULT_ACTION kept over a host reset");
    expect_read(INTERRUPT_ENABLE, 8'h00, 32'h6, "INTERRUPT_ENABLE kept over a host reset");

    // A transfer that spans a host reset is lost, the next one works
    $display("host port: transfer across a host reset, and one in its first cycle");
    fork
      begin
        bytes_out = '{8'h01, 8'h00, 8'h07, 8'h00, 8'h00, 8'h00, 8'h0f};
        half_period = 500.0;
        spi_transfer(bytes_out, bytes_in);
        half_period = 80.0;
      end
      begin
        #3000;
        @(negedge host_clk);
        host_reset = 1'b1;
        repeat (20) @(negedge host_clk);
        host_reset = 1'b0;
      end
    join
    expect_read(FAULT_ACTION, 8'h00, 32'h5, "write across a host reset");
    @(negedge host_clk);
    host_reset = 1'b1;
    repeat (20) @(negedge host_clk);
    @(posedge host_clk);
    host_reset = 1'b0;
    #1;
    expect_read(ID, 8'h00, 32'h4B41434C, "read starting in the first cycle after a host reset");
    @(posedge host_clk);
    host_reset = 1'b1;
    repeat (20) @(negedge host_clk);
    @(posedge host_clk);
    host_reset = 1'b0;
    #1;
    spi_write(FAULT_ACTION, 32'h3);
    expect_read(FAULT_ACTION, 8'h00, 32'h3, "write starting in the first cycle after a host reset");

    // Power reset clears the configuration and holds both PHYs in reset
    // The first reset comes with both PHYs released by CONTROL, the second
    // with the right one held.
    $display("host port: power reset");
    for (int trial = 0; trial < 2; trial++) begin
      int checked;
      logic [1:0] pins_before;

      spi_write(CONTROL, trial == 0 ? 32'h0 : 32'h0002_0000);
      repeat (3) @(negedge host_clk);
      pins_before = trial == 0 ? 2'b11 : 2'b01;
      check(phy_reset_n === pins_before, $sformatf("phy_reset_n %b before power reset, expected %b",
                                              phy_reset_n, pins_before));
      checked = power_reset_cycles;
      @(negedge host_clk);
      power_reset = 1'b1;
      host_reset = 1'b1;
      repeat (20) @(negedge host_clk);
      power_reset = 1'b0;
      host_reset = 1'b0;
      check(power_reset_cycles - checked >= 18,
            $sformatf("check cannot run: phy_reset_n checked in %0d cycles of a 20-cycle power reset",
                      power_reset_cycles - checked));
      repeat (2) @(negedge host_clk);
      check(phy_reset_n === 2'b11, $sformatf("phy_reset_n %b after power reset cleared CONTROL", phy_reset_n));
    end
    expect_read(CONTROL, 8'h00, 32'h0, "CONTROL after power reset");
    expect_read(FAULT_ACTION, 8'h00, 32'h0, "FAULT_ACTION after power reset");
    expect_read(INTERRUPT_ENABLE, 8'h00, 32'h0, "INTERRUPT_ENABLE after power reset");

    check(!core_overlap && !engine_overlap, "a domain got a new bus_start mark its last bus_done");
    finish_test();
  end

  logic [15:0] unlisted[] = '{16'h0008, 16'h000f, 16'h00ff, 16'h0400, 16'h0fff, 16'h7102, 16'h7201,
                              16'h7400, 16'h7fff, 16'h8000, 16'hffff};
  logic [15:0] core_addresses[] = '{16'h0100, 16'h017f, 16'h01ff, 16'h0200, 16'h02ff, 16'h0302,
                                    16'h0309, 16'h030e, 16'h0332, 16'h03f2};
  logic [15:0] engine_addresses[] = '{16'h0003, 16'h0006, 16'h0300, 16'h0301, 16'h0310, 16'h0331,
                                      16'h03f1, 16'h1000, 16'h1005, 16'h2000, 16'h3fff, 16'h4000,
                                      16'h5fff, 16'h6000, 16'h603f, 16'h7000, 16'h7001, 16'h70ff,
                                      16'h7300, 16'h737f, 16'h73ff};
  logic [7:0] unknown_commands[] = '{8'h00, 8'h03, 8'h81, 8'hff};

  // Time from spi_cs_n falling to the access on the host side
  realtime cs_fell = 0.0;
  realtime access_delay = -1.0;

  always @(negedge spi_cs_n) cs_fell = $realtime;

  always @(posedge host_clk) begin
    if (access_valid && !access_write && access_delay < 0.0) access_delay = $realtime - cs_fell;
  end

  task automatic reset_sweep();
    logic [7:0] status;
    logic [31:0] data;
    int outcomes[3];

    outcomes = '{0, 0, 0};
    for (int offset = -12; offset <= 40; offset += 2) begin
      @(negedge engine_clk);
      engine_reset = 1'b1;
      fork
        spi_read(16'h2000 + 16'(offset + 6), status, data);
        begin
          #(access_delay - offset * 12.5);
          @(negedge engine_clk);
          engine_reset = 1'b0;
        end
      join
      if (status == 8'h00)
        check(data === engine_value(16'h2000 + 16'(offset + 6)),
              $sformatf("reset released %0d engine cycles mark the access: data %h", offset, data));
      else check((status == 8'h01 || status == 8'h02) && data === 32'h0,
                 $sformatf("reset released %0d engine cycles mark the access: status %h data %h",
                           offset, status, data));
      if (status <= 2) outcomes[status]++;
      wait (engine_reset === 1'b0);
      repeat (40) @(negedge engine_clk);
      expect_read(16'h2100, 8'h00, engine_value(16'h2100), "read after the reset sweep step");
    end
    $display("host port: %0d answered, %0d in reset, %0d not ready", outcomes[0], outcomes[1],
             outcomes[2]);
    check(outcomes[0] > 0 && outcomes[1] > 0, "the sweep never crossed the end of the reset");
    expect_bits(STATUS, 32'h1, 32'h1, "STATUS bit 0 after the sweep");
  endtask

  task automatic interrupts();
    logic [7:0] status;
    logic [31:0] data;

    // Clear what the STATUS checks left, since ports 1, 3, 4 and 6 lost their clocks there
    spi_write(INTERRUPT_STATUS, 32'hf);
    expect_read(INTERRUPT_STATUS, 8'h00, 32'h0, "INTERRUPT_STATUS cleared");

    // Each source sets its bit, enabled or not
    pulse_host(counter_error_event);
    pulse_host(engine_fault_event);
    repeat (5) @(negedge host_clk);
    expect_read(INTERRUPT_STATUS, 8'h00, 32'h5, "counter error and engine fault");
    check(host_irq_n === 1'b1, "host_irq_n asserted with no source enabled");

    // Enabled source asserts host_irq_n
    spi_write(INTERRUPT_ENABLE, 32'h4);
    repeat (3) @(negedge host_clk);
    check(host_irq_n === 1'b0, "host_irq_n not asserted for an enabled source");

    // Write 1 to clear
    spi_write(INTERRUPT_STATUS, 32'h1);
    expect_read(INTERRUPT_STATUS, 8'h00, 32'h4, "bit 0 cleared, bit 2 kept");
    check(host_irq_n === 1'b0, "host_irq_n released by clearing another bit");
    spi_write(INTERRUPT_STATUS, 32'h4);
    repeat (3) @(negedge host_clk);
    expect_read(INTERRUPT_STATUS, 8'h00, 32'h0, "every bit cleared");
    check(host_irq_n === 1'b1, "host_irq_n still asserted after the clear");

    // Watchdog trip
    spi_write(INTERRUPT_ENABLE, 32'h2);
    @(negedge host_clk);
    watchdog_trip = 1'b1;
    repeat (5) @(negedge host_clk);
    check(host_irq_n === 1'b0, "host_irq_n not asserted for a watchdog trip");
    expect_bits(INTERRUPT_STATUS, 32'hf, 32'h2, "watchdog trip");
    watchdog_trip = 1'b0;
    spi_write(INTERRUPT_STATUS, 32'h2);
    repeat (3) @(negedge host_clk);
    check(host_irq_n === 1'b1, "host_irq_n asserted after the watchdog bit was cleared");

    // Receive clock lost on one port
    spi_write(INTERRUPT_ENABLE, 32'h8);
    @(negedge host_clk);
    rx_clock_present[5] = 1'b0;
    repeat (5) @(negedge host_clk);
    check(host_irq_n === 1'b0, "host_irq_n not asserted for a lost receive clock");
    expect_bits(INTERRUPT_STATUS, 32'hf, 32'h8, "receive clock lost");
    rx_clock_present[5] = 1'b1;
    spi_write(INTERRUPT_STATUS, 32'h8);
    expect_bits(INTERRUPT_STATUS, 32'hf, 32'h0, "receive clock bit cleared");
    check(host_irq_n === 1'b1, "host_irq_n asserted after the receive clock bit was cleared");

    // A latched trip is reported after a host reset, a missing clock is not
    watchdog_trip = 1'b1;
    rx_clock_present[0] = 1'b0;
    repeat (5) @(negedge host_clk);
    spi_write(INTERRUPT_STATUS, 32'hf);
    @(negedge host_clk);
    host_reset = 1'b1;
    repeat (20) @(negedge host_clk);
    host_reset = 1'b0;
    repeat (5) @(negedge host_clk);
    expect_bits(INTERRUPT_STATUS, 32'hf, 32'h2, "after a host reset with a trip latched");
    check(host_irq_n === 1'b1, "host_irq_n asserted while its source is not enabled");
    watchdog_trip = 1'b0;
    rx_clock_present[0] = 1'b1;
    spi_write(INTERRUPT_STATUS, 32'hf);

    // A receive clock that comes back sets nothing
    rx_clock_present[2] = 1'b0;
    repeat (5) @(negedge host_clk);
    spi_write(INTERRUPT_STATUS, 32'h8);
    rx_clock_present[2] = 1'b1;
    repeat (5) @(negedge host_clk);
    expect_bits(INTERRUPT_STATUS, 32'hf, 32'h0, "receive clock returning");
    spi_write(INTERRUPT_ENABLE, 32'h0);
  endtask

  task automatic mdio_registers();
    logic [7:0] status;
    logic [31:0] data;
    int frames_before;
    int waited;

    for (int side = 0; side < 2; side++) begin
      logic [15:0] address;
      address = side == 0 ? MDIO_LEFT : MDIO_RIGHT;

      // Write: bits 15:0 data, 20:16 register, 25:21 PHY
      frames_before = mdio_frames[side];
      spi_write(address, {5'd0, 1'b0, 5'd3, 5'd17, 16'hbeef});
      expect_bits(address, 32'h8000_0000, 32'h8000_0000, "MDIO busy after a write");
      waited = 0;
      do begin
        spi_read(address, status, data);
        waited++;
      end while (data[31] && waited < 100);
      check(!data[31], "MDIO busy never fell");
      check(mdio_frames[side] == frames_before + 1 && mdio_header[side][12:11] == 2'b01 &&
            mdio_header[side][10:6] == 5'd3 && mdio_header[side][5:1] == 5'd17 &&
            mdio_written[side] == 16'hbeef,
            $sformatf("side %0d write frame: header %b data %h", side, mdio_header[side],
                      mdio_written[side]));
      check(mdio_frames[1 - side] == (side == 0 ? 0 : 2), "frame on the other side");

      // Read: bit 26 set
      spi_write(address, {5'd0, 1'b1, 5'd9, 5'd2, 16'h0});
      waited = 0;
      do begin
        spi_read(address, status, data);
        waited++;
      end while (data[31] && waited < 100);
      check(!data[30], $sformatf("side %0d read flags a turnaround error", side));
      check(!data[31] && data[15:0] == phy_value(side, 5'd9, 5'd2),
            $sformatf("side %0d read gives %h, expected %h", side, data,
                      phy_value(side, 5'd9, 5'd2)));
      check(mdio_header[side][12:11] == 2'b10 && mdio_header[side][10:6] == 5'd9 &&
            mdio_header[side][5:1] == 5'd2, $sformatf("side %0d read frame: header %b", side,
                                                     mdio_header[side]));
    end
  endtask

endmodule

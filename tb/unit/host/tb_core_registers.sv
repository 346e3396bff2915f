// Core register block testbench

`timescale 1ns / 1ps

module tb_core_registers;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  logic   clk = 1'b0;
  logic   reset = 1'b1;
  longint cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Design under test
  logic             bus_start = 1'b0;
  logic             bus_write = 1'b0;
  logic [15:0]      bus_address = '0;
  logic [31:0]      bus_write_data = '0;
  logic             bus_done;
  logic [31:0]      bus_read_data;
  logic             bus_not_ready;
  logic             bus_error;
  logic [3:0]       mac_stat_select;
  logic [7:0][31:0] mac_stat_value;
  logic [1:0]       link_stat_select;
  logic [7:0][31:0] buffer_stat;
  logic [3:0][31:0] dispatch_stat;

  core_registers dut (
      .clk             (clk),
      .reset           (reset),
      .bus_start       (bus_start),
      .bus_write       (bus_write),
      .bus_address     (bus_address),
      .bus_write_data  (bus_write_data),
      .bus_done        (bus_done),
      .bus_read_data   (bus_read_data),
      .bus_not_ready   (bus_not_ready),
      .bus_error       (bus_error),
      .mac_stat_select (mac_stat_select),
      .mac_stat_value  (mac_stat_value),
      .link_stat_select(link_stat_select),
      .buffer_stat     (buffer_stat),
      .dispatch_stat   (dispatch_stat)
  );

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_test();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "core registers: failed");
    $finish;
  endtask

  // Statistics models: ten MAC counters per port, two buffer statistics per
  // port and three dispatch statistics per link, each a value of its own,
  // read through the select as mac_counters and port_pair present them
  logic [31:0] salt = 32'h1234_5678;

  function automatic logic [31:0] mac_counter(input int port, input int number);
    return salt ^ {8'h11, 4'(port), 4'(number), 16'(port * 97 + number * 13)};
  endfunction

  function automatic logic [31:0] buffer_counter(input int port, input int number);
    return salt ^ {8'h22, 4'(port), 4'(number), 16'(port * 31 + number * 7)};
  endfunction

  function automatic logic [31:0] dispatch_counter(input int link, input int number);
    return salt ^ {8'h33, 4'(link), 4'(number), 16'(link * 53 + number * 5)};
  endfunction

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      mac_stat_value[port] = mac_stat_select < 4'd10 ? mac_counter(port, mac_stat_select) : '0;
      buffer_stat[port] = link_stat_select < 2'd2 ? buffer_counter(port, link_stat_select) : '0;
    end
    for (int link = 0; link < 4; link++)
      dispatch_stat[link] = link_stat_select < 2'd3 ? dispatch_counter(link, link_stat_select) : '0;
  end

  function automatic logic [31:0] expected(input logic [15:0] address);
    int offset;
    if (address >= 16'h0100 && address < 16'h0180 && address[3:0] < 4'd10)
      return mac_counter(address[6:4], address[3:0]);
    if (address >= 16'h0200 && address < 16'h0280 && address[3:0] < 4'd2)
      return buffer_counter(address[6:4], address[3:0]);
    if (address >= 16'h0300 && address < 16'h0340 && address[3:0] >= 4'd2 && address[3:0] < 4'd5)
      return dispatch_counter(address[5:4], address[3:0] - 4'd2);
    return '0;
  endfunction

  // One access, answered three cycles after bus_start
  localparam int DONE_LATENCY = 5;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    bus_start = 1'b1;
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
    @(negedge clk);
    bus_start = 1'b0;
    waited = 1;
    while (!bus_done && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(waited == DONE_LATENCY, $sformatf("access to %h done after %0d cycles", address, waited));
    check(!bus_not_ready && !bus_error, $sformatf("access to %h ended with not ready or error",
                                                  address));
    read_data = bus_read_data;
    @(negedge clk);
    bus_write = $urandom;
    bus_address = $urandom;
    bus_write_data = $urandom;
  endtask

  task automatic expect_read(input logic [15:0] address, input string what);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    check(data === expected(address), $sformatf("%s: %h reads %h, expected %h", what, address, data,
                                                expected(address)));
  endtask

  // The bus is quiet between accesses
  bit waiting = 1'b0;

  always @(posedge clk) begin
    if (!reset && bus_done && !waiting) check(1'b0, "bus_done with no access");
    if (bus_start) waiting = 1'b1;
    else if (bus_done) waiting = 1'b0;
  end

  initial begin
    #2ms;
    check(1'b0, "timeout");
    finish_test();
  end

  initial begin
    logic [31:0] data;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("core registers: seed %0d", seed);
    repeat (4) @(negedge clk);
    check(bus_done === 1'b0, "bus_done in reset");
    reset = 1'b0;

    // Read in the first cycle after reset
    $display("core registers: read in the first cycle after reset");
    bus_start = 1'b1;
    bus_address = 16'h0105;
    @(negedge clk);
    bus_start = 1'b0;
    repeat (DONE_LATENCY - 1) @(negedge clk);
    check(bus_done === 1'b1 && bus_read_data === expected(16'h0105),
          $sformatf("first read after reset: done %b data %h", bus_done, bus_read_data));
    @(negedge clk);

    // Every address of the core range
    $display("core registers: every address from 0x0100 to 0x03ff");
    for (int address = 16'h0100; address < 16'h0400; address++) begin
      if (address >= 16'h0300 && address[3:1] == 3'd0) continue;
      expect_read(16'(address), "statistic");
    end

    // Selects rest at their zero values between accesses
    check(mac_stat_select == 4'd15 && link_stat_select == 2'd3,
          $sformatf("idle selects %0d and %0d, expected 15 and 3", mac_stat_select,
                    link_stat_select));

    // Writes are ignored
    $display("core registers: writes ignored");
    access(1'b1, 16'h0101, 32'hffff_ffff, data);
    access(1'b1, 16'h0302, 32'hffff_ffff, data);
    expect_read(16'h0101, "after a write");
    expect_read(16'h0302, "after a write");

    // New values show at once
    $display("core registers: counters change between reads");
    for (int trial = 0; trial < 200; trial++) begin
      logic [15:0] address;
      salt = $urandom;
      case ($urandom_range(0, 2))
        0: address = 16'h0100 + 16'($urandom_range(0, 7) * 16 + $urandom_range(0, 9));
        1: address = 16'h0200 + 16'($urandom_range(0, 7) * 16 + $urandom_range(0, 1));
        default: address = 16'h0302 + 16'($urandom_range(0, 3) * 16 + $urandom_range(0, 2));
      endcase
      expect_read(address, "random read");
    end

    // Reset in the middle of an access ends it without an answer
    $display("core registers: reset during an access");
    @(negedge clk);
    bus_start = 1'b1;
    bus_address = 16'h0133;
    @(negedge clk);
    bus_start = 1'b0;
    reset = 1'b1;
    waiting = 1'b0;
    repeat (5) begin
      @(negedge clk);
      check(bus_done === 1'b0, "bus_done in reset");
    end
    reset = 1'b0;
    expect_read(16'h0133, "after reset");

    finish_test();
  end

endmodule

// Engine four-state check after reset

`timescale 1ns / 1ps

module engine_xcheck;

  logic         clk = 0;
  logic         core_clk = 0;
  logic         reset = 1;
  logic         header_write = 0;
  logic [8:0]   header_address = '0;
  logic [31:0]  header_data = '0;
  logic         desc_valid = 0;
  logic         desc_ready;
  logic [103:0] desc_data = '0;
  logic         verdict_valid;
  logic         verdict_ready = 1;
  logic [35:0]  verdict_data;
  logic         host_write = 0;
  logic [9:0]   host_address = '0;
  logic [143:0] host_data = '0;
  logic         table_request_valid, table_request_port;
  logic [3:0]   table_request_context;
  logic [2:0]   table_request_table;
  logic [15:0]  table_request_key;
  logic         table_request_police;
  logic [10:0]  table_request_length;
  logic [31:0]  table_request_stamp;
  logic [5:0]   table_request_seq;
  logic         sram_request_valid, sram_request_write;
  logic [16:0]  sram_request_address;
  logic [31:0]  sram_request_data;
  logic [4:0]   sram_request_tag;
  logic         host_lock_ready, host_lock_answer_valid, host_lock_answer_error, host_lock_write_done;
  logic [31:0]  host_lock_answer_data;
  logic         trace_grant_host;
  logic [15:0]  context_busy, context_start, fault_count;
  logic         heartbeat;
  logic         trace_grant_valid, trace_grant_port, trace_end_valid, trace_end_port;
  logic [5:0]   trace_grant_seq, trace_end_seq;
  logic [1:0]   trace_end_verdict;
  logic [11:0]  trace_end_rule;
  logic [9:0]   cs_address;
  logic         cs_enable;
  logic [143:0] neighbour_data;

  always #6.25 clk = !clk;
  always #4 core_clk = !core_clk;

  engine_unit_top dut (
    .clk(clk), .reset(reset),
    .core_clk(core_clk), .header_write(header_write), .header_address(header_address),
    .header_data(header_data),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .verdict_valid(verdict_valid), .verdict_ready(verdict_ready), .verdict_data(verdict_data),
    .host_write(host_write), .host_address(host_address), .host_data(host_data),
    .neighbour_enable(1'b0), .neighbour_address(10'd0), .neighbour_data(neighbour_data),
    .table_request_valid(table_request_valid), .table_request_ready(1'b1),
    .table_request_context(table_request_context), .table_request_port(table_request_port),
    .table_request_table(table_request_table), .table_request_key(table_request_key),
    .table_request_police(table_request_police), .table_request_length(table_request_length),
    .table_request_stamp(table_request_stamp), .table_request_seq(table_request_seq),
    .table_response_valid(1'b0), .table_response_context(4'd0), .table_response_data(32'd0),
    .sram_request_valid(sram_request_valid), .sram_request_ready(1'b1),
    .sram_request_write(sram_request_write), .sram_request_address(sram_request_address),
    .sram_request_data(sram_request_data), .sram_request_tag(sram_request_tag),
    .sram_response_valid(1'b0), .sram_response_tag(5'd0), .sram_response_data(32'd0),
    .sram_response_error(1'b0),
    .host_lock_valid(1'b0), .host_lock_ready(host_lock_ready), .host_lock_operation(2'd0),
    .host_lock_value(32'd0), .host_lock_answer_valid(host_lock_answer_valid),
    .host_lock_answer_error(host_lock_answer_error), .host_lock_answer_data(host_lock_answer_data),
    .host_lock_write_done(host_lock_write_done),
    .context_busy(context_busy), .context_start(context_start), .fault_count(fault_count),
    .heartbeat(heartbeat),
    .trace_grant_valid(trace_grant_valid), .trace_grant_host(trace_grant_host),
    .trace_grant_port(trace_grant_port),
    .trace_grant_seq(trace_grant_seq), .trace_end_valid(trace_end_valid),
    .trace_end_port(trace_end_port), .trace_end_seq(trace_end_seq),
    .trace_end_verdict(trace_end_verdict), .trace_end_rule(trace_end_rule),
    .cs_address(cs_address), .cs_enable(cs_enable)
  );

  int failures = 0;
  int checks = 0;

  // check every control output for X or Z on each engine edge
  always @(posedge clk)
    if (!reset) begin
      checks++;
      // Icarus gets $isunknown of a concatenation wrong, so test the parity.
      if ((^{desc_ready, verdict_valid, cs_enable, table_request_valid,
             sram_request_valid, trace_grant_valid,
             trace_end_valid, heartbeat, context_busy, context_start, fault_count, host_lock_ready,
             host_lock_answer_valid, host_lock_write_done}) === 1'bx) begin
        failures++;
        if (failures < 5)
          $display("unknown control output at %0t", $time);
      end
      if (verdict_valid && (^verdict_data) === 1'bx) begin
        failures++;
        $display("unknown verdict data at %0t", $time);
      end
    end

  // end a run that hangs, for example on an unknown ready
  initial begin
    #100000;
    $display("timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    // load an END at address 0 that drops with rule 77 while in reset
    repeat (2) @(negedge clk);
    host_write = 1;
    host_address = 10'd0;
    host_data = (144'd5 << 122) | (144'd1 << 130) | (144'd77 << 49);
    @(negedge clk);
    host_write = 0;
    repeat (4) @(negedge clk);
    reset = 0;
    $display("reset released");
    repeat (20) @(negedge clk);

    // one frame in slot 3, port 1, sequence 9, 64 bytes
    desc_data = 104'd3 | (104'd1 << 4) | (104'd9 << 5) | (104'd64 << 11) | (104'd16 << 90) | (104'd36 << 97);
    desc_valid = 1;
    @(negedge clk);
    while (desc_ready !== 1'b1) @(negedge clk);
    desc_valid = 0;
    $display("descriptor sent");

    fork
      begin
        @(posedge clk);
        while (!verdict_valid) @(posedge clk);
        if (verdict_data[24:0] !== {12'd77, 2'd1, 6'd9, 1'b1, 4'd3}) begin
          failures++;
          $display("verdict %h is wrong", verdict_data);
        end else
          $display("verdict received");
      end
      begin
        repeat (200) @(posedge clk);
        failures++;
        $display("no verdict within 200 cycles");
      end
    join_any
    disable fork;

    repeat (20) @(negedge clk);
    $display("%0d cycles checked", checks);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule

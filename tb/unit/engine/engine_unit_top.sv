// Engine unit testbench top

module engine_unit_top (
  input  logic         clk,
  input  logic         reset,

  input  logic         core_clk,
  input  logic         header_write,
  input  logic [8:0]   header_address,
  input  logic [31:0]  header_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [103:0] desc_data,
  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [24:0]  verdict_data,

  input  logic         host_write,
  input  logic [9:0]   host_address,
  input  logic [143:0] host_data,
  input  logic         neighbour_enable,
  input  logic [9:0]   neighbour_address,
  output logic [143:0] neighbour_data,

  output logic         table_request_valid,
  input  logic         table_request_ready,
  output logic [3:0]   table_request_context,
  output logic         table_request_port,
  output logic [2:0]   table_request_table,
  output logic [15:0]  table_request_key,
  output logic         table_request_police,
  output logic [10:0]  table_request_length,
  output logic [31:0]  table_request_stamp,
  output logic [5:0]   table_request_seq,
  input  logic         table_response_valid,
  input  logic [3:0]   table_response_context,
  input  logic [31:0]  table_response_data,

  output logic         sram_request_valid,
  input  logic         sram_request_ready,
  output logic         sram_request_write,
  output logic [16:0]  sram_request_address,
  output logic [31:0]  sram_request_data,
  output logic [4:0]   sram_request_tag,
  input  logic         sram_response_valid,
  input  logic [4:0]   sram_response_tag,
  input  logic [31:0]  sram_response_data,
  input  logic         sram_response_error,

  input  logic         host_lock_valid,
  output logic         host_lock_ready,
  input  logic [1:0]   host_lock_operation,
  input  logic [31:0]  host_lock_value,
  output logic         host_lock_answer_valid,
  output logic         host_lock_answer_error,
  output logic [31:0]  host_lock_answer_data,
  output logic         host_lock_write_done,

  output logic         counter_update_valid,
  output logic [11:0]  counter_update_rule,
  output logic [10:0]  counter_update_bytes,

  output logic [15:0]  context_busy,
  output logic [15:0]  context_start,
  output logic [15:0]  fault_count,
  output logic         heartbeat,

  output logic         trace_grant_valid,
  output logic         trace_grant_host,
  output logic         trace_grant_port,
  output logic [5:0]   trace_grant_seq,
  output logic         trace_end_valid,
  output logic         trace_end_port,
  output logic [5:0]   trace_end_seq,
  output logic [1:0]   trace_end_verdict,
  output logic [11:0]  trace_end_rule,
  output logic [9:0]   cs_address,
  output logic         cs_enable
);

  logic [143:0] cs_data;

  control_store store (
    .clk(clk),
    .a_enable(cs_enable),
    .a_address(cs_address),
    .a_data(cs_data),
    .host_write(host_write),
    .host_address(host_address),
    .host_data(host_data),
    .b_enable(neighbour_enable),
    .b_address(neighbour_address),
    .b_data(neighbour_data)
  );

  logic [35:0] verdict_full;

  engine #(.ENGINE(1)) unit (
    .clk(clk),
    .reset(reset),
    .core_clk(core_clk),
    .header_write(header_write),
    .header_address(header_address),
    .header_data(header_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data(verdict_full),
    .cs_address(cs_address),
    .cs_enable(cs_enable),
    .cs_data(cs_data),
    .table_request_valid(table_request_valid),
    .table_request_ready(table_request_ready),
    .table_request_context(table_request_context),
    .table_request_port(table_request_port),
    .table_request_table(table_request_table),
    .table_request_key(table_request_key),
    .table_request_police(table_request_police),
    .table_request_length(table_request_length),
    .table_request_stamp(table_request_stamp),
    .table_request_seq(table_request_seq),
    .table_response_valid(table_response_valid),
    .table_response_context(table_response_context),
    .table_response_data(table_response_data),
    .hash_key_write(1'b0),
    .hash_key_address(7'd0),
    .hash_key_data(32'd0),
    .sram_request_valid(sram_request_valid),
    .sram_request_ready(sram_request_ready),
    .sram_request_write(sram_request_write),
    .sram_request_address(sram_request_address),
    .sram_request_data(sram_request_data),
    .sram_request_tag(sram_request_tag),
    .sram_response_valid(sram_response_valid),
    .sram_response_tag(sram_response_tag),
    .sram_response_data(sram_response_data),
    .sram_response_error(sram_response_error),
    .host_lock_valid(host_lock_valid),
    .host_lock_ready(host_lock_ready),
    .host_lock_operation(host_lock_operation),
    .host_lock_value(host_lock_value),
    .host_lock_answer_valid(host_lock_answer_valid),
    .host_lock_answer_error(host_lock_answer_error),
    .host_lock_answer_data(host_lock_answer_data),
    .host_lock_write_done(host_lock_write_done),
    .context_busy(context_busy),
    .context_start(context_start),
    .fault_count(fault_count),
    .heartbeat(heartbeat),
    .trace_grant_valid(trace_grant_valid),
    .trace_grant_host(trace_grant_host),
    .trace_grant_port(trace_grant_port),
    .trace_grant_seq(trace_grant_seq),
    .trace_end_valid(trace_end_valid),
    .trace_end_port(trace_end_port),
    .trace_end_seq(trace_end_seq),
    .trace_end_verdict(trace_end_verdict),
    .trace_end_rule(trace_end_rule)
  );

  // Count each verdict as dispatch would when it applies it
  assign verdict_data         = verdict_full[24:0];
  assign counter_update_valid = verdict_valid && verdict_ready;
  assign counter_update_rule  = verdict_full[24:13];
  assign counter_update_bytes = verdict_full[35:25];

endmodule

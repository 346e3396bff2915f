// Engine co-simulation top

module engine_cosim_top #(
  parameter int    ENGINE    = 0,
  parameter string INIT_FILE = ""
) (
  input  logic         engine_clk,
  input  logic         engine_reset,
  output logic [1:0]   engine_number,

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

  output logic         cs_enable,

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

  output logic         counter_update_valid,
  output logic [11:0]  counter_update_rule,
  output logic [10:0]  counter_update_bytes,

  input  logic         hash_key_write,
  input  logic [6:0]   hash_key_address,
  input  logic [31:0]  hash_key_data,

  output logic [15:0]  context_busy,
  output logic [15:0]  context_start,
  output logic [15:0]  fault_count,
  output logic         heartbeat,

  output logic         trace_grant_valid,
  output logic         trace_grant_port,
  output logic [5:0]   trace_grant_seq,
  output logic         trace_end_valid,
  output logic         trace_end_port,
  output logic [5:0]   trace_end_seq,
  output logic [1:0]   trace_end_verdict,
  output logic [11:0]  trace_end_rule
);

  logic [9:0]   cs_address;
  logic [143:0] cs_data;
  logic [143:0] unused_port_data;

  assign engine_number = 2'(ENGINE);

  logic [35:0] verdict_full;

  engine #(.ENGINE(ENGINE)) engine_under_test (
    .clk(engine_clk),
    .reset(engine_reset),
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
    .host_lock_valid(1'b0),
    .host_lock_ready(),
    .host_lock_operation(2'd0),
    .host_lock_value(32'd0),
    .host_lock_answer_valid(),
    .host_lock_answer_error(),
    .host_lock_answer_data(),
    .host_lock_write_done(),
    .hash_key_write(hash_key_write),
    .hash_key_address(hash_key_address),
    .hash_key_data(hash_key_data),
    .context_busy(context_busy),
    .context_start(context_start),
    .fault_count(fault_count),
    .heartbeat(heartbeat),
    .trace_grant_valid(trace_grant_valid),
    .trace_grant_host(),
    .trace_grant_port(trace_grant_port),
    .trace_grant_seq(trace_grant_seq),
    .trace_end_valid(trace_end_valid),
    .trace_end_port(trace_end_port),
    .trace_end_seq(trace_end_seq),
    .trace_end_verdict(trace_end_verdict),
    .trace_end_rule(trace_end_rule)
  );

  // tie off port B of the neighbouring engine
  control_store #(.INIT_FILE(INIT_FILE)) store (
    .clk(engine_clk),
    .a_enable(cs_enable),
    .a_address(cs_address),
    .a_data(cs_data),
    .host_write(1'b0),
    .host_address(10'd0),
    .host_data(144'd0),
    .b_enable(1'b0),
    .b_address(10'd0),
    .b_data(unused_port_data)
  );

  // Count each verdict as dispatch would when it applies it
  assign verdict_data         = verdict_full[24:0];
  assign counter_update_valid = verdict_valid && verdict_ready;
  assign counter_update_rule  = verdict_full[24:13];
  assign counter_update_bytes = verdict_full[35:25];

endmodule

// Two engines on one control store for out-of-context timing

module engine_ooc (
  input  logic              clk,
  input  logic              reset,

  input  logic              core_clk,
  input  logic [1:0]        header_write,
  input  logic [1:0][8:0]   header_address,
  input  logic [1:0][31:0]  header_data,

  input  logic [1:0]        desc_valid,
  output logic [1:0]        desc_ready,
  input  logic [1:0][103:0] desc_data,
  output logic [1:0]        verdict_valid,
  input  logic [1:0]        verdict_ready,
  output logic [1:0][35:0]  verdict_data,

  input  logic              host_write,
  input  logic [9:0]        host_address,
  input  logic [143:0]      host_data,

  output logic [1:0]        table_request_valid,
  input  logic [1:0]        table_request_ready,
  output logic [1:0][3:0]   table_request_context,
  output logic [1:0]        table_request_port,
  output logic [1:0][2:0]   table_request_table,
  output logic [1:0][15:0]  table_request_key,
  output logic [1:0]        table_request_police,
  output logic [1:0][10:0]  table_request_length,
  output logic [1:0][31:0]  table_request_stamp,
  output logic [1:0][5:0]   table_request_seq,
  input  logic [1:0]        table_response_valid,
  input  logic [1:0][3:0]   table_response_context,
  input  logic [1:0][31:0]  table_response_data,

  input  logic              hash_key_write,
  input  logic [6:0]        hash_key_address,
  input  logic [31:0]       hash_key_data,

  output logic [1:0]        sram_request_valid,
  input  logic [1:0]        sram_request_ready,
  output logic [1:0]        sram_request_write,
  output logic [1:0][16:0]  sram_request_address,
  output logic [1:0][31:0]  sram_request_data,
  output logic [1:0][4:0]   sram_request_tag,
  input  logic [1:0]        sram_response_valid,
  input  logic [1:0][4:0]   sram_response_tag,
  input  logic [1:0][31:0]  sram_response_data,
  input  logic [1:0]        sram_response_error,

  input  logic [1:0]        host_lock_valid,
  output logic [1:0]        host_lock_ready,
  input  logic [1:0][1:0]   host_lock_operation,
  input  logic [1:0][31:0]  host_lock_value,
  output logic [1:0]        host_lock_answer_valid,
  output logic [1:0]        host_lock_answer_error,
  output logic [1:0][31:0]  host_lock_answer_data,
  output logic [1:0]        host_lock_write_done,

  output logic [1:0][15:0]  context_busy,
  output logic [1:0][15:0]  context_start,
  output logic [1:0][15:0]  fault_count,
  output logic [1:0]        heartbeat
);

  logic [1:0]        cs_enable;
  logic [1:0][9:0]   cs_address;
  logic [1:0][143:0] cs_data;

  // engine 0 on port A, engine 1 on port B, as in the image
  control_store store (
    .clk(clk),
    .a_enable(cs_enable[0]),
    .a_address(cs_address[0]),
    .a_data(cs_data[0]),
    .host_write(host_write),
    .host_address(host_address),
    .host_data(host_data),
    .b_enable(cs_enable[1]),
    .b_address(cs_address[1]),
    .b_data(cs_data[1])
  );

  for (genvar e = 0; e < 2; e++) begin : pair
    engine #(.ENGINE(e)) unit (
      .clk(clk),
      .reset(reset),
      .core_clk(core_clk),
      .header_write(header_write[e]),
      .header_address(header_address[e]),
      .header_data(header_data[e]),
      .desc_valid(desc_valid[e]),
      .desc_ready(desc_ready[e]),
      .desc_data(desc_data[e]),
      .verdict_valid(verdict_valid[e]),
      .verdict_ready(verdict_ready[e]),
      .verdict_data(verdict_data[e]),
      .cs_address(cs_address[e]),
      .cs_enable(cs_enable[e]),
      .cs_data(cs_data[e]),
      .table_request_valid(table_request_valid[e]),
      .table_request_ready(table_request_ready[e]),
      .table_request_context(table_request_context[e]),
      .table_request_port(table_request_port[e]),
      .table_request_table(table_request_table[e]),
      .table_request_key(table_request_key[e]),
      .table_request_police(table_request_police[e]),
      .table_request_length(table_request_length[e]),
      .table_request_stamp(table_request_stamp[e]),
      .table_request_seq(table_request_seq[e]),
      .table_response_valid(table_response_valid[e]),
      .table_response_context(table_response_context[e]),
      .table_response_data(table_response_data[e]),
      .hash_key_write(hash_key_write),
      .hash_key_address(hash_key_address),
      .hash_key_data(hash_key_data),
      .sram_request_valid(sram_request_valid[e]),
      .sram_request_ready(sram_request_ready[e]),
      .sram_request_write(sram_request_write[e]),
      .sram_request_address(sram_request_address[e]),
      .sram_request_data(sram_request_data[e]),
      .sram_request_tag(sram_request_tag[e]),
      .sram_response_valid(sram_response_valid[e]),
      .sram_response_tag(sram_response_tag[e]),
      .sram_response_data(sram_response_data[e]),
      .sram_response_error(sram_response_error[e]),
      .host_lock_valid(host_lock_valid[e]),
      .host_lock_ready(host_lock_ready[e]),
      .host_lock_operation(host_lock_operation[e]),
      .host_lock_value(host_lock_value[e]),
      .host_lock_answer_valid(host_lock_answer_valid[e]),
      .host_lock_answer_error(host_lock_answer_error[e]),
      .host_lock_answer_data(host_lock_answer_data[e]),
      .host_lock_write_done(host_lock_write_done[e]),
      .context_busy(context_busy[e]),
      .context_start(context_start[e]),
      .fault_count(fault_count[e]),
      .heartbeat(heartbeat[e]),
      .trace_grant_valid(),
      .trace_grant_host(),
      .trace_grant_port(),
      .trace_grant_seq(),
      .trace_end_valid(),
      .trace_end_port(),
      .trace_end_seq(),
      .trace_end_verdict(),
      .trace_end_rule()
    );
  end

endmodule

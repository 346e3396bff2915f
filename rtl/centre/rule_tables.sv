// Rule tables and lookup arbiter

module rule_tables #(
    parameter string INIT_FILE = ""
) (
    input  logic             engine_clk,
    input  logic             engine_reset,
    input  logic             policer_stamp_reset,

    input  logic [3:0]       table_request_valid,
    output logic [3:0]       table_request_ready,
    input  logic [3:0][3:0]  table_request_context,
    input  logic [3:0]       table_request_port,
    input  logic [3:0][2:0]  table_request_table,
    input  logic [3:0][15:0] table_request_key,
    input  logic [3:0]       table_request_police,
    input  logic [3:0][10:0] table_request_length,
    input  logic [3:0][31:0] table_request_stamp,
    input  logic [3:0][5:0]  table_request_seq,

    output logic [3:0]       table_response_valid,
    output logic [3:0][3:0]  table_response_context,
    output logic [3:0][31:0] table_response_data,

    input  logic             host_write,
    input  logic             host_read,
    input  logic [12:0]      host_address,
    input  logic [31:0]      host_data,
    output logic             host_read_valid,
    output logic [31:0]      host_read_data,

    input  logic             policer_host_valid,
    input  logic             policer_host_write,
    input  logic [5:0]       policer_host_address,
    input  logic [31:0]      policer_host_write_data,
    output logic             policer_host_done,
    output logic [31:0]      policer_host_read_data,

    output logic             police_trace_valid,
    output logic [3:0]       police_trace_index,
    output logic [31:0]      police_trace_stamp,
    output logic [10:0]      police_trace_length,
    output logic             police_trace_pass,
    output logic [1:0]       police_trace_engine,
    output logic             police_trace_port,
    output logic [5:0]       police_trace_seq
);

  // Eight tables of 1,024 words, table number in address bits 12:10
  (* no_rw_check *)
  logic [31:0] words [0:8191];

  initial if (INIT_FILE != "") $readmemh(INIT_FILE, words);

  // Round-robin grant
  logic        host_access;
  logic [1:0]  last_engine;
  logic [3:0]  grant;
  logic [1:0]  grant_engine;
  logic        grant_any;
  logic [15:0] granted_key;

  assign host_access = host_write || host_read || policer_host_valid;

  always_comb begin
    grant = '0;
    grant_engine = '0;
    grant_any = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_any && table_request_valid[2'(last_engine + 2'(step))]) begin
        grant_engine = 2'(last_engine + 2'(step));
        grant_any = 1'b1;
      end
    end
    if (engine_reset || host_access) grant_any = 1'b0;
    if (grant_any) grant[grant_engine] = 1'b1;
  end

  assign table_request_ready = grant;
  assign granted_key = table_request_key[grant_engine];

  // Lookup stage
  // A host access takes the stage instead of a lookup, so the table RAM and
  // the policers see one access at a time.
  logic        lookup_valid;
  logic        lookup_write;
  logic        lookup_host;
  logic [12:0] lookup_address;
  logic [31:0] lookup_data;
  logic [1:0]  lookup_engine;
  logic [3:0]  lookup_context;
  logic        lookup_port;
  logic [5:0]  lookup_tag;
  logic        lookup_police;
  logic [10:0] lookup_length;
  logic [31:0] lookup_stamp;
  logic [5:0]  lookup_seq;
  logic        lookup_policer_host;
  logic        lookup_policer_write;
  logic [5:0]  lookup_policer_address;
  logic [31:0] lookup_policer_data;

  always_ff @(posedge engine_clk) begin
    if (engine_reset) begin
      last_engine    <= '0;
      lookup_valid   <= 1'b0;
      lookup_write   <= 1'b0;
      lookup_host    <= 1'b0;
      lookup_address <= '0;
      lookup_data    <= '0;
      lookup_engine  <= '0;
      lookup_context <= '0;
      lookup_port    <= 1'b0;
      lookup_tag     <= '0;
      lookup_police  <= 1'b0;
      lookup_length  <= '0;
      lookup_stamp   <= '0;
      lookup_seq     <= '0;
      lookup_policer_host    <= 1'b0;
      lookup_policer_write   <= 1'b0;
      lookup_policer_address <= '0;
      lookup_policer_data    <= '0;
    end else begin
      if (grant_any) last_engine <= grant_engine;
      lookup_valid   <= grant_any;
      lookup_write   <= host_write;
      lookup_host    <= host_read && !host_write;
      lookup_address <= host_access ? host_address
                                    : {table_request_table[grant_engine], granted_key[9:0]};
      lookup_data    <= host_data;
      lookup_engine  <= grant_engine;
      lookup_context <= table_request_context[grant_engine];
      lookup_port    <= table_request_port[grant_engine];
      lookup_tag     <= granted_key[15:10];
      lookup_police  <= grant_any && table_request_police[grant_engine];
      lookup_length  <= table_request_length[grant_engine];
      lookup_stamp   <= table_request_stamp[grant_engine];
      lookup_seq     <= table_request_seq[grant_engine];
      lookup_policer_host    <= policer_host_valid;
      lookup_policer_write   <= policer_host_write;
      lookup_policer_address <= policer_host_address;
      lookup_policer_data    <= policer_host_write_data;
    end
  end

  // Policers
  // A police request goes down the lookup pipeline beside a table read that
  // nobody uses, and its outcome replaces R in the response.
  logic police_pass;

  policers policer_bank (
      .clk                (engine_clk),
      .reset              (engine_reset),
      .stamp_reset        (policer_stamp_reset),
      .request_valid      (lookup_valid && lookup_police),
      .request_index      (lookup_address[3:0]),
      .request_length     (lookup_length),
      .request_stamp      (lookup_stamp),
      .request_engine     (lookup_engine),
      .request_port       (lookup_port),
      .request_seq        (lookup_seq),
      .request_pass       (police_pass),
      .host_valid         (lookup_policer_host),
      .host_write         (lookup_policer_write),
      .host_address       (lookup_policer_address),
      .host_write_data    (lookup_policer_data),
      .host_done          (policer_host_done),
      .host_read_data     (policer_host_read_data),
      .police_trace_valid (police_trace_valid),
      .police_trace_index (police_trace_index),
      .police_trace_stamp (police_trace_stamp),
      .police_trace_length(police_trace_length),
      .police_trace_pass  (police_trace_pass),
      .police_trace_engine(police_trace_engine),
      .police_trace_port  (police_trace_port),
      .police_trace_seq   (police_trace_seq)
  );

  // Table read
  logic [31:0] word;
  logic        read_valid;
  logic        read_host;
  logic [1:0]  read_engine;
  logic [3:0]  read_context;
  logic        read_port;
  logic [5:0]  read_tag;
  logic        read_police;

  always_ff @(posedge engine_clk) begin
    if (lookup_write) words[lookup_address] <= lookup_data;
    word <= words[lookup_address];
  end

  always_ff @(posedge engine_clk) begin
    if (engine_reset) begin
      read_valid   <= 1'b0;
      read_host    <= 1'b0;
      read_engine  <= '0;
      read_context <= '0;
      read_port    <= 1'b0;
      read_tag     <= '0;
      read_police  <= 1'b0;
    end else begin
      read_valid   <= lookup_valid;
      read_host    <= lookup_host;
      read_engine  <= lookup_engine;
      read_context <= lookup_context;
      read_port    <= lookup_port;
      read_tag     <= lookup_tag;
      read_police  <= lookup_police;
    end
  end

  // Form R
  logic [2:0]  ingress_port;
  logic [7:0]  port_mask;
  logic        hit;
  logic        allowed;
  logic [31:0] result;

  assign ingress_port = {read_engine, read_port};
  assign port_mask = word[24:17];
  assign hit = word[31] && word[30:25] == read_tag;
  assign allowed = hit && port_mask[ingress_port];
  assign result = {hit, word[30:16], allowed, 3'b000, word[11:0]};

  // Respond
  // Context and data are shared by the four engines, and only the valid bit
  // is per engine.
  logic [3:0]  response_context;
  logic [31:0] response_data;

  always_ff @(posedge engine_clk) begin
    if (engine_reset) begin
      table_response_valid <= '0;
      response_context     <= '0;
      response_data        <= '0;
      host_read_valid      <= 1'b0;
      host_read_data       <= '0;
    end else begin
      table_response_valid <= '0;
      if (read_valid) table_response_valid[read_engine] <= 1'b1;
      response_context <= read_context;
      response_data    <= read_police ? {31'd0, police_pass} : result;
      host_read_valid  <= read_host;
      host_read_data   <= word;
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : fan_out
    assign table_response_context[engine] = response_context;
    assign table_response_data[engine]    = response_data;
  end

endmodule

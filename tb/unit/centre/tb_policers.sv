// Policer testbench, through the rule tables

`timescale 1ns / 1ps

module tb_policers;

  localparam int LATENCY = 3;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  logic   engine_clk = 1'b0;
  logic   engine_reset = 1'b1;
  longint cycle = 0;

  always #6.25 engine_clk = ~engine_clk;

  always @(posedge engine_clk) cycle <= cycle + 1;

  // Design under test
  logic [3:0]       request_valid = '0;
  logic [3:0]       request_ready;
  logic [3:0][3:0]  request_context = '0;
  logic [3:0]       request_port = '0;
  logic [3:0][2:0]  request_table = '0;
  logic [3:0][15:0] request_key = '0;
  logic [3:0]       request_police = '0;
  logic [3:0][10:0] request_length = '0;
  logic [3:0][31:0] request_stamp = '0;
  logic [3:0][5:0]  request_seq = '0;
  logic [3:0]       response_valid;
  logic [3:0][3:0]  response_context;
  logic [3:0][31:0] response_data;
  logic             table_write = 1'b0;
  logic             table_read = 1'b0;
  logic [12:0]      table_address = '0;
  logic [31:0]      table_data = '0;
  logic             table_read_valid;
  logic [31:0]      table_read_data;
  logic             host_valid = 1'b0;
  logic             host_write = 1'b0;
  logic [5:0]       host_address = '0;
  logic [31:0]      host_write_data = '0;
  logic             host_done;
  logic [31:0]      host_read_data;
  logic             trace_valid;
  logic [3:0]       trace_index;
  logic [31:0]      trace_stamp;
  logic [10:0]      trace_length;
  logic             trace_pass;
  logic [1:0]       trace_engine;
  logic             trace_port;
  logic [5:0]       trace_seq;

  rule_tables dut (
      .engine_clk             (engine_clk),
      .engine_reset           (engine_reset),
      .policer_stamp_reset    (engine_reset),
      .table_request_valid    (request_valid),
      .table_request_ready    (request_ready),
      .table_request_context  (request_context),
      .table_request_port     (request_port),
      .table_request_table    (request_table),
      .table_request_key      (request_key),
      .table_request_police   (request_police),
      .table_request_length   (request_length),
      .table_request_stamp    (request_stamp),
      .table_request_seq      (request_seq),
      .table_response_valid   (response_valid),
      .table_response_context (response_context),
      .table_response_data    (response_data),
      .host_write             (table_write),
      .host_read              (table_read),
      .host_address           (table_address),
      .host_data              (table_data),
      .host_read_valid        (table_read_valid),
      .host_read_data         (table_read_data),
      .policer_host_valid     (host_valid),
      .policer_host_write     (host_write),
      .policer_host_address   (host_address),
      .policer_host_write_data(host_write_data),
      .policer_host_done      (host_done),
      .policer_host_read_data (host_read_data),
      .police_trace_valid     (trace_valid),
      .police_trace_index     (trace_index),
      .police_trace_stamp     (trace_stamp),
      .police_trace_length    (trace_length),
      .police_trace_pass      (trace_pass),
      .police_trace_engine    (trace_engine),
      .police_trace_port      (trace_port),
      .police_trace_seq       (trace_seq)
  );

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_test();
    $display("policers: %0d updates (%0d passed, %0d exceeded, %0d older stamps, %0d at burst), %0d host accesses",
             updates, passes, exceeds, older_stamps, at_burst, host_accesses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "policers: failed");
    $finish;
  endtask

  // Reference policers
  logic [4:0]  model_shift[16];
  logic [31:0] model_burst[16];
  logic [31:0] model_credit[16];
  logic [31:0] model_stamp[16];

  int updates = 0;
  int passes = 0;
  int exceeds = 0;
  int older_stamps = 0;
  int at_burst = 0;
  int host_accesses = 0;

  // Apply one update
  function automatic bit apply_update(input int index, input logic [31:0] stamp,
                                      input logic [10:0] length);
    logic [31:0] interval;
    logic [32:0] sum;
    bit pass;
    interval = stamp - model_stamp[index];
    if (interval[31]) begin
      interval = '0;
      older_stamps++;
    end else model_stamp[index] = stamp;
    sum = {1'b0, model_credit[index]} + {1'b0, interval >> model_shift[index]};
    if (sum >= {1'b0, model_burst[index]}) begin
      model_credit[index] = model_burst[index];
      at_burst++;
    end else model_credit[index] = sum[31:0];
    pass = model_credit[index] >= {21'd0, length};
    if (pass) model_credit[index] = model_credit[index] - {21'd0, length};
    updates++;
    if (pass) passes++;
    else exceeds++;
    return pass;
  endfunction

  function automatic logic [31:0] model_field(input int address);
    case (address % 4)
      0: return {27'd0, model_shift[address / 4]};
      1: return model_burst[address / 4];
      2: return model_credit[address / 4];
      default: return model_stamp[address / 4];
    endcase
  endfunction

  task automatic set_model_field(input int address, input logic [31:0] value);
    case (address % 4)
      0: model_shift[address / 4] = value[4:0];
      1: model_burst[address / 4] = value;
      2: model_credit[address / 4] = value;
      default: model_stamp[address / 4] = value;
    endcase
  endtask

  // Table image for the lookups that run beside the policers
  logic [31:0] image[0:8191];

  // Every accepted operation in acceptance order, each due three cycles later
  typedef struct {
    longint      due;
    bit          host;
    bit          police;
    bit          write;
    int          engine;
    logic [3:0]  context_number;
    logic        port;
    logic [3:0]  index;
    logic [31:0] stamp;
    logic [10:0] length;
    logic [5:0]  seq;
    int          address;
    logic [31:0] data;
  } operation_t;

  operation_t operations[$];
  int         protocol_errors = 0;

  always @(posedge engine_clk) begin
    int grants;
    operation_t entry;

    if (!engine_reset) begin
      // Host access takes the stage, so no grant may share its cycle
      grants = 0;
      for (int engine = 0; engine < 4; engine++)
        if (request_ready[engine]) begin
          grants++;
          if (!request_valid[engine]) protocol_errors++;
        end
      if (grants > 1 || (grants > 0 && (host_valid || table_write || table_read))) protocol_errors++;

      if (host_valid) begin
        entry = '{default: '0};
        entry.due = cycle + LATENCY;
        entry.host = 1'b1;
        entry.write = host_write;
        entry.address = int'(host_address);
        entry.data = host_write_data;
        operations.push_back(entry);
        host_accesses++;
      end

      for (int engine = 0; engine < 4; engine++) begin
        if (request_valid[engine] && request_ready[engine]) begin
          entry = '{default: '0};
          entry.due = cycle + LATENCY;
          entry.police = request_police[engine];
          entry.engine = engine;
          entry.context_number = request_context[engine];
          entry.port = request_port[engine];
          entry.index = request_key[engine][3:0];
          entry.stamp = request_stamp[engine];
          entry.length = request_length[engine];
          entry.seq = request_seq[engine];
          entry.data = request_police[engine] ? 32'h0 :
                       lookup_result(image[{request_table[engine], request_key[engine][9:0]}]);
          operations.push_back(entry);
        end
      end

      if (table_write) image[table_address] = table_data;
    end
  end

  // Only invalid words are written into the table image, so every lookup is a
  // miss with the word's fields
  function automatic logic [31:0] lookup_result(input logic [31:0] word);
    return {1'b0, word[30:16], 1'b0, 3'b000, word[11:0]};
  endfunction

  // Follow every due operation through its trace, response or host answer
  bit flushing = 1'b0;

  always @(posedge engine_clk) begin
    bit trace_used;
    logic [3:0] responses_seen;
    operation_t entry;
    bit pass;

    trace_used = 1'b0;
    responses_seen = '0;
    if (!flushing) begin
      while (operations.size() != 0 && operations[0].due <= cycle) begin
        entry = operations.pop_front();
        if (entry.due < cycle) begin
          check(1'b0, "operation left behind");
          continue;
        end
        if (entry.host) begin
          check(host_done === 1'b1, $sformatf("no policer_host_done for field %0d", entry.address));
          if (entry.write) begin
            set_model_field(entry.address, entry.data);
            check(host_read_data === 32'h0, "read data not zero for a host write");
          end else
            check(host_read_data === model_field(entry.address),
                  $sformatf("policer %0d field %0d reads %h, expected %h", entry.address / 4,
                            entry.address % 4, host_read_data, model_field(entry.address)));
        end else begin
          responses_seen[entry.engine] = 1'b1;
          if (entry.police) begin
            pass = apply_update(int'(entry.index), entry.stamp, entry.length);
            trace_used = 1'b1;
            check(trace_valid === 1'b1 && trace_index === entry.index && trace_stamp === entry.stamp
                  && trace_length === entry.length && trace_engine === 2'(entry.engine) &&
                  trace_port === entry.port && trace_seq === entry.seq,
                  $sformatf("trace %b policer %0d stamp %h length %0d engine %0d port %0d seq %0d, expected policer %0d stamp %h length %0d engine %0d port %0d seq %0d",
                            trace_valid, trace_index, trace_stamp, trace_length, trace_engine,
                            trace_port, trace_seq, entry.index, entry.stamp, entry.length,
                            entry.engine, entry.port, entry.seq));
            check(trace_pass === pass, $sformatf("policer %0d stamp %h length %0d: trace pass %b, expected %b",
                                                 entry.index, entry.stamp, entry.length, trace_pass, pass));
            entry.data = {31'd0, pass};
          end
          check(response_valid[entry.engine] === 1'b1 &&
                response_context[entry.engine] === entry.context_number &&
                response_data[entry.engine] === entry.data,
                $sformatf("engine %0d response %b context %0d data %h, expected context %0d data %h",
                          entry.engine, response_valid[entry.engine], response_context[entry.engine],
                          response_data[entry.engine], entry.context_number, entry.data));
        end
      end
      if (trace_valid === 1'b1 && !trace_used) check(1'b0, "trace record with no update due");
      for (int engine = 0; engine < 4; engine++)
        if (response_valid[engine] === 1'b1 && !responses_seen[engine])
          check(1'b0, $sformatf("engine %0d response with nothing due", engine));
    end
  end

  // Host access, one cycle
  task automatic host_access(input bit write, input int address, input logic [31:0] data);
    @(negedge engine_clk);
    host_valid = 1'b1;
    host_write = write;
    host_address = 6'(address);
    host_write_data = data;
    @(negedge engine_clk);
    host_valid = 1'b0;
    host_write = 1'b0;
    host_address = 'x;
    host_write_data = 'x;
  endtask

  task automatic configure(input int index, input logic [4:0] shift, input logic [31:0] burst,
                           input logic [31:0] credit, input logic [31:0] stamp);
    host_access(1'b1, 4 * index, {27'd0, shift});
    host_access(1'b1, 4 * index + 1, burst);
    host_access(1'b1, 4 * index + 2, credit);
    host_access(1'b1, 4 * index + 3, stamp);
  endtask

  task automatic read_fields(input int index);
    for (int field = 0; field < 4; field++) host_access(1'b0, 4 * index + field, '0);
  endtask

  // One police request from one engine, held until granted
  task automatic police(input int engine, input int index, input logic [31:0] stamp,
                        input int length);
    @(negedge engine_clk);
    request_valid[engine] = 1'b1;
    request_police[engine] = 1'b1;
    request_context[engine] = 4'($urandom);
    request_port[engine] = 1'($urandom);
    request_table[engine] = 3'($urandom);
    request_key[engine] = {12'($urandom), 4'(index)};
    request_stamp[engine] = stamp;
    request_length[engine] = 11'(length);
    request_seq[engine] = 6'($urandom);
    do @(posedge engine_clk); while (!request_ready[engine]);
    @(negedge engine_clk);
    request_valid[engine] = 1'b0;
  endtask

  task automatic settle();
    repeat (LATENCY + 3) @(negedge engine_clk);
    check(operations.size() == 0, $sformatf("%0d operations never completed", operations.size()));
  endtask

  // Random requests from every engine, with lookups and host accesses
  int  police_percent = 0;
  int  lookup_percent = 0;
  int  host_percent = 0;
  int  policer_count = 16;
  int  stamp_jitter = 200;
  bit  random_on = 1'b0;
  logic [31:0] stamp_now = 32'd1000;

  always @(negedge engine_clk) begin
    if (random_on) begin
      stamp_now <= stamp_now + 32'($urandom_range(0, 3));
      for (int engine = 0; engine < 4; engine++) begin
        if (!request_valid[engine] || request_ready[engine]) begin
          int choice;
          choice = $urandom_range(0, 99);
          request_valid[engine] <= choice < police_percent + lookup_percent;
          request_police[engine] <= choice < police_percent;
          request_context[engine] <= 4'($urandom);
          request_port[engine] <= 1'($urandom);
          request_table[engine] <= 3'($urandom_range(0, 1));
          request_key[engine] <= {6'($urandom), 6'd0, 4'($urandom_range(0, policer_count - 1))};
          request_stamp[engine] <= stamp_now - 32'($urandom_range(0, stamp_jitter));
          request_length[engine] <= $urandom_range(0, 1) ? 11'($urandom_range(0, 200))
                                                         : 11'($urandom_range(0, 1600));
          request_seq[engine] <= 6'($urandom);
        end
      end
      host_valid <= $urandom_range(0, 99) < host_percent;
      host_write <= $urandom_range(0, 2) == 0;
      host_address <= 6'($urandom_range(0, 4 * policer_count - 1));
      host_write_data <= $urandom_range(0, 3) == 0 ? 32'($urandom_range(0, 20))
                                                    : 32'($urandom_range(0, 4000));
    end
  end

  task automatic run_random(input int cycles, input int police_share, input int lookup_share,
                            input int host_share);
    police_percent = police_share;
    lookup_percent = lookup_share;
    host_percent = host_share;
    random_on = 1'b1;
    repeat (cycles) @(negedge engine_clk);
    police_percent = 0;
    lookup_percent = 0;
    host_percent = 0;
    repeat (4) @(negedge engine_clk);
    random_on = 1'b0;
    @(negedge engine_clk);
    request_valid = '0;
    host_valid = 1'b0;
    settle();
  endtask

  initial begin
    #20ms;
    check(1'b0, "timeout");
    finish_test();
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("policers: seed %0d", seed);

    // Configuration values, and the table words the lookups use
    for (int index = 0; index < 16; index++) begin
      model_shift[index] = index == 0 ? 5'd10 : 5'd0;
      model_burst[index] = index == 0 ? 32'd1024 : 32'd0;
      model_credit[index] = '0;
      model_stamp[index] = '0;
    end
    for (int address = 0; address < 8192; address++) image[address] = '0;

    repeat (4) @(negedge engine_clk);
    engine_reset = 1'b0;

    // Power-up values
    $display("policers: power-up values");
    for (int index = 0; index < 16; index++) read_fields(index);
    settle();

    // Table words with bit 31 clear, so lookups report their fields
    for (int address = 0; address < 2048; address += 7) begin
      @(negedge engine_clk);
      table_write = 1'b1;
      table_address = 13'(address);
      table_data = {1'b0, 31'($urandom)};
      @(negedge engine_clk);
      table_write = 1'b0;
    end
    settle();

    // Directed arithmetic
    $display("policers: refill, pass and exceed");
    configure(1, 5'd0, 32'd5000, 32'd0, 32'd0);
    police(0, 1, 32'd100, 64);
    police(1, 1, 32'd50, 64);
    police(2, 1, 32'd150, 64);
    read_fields(1);
    settle();

    $display("policers: older stamp keeps the stored stamp");
    configure(2, 5'd2, 32'd100000, 32'd0, 32'd4000);
    police(3, 2, 32'd3999, 0);
    police(3, 2, 32'd2000, 10);
    police(0, 2, 32'd4400, 10);
    read_fields(2);
    configure(2, 5'd0, 32'hffff_ffff, 32'd0, 32'd1000);
    police(1, 2, 32'd1000 + 32'h8000_0000, 1);
    police(1, 2, 32'd1000 + 32'h7fff_ffff, 1);
    read_fields(2);
    settle();

    $display("policers: stamp wrap");
    configure(3, 5'd0, 32'd100000, 32'd0, 32'hffff_ff00);
    police(2, 3, 32'h0000_0010, 0);
    read_fields(3);
    settle();

    $display("policers: saturation at burst, with and without 32-bit overflow");
    configure(4, 5'd0, 32'd1000, 32'd900, 32'd0);
    police(0, 4, 32'd500, 0);
    configure(5, 5'd0, 32'hffff_ffff, 32'hf000_0000, 32'd0);
    police(1, 5, 32'h7fff_ffff, 0);
    read_fields(5);
    configure(6, 5'd0, 32'hffff_fff0, 32'hffff_ff00, 32'd0);
    police(2, 6, 32'h0000_0200, 1);
    read_fields(6);
    settle();

    $display("policers: frame longer than the credit");
    configure(7, 5'd3, 32'd10000, 32'd100, 32'd0);
    police(3, 7, 32'd80, 1518);
    police(3, 7, 32'd88, 111);
    police(3, 7, 32'd96, 110);
    read_fields(7);
    settle();

    $display("policers: every shift");
    for (int shift = 0; shift < 32; shift++) begin
      configure(8, 5'(shift), 32'hffff_ffff, 32'd0, 32'd0);
      police(shift % 4, 8, 32'h7654_3210, 1);
      read_fields(8);
    end
    settle();

    // Policer 0 with its configuration values
    $display("policers: policer 0 at its power-up setting");
    for (int frame = 0; frame < 40; frame++) police(frame % 4, 0, 32'(frame * 30000), 64);
    read_fields(0);
    settle();

    // Consecutive requests to one policer from every engine
    $display("policers: one policer from four engines in consecutive cycles");
    configure(9, 5'd4, 32'd3000, 32'd1500, 32'd0);
    force_policer(9, 600);
    settle();

    // Random mix
    $display("policers: random requests, lookups and host accesses");
    for (int index = 0; index < 16; index++)
      configure(index, 5'($urandom_range(0, 3)), 32'($urandom_range(0, 3000)),
                32'($urandom_range(0, 3000)), 32'd1000);
    run_random(20000, 40, 30, 3);

    // Host write and request in the same cycle
    $display("policers: host write and requests in the same cycle");
    same_cycle();

    // Reset rule
    $display("policers: engine reset");
    reset_rule();

    check(protocol_errors == 0, $sformatf("%0d grant protocol errors", protocol_errors));
    check(older_stamps > 20 && at_burst > 20 && passes > 200 && exceeds > 200,
          "too few updates of some outcome");
    finish_test();
  end

  // Random requests all on one policer
  task automatic force_policer(input int index, input int cycles);
    logic [3:0] granted;
    logic [31:0] stamp;
    stamp = 32'd20000;
    granted = '1;
    for (int step = 0; step < cycles; step++) begin
      @(negedge engine_clk);
      stamp = stamp + 32'($urandom_range(0, 30));
      for (int engine = 0; engine < 4; engine++) begin
        if (granted[engine]) begin
          request_valid[engine] = 1'b1;
          request_police[engine] = 1'b1;
          request_context[engine] = 4'($urandom);
          request_key[engine] = {12'($urandom), 4'(index)};
          request_stamp[engine] = stamp - 32'($urandom_range(0, 40));
          request_length[engine] = 11'($urandom_range(40, 400));
          request_seq[engine] = 6'($urandom);
        end
      end
      @(posedge engine_clk);
      granted = request_ready;
    end
    @(negedge engine_clk);
    request_valid = '0;
  endtask

  task automatic same_cycle();
    configure(10, 5'd0, 32'd100000, 32'd0, 32'd0);
    for (int trial = 0; trial < 8; trial++) begin
      @(negedge engine_clk);
      for (int engine = 0; engine < 4; engine++) begin
        request_valid[engine] = 1'b1;
        request_police[engine] = 1'b1;
        request_key[engine] = 16'd10;
        request_stamp[engine] = 32'd0;
        request_length[engine] = 11'd100;
        request_seq[engine] = 6'(trial * 4 + engine);
      end
      host_valid = 1'b1;
      host_write = 1'b1;
      host_address = 6'(4 * 10 + 2);
      host_write_data = 32'd250;
      @(negedge engine_clk);
      host_valid = 1'b0;
      host_write = 1'b0;
      while (request_valid != '0) begin
        logic [3:0] granted;
        @(posedge engine_clk);
        granted = request_ready;
        @(negedge engine_clk);
        request_valid = request_valid & ~granted;
      end
      settle();
    end
    read_fields(10);
    settle();
  endtask

  task automatic reset_rule();
    // Set every field, then reset in the middle of requests
    for (int index = 0; index < 16; index++)
      configure(index, 5'($urandom), $urandom, $urandom, $urandom);
    settle();
    police_percent = 60;
    lookup_percent = 20;
    host_percent = 0;
    random_on = 1'b1;
    repeat (200) @(negedge engine_clk);
    random_on = 1'b0;
    @(negedge engine_clk);
    engine_reset = 1'b1;
    request_valid = '0;

    // Nothing accepted in the last three cycles before reset answers
    flushing = 1'b1;
    repeat (2) begin
      @(posedge engine_clk);
      #1;
      check(response_valid === '0 && trace_valid === 1'b0 && host_done === 1'b0,
            "response, trace or host answer in reset");
    end
    repeat (10) @(negedge engine_clk);
    check(request_ready === '0, "request granted in reset");
    operations.delete();
    flushing = 1'b0;
    for (int index = 0; index < 16; index++) begin
      model_credit[index] = '0;
      model_stamp[index] = '0;
    end

    // Requests and a host read in the first cycle after reset
    engine_reset = 1'b0;
    request_valid[2] = 1'b1;
    request_police[2] = 1'b1;
    request_key[2] = 16'd5;
    request_stamp[2] = 32'd40;
    request_length[2] = 11'd0;
    @(posedge engine_clk);
    check(request_ready[2] === 1'b1, "police request in the first cycle after reset not granted");
    @(negedge engine_clk);
    request_valid = '0;
    settle();

    // Two requests on one policer in consecutive cycles while its stamp is
    // still unwritten, the second older than the first
    @(negedge engine_clk);
    for (int engine = 1; engine < 4; engine += 2) begin
      request_valid[engine] = 1'b1;
      request_police[engine] = 1'b1;
      request_key[engine] = 16'd6;
      request_stamp[engine] = engine == 3 ? 32'd5000 : 32'd4000;
      request_length[engine] = 11'd64;
      request_seq[engine] = 6'(engine);
    end
    while (request_valid != '0) begin
      logic [3:0] granted;
      @(posedge engine_clk);
      granted = request_ready;
      @(negedge engine_clk);
      request_valid = request_valid & ~granted;
    end
    settle();
    for (int index = 0; index < 16; index++) read_fields(index);
    settle();
  endtask

endmodule

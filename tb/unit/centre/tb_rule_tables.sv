// rule_tables unit testbench

`timescale 1ns / 1ps

module tb_rule_tables;

  localparam int LATENCY = 3;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  logic engine_clk = 1'b0;
  logic engine_reset = 1'b1;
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
  logic [3:0]       response_valid;
  logic [3:0][3:0]  response_context;
  logic [3:0][31:0] response_data;
  logic             host_write = 1'b0;
  logic             host_read = 1'b0;
  logic [12:0]      host_address = '0;
  logic [31:0]      host_data = '0;
  logic             host_read_valid;
  logic [31:0]      host_read_data;

  rule_tables #(
      .INIT_FILE(`RULES_FILE)
  ) dut (
      .engine_clk            (engine_clk),
      .engine_reset          (engine_reset),
      .policer_stamp_reset   (engine_reset),
      .table_request_valid   (request_valid),
      .table_request_ready   (request_ready),
      .table_request_context (request_context),
      .table_request_port    (request_port),
      .table_request_table   (request_table),
      .table_request_key     (request_key),
      .table_request_police  ('0),
      .table_request_length  ('0),
      .table_request_stamp   ('0),
      .table_request_seq     ('0),
      .table_response_valid  (response_valid),
      .table_response_context(response_context),
      .table_response_data   (response_data),
      .host_write            (host_write),
      .host_read             (host_read),
      .host_address          (host_address),
      .host_data             (host_data),
      .host_read_valid       (host_read_valid),
      .host_read_data        (host_read_data),
      .policer_host_valid    (1'b0),
      .policer_host_write    (1'b0),
      .policer_host_address  ('0),
      .policer_host_write_data('0)
  );

  // Reference copy of the tables
  logic [31:0] image [0:8191];

  function automatic logic [31:0] expected_result(input logic [2:0] table_number,
                                                  input logic [15:0] key, input int port);
    logic [31:0] word;
    logic hit;
    word = image[{table_number, key[9:0]}];
    hit = word[31] && word[30:25] == key[15:10];
    return {hit, word[30:16], hit && word[17 + port], 3'b000, word[11:0]};
  endfunction

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // Expected responses per engine, in request order
  typedef struct {
    logic [3:0]  context_number;
    logic [31:0] result;
    longint      due;
  } expectation_t;

  expectation_t pending[4][$];
  expectation_t host_pending[$];

  // Outcome counts, so a run that never hits or never denies fails
  int hits = 0;
  int allowed = 0;
  int denied = 0;
  int tag_mismatches = 0;
  int invalid_words = 0;
  int host_reads_checked = 0;

  // Stimulus controls
  int  request_percent = 50;
  int  host_percent = 0;
  bit  directed = 1'b0;
  int  grants_per_engine[4];
  int  protocol_errors = 0;

  // Random lookup: a valid word with its tag, a valid word with another tag,
  // or any word
  int valid_addresses[$];

  task automatic pick_lookup(output logic [2:0] table_number, output logic [15:0] key);
    logic [12:0] address;
    logic [31:0] word;
    int choice;
    choice = $urandom_range(0, 3);
    if (choice < 3 && valid_addresses.size() != 0)
      address = 13'(valid_addresses[$urandom_range(0, valid_addresses.size() - 1)]);
    else address = 13'($urandom);
    word = image[address];
    table_number = address[12:10];
    key = {choice < 2 ? word[30:25] : 6'($urandom), address[9:0]};
  endtask

  // Drive requests and follow the grants
  always @(posedge engine_clk) begin
    int grant_count;
    logic [2:0] table_number;
    logic [15:0] key;

    grant_count = 0;
    for (int engine = 0; engine < 4; engine++) begin
      if (request_ready[engine]) begin
        grant_count++;
        if (!request_valid[engine]) protocol_errors++;
      end
    end
    if (grant_count > 1 || (grant_count > 0 && (host_write || host_read || engine_reset)))
      protocol_errors++;

    if (host_read && !host_write && !engine_reset) begin
      expectation_t entry;
      entry.context_number = '0;
      entry.result = image[host_address];
      entry.due = cycle + LATENCY;
      host_pending.push_back(entry);
    end

    for (int engine = 0; engine < 4; engine++) begin
      if (request_valid[engine] && request_ready[engine]) begin
        expectation_t entry;
        logic [31:0] word;
        int ingress;

        ingress = 2 * engine + int'(request_port[engine]);
        entry.context_number = request_context[engine];
        entry.result = expected_result(request_table[engine], request_key[engine], ingress);
        entry.due = cycle + LATENCY;
        pending[engine].push_back(entry);
        grants_per_engine[engine]++;

        word = image[{request_table[engine], request_key[engine][9:0]}];
        if (!word[31]) invalid_words++;
        else if (word[30:25] != request_key[engine][15:10]) tag_mismatches++;
        else begin
          hits++;
          if (entry.result[15]) allowed++;
          else denied++;
        end
      end
    end

    if (host_write && !engine_reset) image[host_address] = host_data;

    if (!directed) begin
      for (int engine = 0; engine < 4; engine++) begin
        if (!request_valid[engine] || request_ready[engine]) begin
          request_valid[engine] <= !engine_reset && $urandom_range(0, 99) < request_percent;
          request_context[engine] <= 4'($urandom);
          request_port[engine] <= 1'($urandom);
          pick_lookup(table_number, key);
          request_table[engine] <= table_number;
          request_key[engine] <= key;
        end
      end
      host_write <= !engine_reset && $urandom_range(0, 99) < host_percent;
      host_read <= !engine_reset && $urandom_range(0, 99) < host_percent;
      host_address <= 13'($urandom);
      host_data <= $urandom;
    end
  end

  // Check responses
  bit flushing = 1'b0;

  always @(posedge engine_clk) begin
    if (!flushing) for (int engine = 0; engine < 4; engine++) begin
      if (response_valid[engine]) begin
        if (pending[engine].size() == 0) begin
          check(1'b0, $sformatf("engine %0d: response with nothing outstanding", engine));
        end else begin
          expectation_t entry;
          entry = pending[engine].pop_front();
          check(response_context[engine] == entry.context_number && response_data[engine] == entry.result
                && cycle == entry.due,
                $sformatf("engine %0d: got context %0d R %08h at %0d, expected %0d %08h at %0d",
                          engine, response_context[engine], response_data[engine], cycle,
                          entry.context_number, entry.result, entry.due));
        end
      end else if (pending[engine].size() != 0 && pending[engine][0].due < cycle) begin
        check(1'b0, $sformatf("engine %0d: response missing", engine));
        void'(pending[engine].pop_front());
      end
    end
  end

  // Check host reads
  always @(posedge engine_clk) begin
    if (!flushing) begin
      if (host_read_valid) begin
        if (host_pending.size() == 0) check(1'b0, "host read data with no read outstanding");
        else begin
          expectation_t entry;
          entry = host_pending.pop_front();
          check(host_read_data == entry.result && cycle == entry.due,
                $sformatf("host read: got %08h at %0d, expected %08h at %0d", host_read_data, cycle,
                          entry.result, entry.due));
          host_reads_checked++;
        end
      end else if (host_pending.size() != 0 && host_pending[0].due < cycle) begin
        check(1'b0, "host read data missing");
        void'(host_pending.pop_front());
      end
    end
  end

  // Directed lookup from one engine, waiting for its grant
  task automatic lookup(input int engine, input int port, input logic [2:0] table_number,
                        input logic [15:0] key);
    @(negedge engine_clk);
    request_valid[engine] = 1'b1;
    request_port[engine] = 1'(port);
    request_context[engine] = 4'(port + 3);
    request_table[engine] = table_number;
    request_key[engine] = key;
    do @(posedge engine_clk); while (!request_ready[engine]);
    @(negedge engine_clk);
    request_valid[engine] = 1'b0;
  endtask

  task automatic host_store(input logic [12:0] address, input logic [31:0] data);
    @(negedge engine_clk);
    host_write = 1'b1;
    host_address = address;
    host_data = data;
    @(negedge engine_clk);
    host_write = 1'b0;
  endtask

  task automatic host_fetch(input logic [12:0] address);
    @(negedge engine_clk);
    host_read = 1'b1;
    host_address = address;
    @(negedge engine_clk);
    host_read = 1'b0;
  endtask

  task automatic settle();
    repeat (LATENCY + 2) @(posedge engine_clk);
    for (int engine = 0; engine < 4; engine++)
      check(pending[engine].size() == 0, $sformatf("engine %0d: responses left over", engine));
    check(host_pending.size() == 0, "host reads left over");
  endtask

  task automatic run_random(input int cycles, input int percent, input int host);
    directed = 1'b0;
    request_percent = percent;
    host_percent = host;
    repeat (cycles) @(posedge engine_clk);
    request_percent = 0;
    host_percent = 0;
    repeat (4) @(posedge engine_clk);
    @(negedge engine_clk);
    directed = 1'b1;
    request_valid = '0;
    host_write = 1'b0;
    host_read = 1'b0;
    settle();
  endtask

  initial begin
    int grants_before[4];
    int missing;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(`RULES_FILE, image);
    missing = 0;
    for (int address = 0; address < 8192; address++)
      if ($isunknown(image[address])) missing++;
    $display("rule tables: seed %0d, image %s", seed, `RULES_FILE);
    check(missing == 0, $sformatf("%0d words of the rule image could not be read", missing));
    for (int address = 0; address < 8192; address++)
      if (image[address][31]) valid_addresses.push_back(address);
    $display("rule tables: %0d valid words in the image", valid_addresses.size());

    directed = 1'b1;
    repeat (4) @(posedge engine_clk);
    @(negedge engine_clk);
    engine_reset = 1'b0;

    // Random lookups from all engines
    $display("rule tables: random lookups at half rate");
    run_random(4000, 50, 0);

    $display("rule tables: every engine requesting every cycle");
    for (int engine = 0; engine < 4; engine++) grants_before[engine] = grants_per_engine[engine];
    run_random(4000, 100, 0);
    for (int engine = 0; engine < 4; engine++)
      check(grants_per_engine[engine] - grants_before[engine] >= 990,
            $sformatf("engine %0d got %0d grants of 4000 cycles", engine,
                      grants_per_engine[engine] - grants_before[engine]));

    $display("rule tables: host reads and writes among the lookups");
    run_random(4000, 80, 5);

    // Directed entries
    $display("rule tables: directed hit, miss, tag mismatch and port mask");
    host_store({3'd2, 10'd80}, {1'b1, 6'h15, 8'b1010_0101, 1'b0, 4'h0, 12'h123});
    host_store({3'd5, 10'd7}, {1'b0, 6'h01, 8'hff, 1'b1, 4'h0, 12'h044});
    host_store({3'd7, 10'd1023}, {1'b1, 6'h3f, 8'hff, 1'b1, 4'h0, 12'hfff});
    host_store({3'd0, 10'd0}, {1'b1, 6'h00, 8'h00, 1'b0, 4'h0, 12'h010});
    for (int port = 0; port < 8; port++) lookup(port / 2, port % 2, 3'd2, {6'h15, 10'd80});
    lookup(0, 0, 3'd2, {6'h14, 10'd80});
    lookup(1, 1, 3'd5, {6'h01, 10'd7});
    lookup(3, 1, 3'd7, 16'hffff);
    lookup(2, 0, 3'd0, 16'h0000);
    host_fetch({3'd2, 10'd80});
    host_fetch({3'd7, 10'd1023});
    settle();

    // Reset in mid-traffic
    $display("rule tables: engine reset in mid-traffic");
    directed = 1'b0;
    request_percent = 100;
    repeat (500) @(posedge engine_clk);
    @(negedge engine_clk);
    engine_reset = 1'b1;
    flushing = 1'b1;
    repeat (3) begin
      @(negedge engine_clk);
      check(request_ready == '0 && response_valid == '0, "transfer during reset");
    end
    for (int engine = 0; engine < 4; engine++) pending[engine].delete();
    host_pending.delete();
    flushing = 1'b0;
    directed = 1'b1;
    request_valid = '0;
    host_write = 1'b0;
    host_read = 1'b0;
    repeat (10) @(negedge engine_clk);
    check(response_valid == '0, "response after reset for a request from before it");
    engine_reset = 1'b0;
    request_valid[1] = 1'b1;
    request_port[1] = 1'b0;
    request_context[1] = 4'd9;
    request_table[1] = 3'd7;
    request_key[1] = 16'hffff;
    @(posedge engine_clk);
    #1 check(request_valid[1] && pending[1].size() == 1, "lookup in the first cycle after reset not taken");
    @(negedge engine_clk);
    request_valid[1] = 1'b0;
    settle();
    run_random(2000, 60, 2);

    // Summary
    $display("rule tables: %0d hits (%0d allowed, %0d denied), %0d tag mismatches, %0d invalid words",
             hits, allowed, denied, tag_mismatches, invalid_words);
    $display("rule tables: %0d host reads checked", host_reads_checked);
    check(hits > 100 && allowed > 50 && denied > 50 && tag_mismatches > 100 && invalid_words > 100
          && host_reads_checked > 50, "too few lookups of some outcome");
    check(protocol_errors == 0, $sformatf("%0d grant protocol errors", protocol_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

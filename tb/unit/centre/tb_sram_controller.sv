// sram_controller unit testbench

`timescale 1ns / 1ps

module tb_sram_controller;

  localparam int DRAIN_TIMEOUT = 64;
  localparam int ADDRESSES = 64;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  // Clocks
  // engine_clk runs 150 ppm slow, so its phase against sram_clk drifts.
  logic engine_clk = 1'b0;
  logic sram_clk = 1'b0;
  longint sram_cycle = 0;

  always #(6.25 * 1.00015) engine_clk = ~engine_clk;
  always #5.0 sram_clk = ~sram_clk;
  always @(posedge sram_clk) sram_cycle <= sram_cycle + 1;

  // Design under test
  logic             engine_reset = 1'b1;
  logic             sram_reset = 1'b1;
  logic             drain_request = 1'b0;
  logic             drain_done;
  logic             clear_request = 1'b1;
  logic             clear_busy;
  logic             engine_drain_request = 1'b0;
  logic             engine_drain_done;

  logic [3:0]       request_valid = '0;
  logic [3:0]       request_ready;
  logic [3:0]       request_write = '0;
  logic [3:0][16:0] request_address = '0;
  logic [3:0][31:0] request_data = '0;
  logic [3:0][3:0]  request_tag = '0;
  logic [3:0]       response_valid;
  logic [3:0][3:0]  response_tag;
  logic [3:0][31:0] response_data;
  logic [3:0]       response_error;

  logic [18:0] sram_addr;
  logic [35:0] sram_dq_out;
  logic [35:0] sram_dq_in;
  logic        sram_dq_drive_next;
  logic [3:0]  sram_bw_n;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        sram_adv_ld_n;
  logic        sram_oe_n;
  logic        sram_pin_clk;
  wire  [35:0] sram_dq;

  sram_controller #(
      .IO_REGISTERS(1'b0)
  ) dut (
      .engine_clk          (engine_clk),
      .engine_reset        (engine_reset),
      .sram_clk            (sram_clk),
      .sram_reset          (sram_reset),
      .sram_request_valid  (request_valid),
      .sram_request_ready  (request_ready),
      .sram_request_write  (request_write),
      .sram_request_address(request_address),
      .sram_request_data   (request_data),
      .sram_request_tag    (request_tag),
      .sram_response_valid (response_valid),
      .sram_response_tag   (response_tag),
      .sram_response_data  (response_data),
      .sram_response_error (response_error),
      .sram_drain_request  (drain_request),
      .sram_drain_done     (drain_done),
      .engine_drain_request(engine_drain_request),
      .engine_drain_done   (engine_drain_done),
      .sram_clear_request  (clear_request),
      .sram_clear_busy     (clear_busy),
      .host_request_valid  (1'b0),
      .sram_addr           (sram_addr),
      .sram_dq_out         (sram_dq_out),
      .sram_dq_drive_next  (sram_dq_drive_next),
      .sram_dq_in          (sram_dq_in),
      .sram_bw_n           (sram_bw_n),
      .sram_ce_n           (sram_ce_n),
      .sram_we_n           (sram_we_n),
      .sram_adv_ld_n       (sram_adv_ld_n),
      .sram_oe_n           (sram_oe_n)
  );

  // SRAM at the pins
  tristate_pad #(
      .WIDTH(36)
  ) data_pads (
      .clk       (sram_clk),
      .reset     (sram_reset),
      .drive_next(sram_dq_drive_next),
      .out       (sram_dq_out),
      .in        (sram_dq_in),
      .pad       (sram_dq)
  );

  sram_clock_out clock_out (
      .clk(sram_clk),
      .pad(sram_pin_clk)
  );

  centre_sram_model sram (
      .clk       (sram_pin_clk),
      .address   (sram_addr),
      .dq        (sram_dq),
      .bw_n      (sram_bw_n),
      .ce_n      (sram_ce_n),
      .we_n      (sram_we_n),
      .adv_ld_n  (sram_adv_ld_n),
      .oe_n      (sram_oe_n),
      .fpga_drive(|data_pads.driving),
      .checking  (!sram_reset)
  );

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Reference contents
  // Every engine has its own region, so a read expects the last write of its
  // own engine that was accepted before it.
  function automatic logic [31:0] initial_word(input logic [18:0] address);
    return 32'(address) * 32'h9e37_79b1 + 32'h0bad_cafe;
  endfunction

  function automatic logic [35:0] with_parity(input logic [31:0] data);
    return {^data[31:24], ^data[23:16], ^data[15:8], ^data[7:0], data};
  endfunction

  // Addresses used by the engines, spread over the flow and host tables
  function automatic logic [16:0] engine_address(input int index);
    return {1'(index & 1), 16'(index * 1237)};
  endfunction

  logic [31:0] reference [4][ADDRESSES];
  bit          corrupted [4][ADDRESSES];

  // Expected responses per engine, in request order
  typedef struct {
    logic [3:0]  tag;
    logic [31:0] data;
    bit          error;
    realtime     accepted;
  } expectation_t;

  expectation_t pending[4][$];
  bit [15:0]    outstanding[4];

  // Outcome counts
  int reads_done = 0;
  int writes_accepted = 0;
  int parity_errors_seen = 0;
  int reset_errors_seen = 0;
  int protocol_errors = 0;

  realtime shortest_read = 1.0e9;
  realtime longest_read = 0.0;

  // Stimulus controls
  int  request_percent = 0;
  int  write_percent = 50;
  bit  reset_window = 1'b0;
  bit  directed = 1'b0;
  bit  engine_resetting = 1'b0;
  bit  sram_closed = 1'b0;

  // Drive requests from the four engines
  always @(posedge engine_clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      int index;

      // the request taken at this edge
      if (request_valid[engine] && request_ready[engine]) begin
        index = -1;
        for (int slot = 0; slot < ADDRESSES; slot++)
          if (engine_address(slot) == request_address[engine]) index = slot;
        if (request_write[engine]) begin
          reference[engine][index] = request_data[engine];
          corrupted[engine][index] = 1'b0;
          writes_accepted++;
        end else begin
          expectation_t entry;
          entry.tag = request_tag[engine];
          entry.data = reference[engine][index];
          entry.error = corrupted[engine][index];
          entry.accepted = $realtime;
          pending[engine].push_back(entry);
          outstanding[engine][request_tag[engine]] = 1'b1;
        end
      end
      if (request_ready[engine] && (engine_reset || engine_resetting || sram_closed))
        protocol_errors++;

      // the next request
      if (engine_reset) request_valid[engine] <= 1'b0;
      else if (!directed && (!request_valid[engine] || request_ready[engine])) begin
        logic       write;
        logic [3:0] tag;
        int         free_tags;

        free_tags = 0;
        tag = '0;
        for (int context_number = 0; context_number < 16; context_number++)
          if (!outstanding[engine][context_number]
              && !(request_valid[engine] && request_ready[engine] && !request_write[engine]
                   && request_tag[engine] == 4'(context_number))) begin
            free_tags++;
            if ($urandom_range(0, free_tags - 1) == 0) tag = 4'(context_number);
          end
        write = $urandom_range(0, 99) < write_percent || free_tags == 0;
        request_valid[engine] <= $urandom_range(0, 99) < request_percent;
        request_write[engine] <= write;
        request_address[engine] <= engine_address($urandom_range(0, ADDRESSES - 1));
        request_data[engine] <= $urandom;
        request_tag[engine] <= tag;
      end
    end
  end

  // Check responses
  bit reset_at_last_edge = 1'b1;

  // A response in the cycle after a reset edge is an error. The engine
  // discards the responses that meet the first cycles of its reset, so they
  // are not checked.
  always @(posedge engine_clk) begin
    reset_at_last_edge <= engine_reset;
    for (int engine = 0; engine < 4; engine++) begin
      if (response_valid[engine] && reset_at_last_edge)
        check(1'b0, $sformatf("engine %0d: response during its reset", engine));
      else if (response_valid[engine] && !engine_resetting) begin
        if (pending[engine].size() == 0) begin
          check(1'b0, $sformatf("engine %0d: response for tag %0d with no read outstanding",
                                engine, response_tag[engine]));
        end else begin
          expectation_t entry;
          entry = pending[engine].pop_front();
          outstanding[engine][entry.tag] = 1'b0;
          if (response_error[engine] && reset_window && response_tag[engine] == entry.tag) begin
            reset_errors_seen++;
            passed++;
          end else begin
            check(response_tag[engine] == entry.tag && response_error[engine] == entry.error
                  && (entry.error || response_data[engine] == entry.data),
                  $sformatf("engine %0d: got tag %0d data %08h error %0d, expected %0d %08h %0d",
                            engine, response_tag[engine], response_data[engine],
                            response_error[engine], entry.tag, entry.data, entry.error));
            if (entry.error) parity_errors_seen++;
            reads_done++;
            if ($realtime - entry.accepted > longest_read) longest_read = $realtime - entry.accepted;
            if ($realtime - entry.accepted < shortest_read) shortest_read = $realtime - entry.accepted;
          end
        end
      end
    end
  end

  // Wait until every request has been taken and every read answered
  task automatic settle(input string phase);
    int waited;
    waited = 0;
    while (waited < 2000 && (request_valid != '0 || pending[0].size() + pending[1].size()
                             + pending[2].size() + pending[3].size() != 0)) begin
      @(posedge engine_clk);
      waited++;
    end
    check(waited < 2000, $sformatf("%s: requests left waiting or unanswered", phase));
    repeat (30) @(posedge sram_clk);
  endtask

  task automatic run(input int cycles, input int percent, input int writes);
    request_percent = percent;
    write_percent = writes;
    repeat (cycles) @(posedge engine_clk);
    request_percent = 0;
  endtask

  // Compare the SRAM with the reference
  task automatic compare_memory(input string phase);
    int mismatches;
    mismatches = 0;
    for (int engine = 0; engine < 4; engine++)
      for (int index = 0; index < ADDRESSES; index++)
        if (!corrupted[engine][index]
            && sram.memory[{2'(engine), engine_address(index)}] !== with_parity(reference[engine][index])) begin
          if (mismatches == 0)
            $display("%s: engine %0d address %05h holds %09h, expected %08h", phase, engine,
                     engine_address(index), sram.memory[{2'(engine), engine_address(index)}],
                     reference[engine][index]);
          mismatches++;
        end
    check(mismatches == 0, $sformatf("%s: %0d SRAM words differ from the reference", phase, mismatches));
  endtask

  // Drain and reset the SRAM domain as the clock and reset unit does
  task automatic sram_domain_reset(output int drain_cycles);
    @(posedge sram_clk);
    drain_request <= 1'b1;
    drain_cycles = 0;
    while (!drain_done && drain_cycles < DRAIN_TIMEOUT) begin
      @(posedge sram_clk);
      drain_cycles++;
    end
    check(drain_done, $sformatf("drain not done within %0d cycles", DRAIN_TIMEOUT));
    check(sram.deselect_run >= 3, $sformatf("CE_n high for only %0d edges before drain done",
                                            sram.deselect_run));
    sram_closed = 1'b1;
    sram_reset <= 1'b1;
    @(posedge sram_clk);
    drain_request <= 1'b0;
    repeat (16) @(posedge sram_clk);
    sram_reset <= 1'b0;
    sram_closed = 1'b0;
  endtask

  // Reset the engine domain, with the drain as clock_reset does it or alone
  task automatic engine_domain_reset(input bit drain, output int drain_cycles);
    drain_cycles = 0;
    if (drain) begin
      @(posedge sram_clk);
      engine_drain_request <= 1'b1;
      while (!engine_drain_done && drain_cycles < DRAIN_TIMEOUT) begin
        @(posedge sram_clk);
        drain_cycles++;
      end
      check(engine_drain_done, $sformatf("engine drain not done within %0d cycles", DRAIN_TIMEOUT));
    end
    @(negedge engine_clk);
    engine_reset = 1'b1;
    engine_resetting = 1'b1;
    @(posedge sram_clk);
    engine_drain_request <= 1'b0;
    repeat (16) @(posedge engine_clk);
    clear_engines();
    @(negedge engine_clk);
    engine_reset = 1'b0;
    engine_resetting = 1'b0;
  endtask

  // Take the contents back from the SRAM after queued writes were dropped
  task automatic reload_reference();
    for (int engine = 0; engine < 4; engine++)
      for (int index = 0; index < ADDRESSES; index++) begin
        logic [35:0] word;
        word = sram.memory[{2'(engine), engine_address(index)}];
        reference[engine][index] = word[31:0];
        corrupted[engine][index] = word[35:32] != with_parity(word[31:0])[35:32];
      end
  endtask

  // Clear the engines' expectations as their reset does
  task automatic clear_engines();
    for (int engine = 0; engine < 4; engine++) begin
      pending[engine].delete();
      outstanding[engine] = '0;
    end
  endtask

  initial begin
    int drain_cycles;
    int longest_drain;
    int undefined_before;
    int errors_before;
    longint cycles_before;
    int operations;

    longest_drain = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("sram controller: seed %0d", seed);

    // Clear after power-up
    // The SRAM starts with random words and bad parity. A read that engine 0
    // sends during the clear must wait for it and return zero.
    $display("sram controller: SRAM clear after power-up");
    for (int address = 0; address < 524288; address++)
      sram.memory[address] = {4'($urandom), 32'($urandom)} ^ 36'h8_0000_0000;
    for (int engine = 0; engine < 4; engine++)
      for (int index = 0; index < ADDRESSES; index++) begin
        reference[engine][index] = '0;
        corrupted[engine][index] = 1'b0;
      end
    repeat (20) @(posedge sram_clk);
    sram_reset <= 1'b0;
    cycles_before = sram_cycle;
    @(posedge sram_clk);
    clear_request <= 1'b0;
    @(negedge engine_clk);
    engine_reset = 1'b0;
    directed = 1'b1;
    repeat (40) @(negedge engine_clk);
    request_valid[0] = 1'b1;
    request_write[0] = 1'b0;
    request_address[0] = engine_address(3);
    request_tag[0] = 4'd7;
    do @(posedge engine_clk); while (!request_ready[0]);
    @(negedge engine_clk);
    request_valid[0] = 1'b0;
    directed = 1'b0;
    while (clear_busy && sram_cycle - cycles_before < 600000) @(posedge sram_clk);
    $display("sram controller: clear took %0d SRAM cycles", sram_cycle - cycles_before);
    check(!clear_busy, "SRAM clear not done within 600,000 cycles");
    settle("clear");
    check(sram.writes == 524288, $sformatf("the clear wrote %0d words", sram.writes));
    begin
      int dirty;
      dirty = 0;
      for (int address = 0; address < 524288; address++)
        if (sram.memory[address] !== 36'd0) dirty++;
      check(dirty == 0, $sformatf("%0d SRAM words not cleared", dirty));
    end

    // Load a known pattern for the tests below
    for (int address = 0; address < 524288; address++)
      sram.memory[address] = with_parity(initial_word(19'(address)));
    for (int engine = 0; engine < 4; engine++)
      for (int index = 0; index < ADDRESSES; index++)
        reference[engine][index] = initial_word({2'(engine), engine_address(index)});

    // Round trip of a lone read
    $display("sram controller: lone reads from each engine");
    shortest_read = 1.0e9;
    longest_read = 0.0;
    directed = 1'b1;
    for (int round = 0; round < 40; round++) begin
      int engine;
      engine = round % 4;
      @(negedge engine_clk);
      request_valid[engine] = 1'b1;
      request_write[engine] = 1'b0;
      request_address[engine] = engine_address(round);
      request_tag[engine] = 4'(round);
      do @(posedge engine_clk); while (!request_ready[engine]);
      @(negedge engine_clk);
      request_valid[engine] = 1'b0;
      settle("lone reads");
    end
    directed = 1'b0;
    $display("sram controller: read round trip %0.1f to %0.1f ns from request to response",
             shortest_read, longest_read);
    check(longest_read <= 200.0, "a lone read took more than 200 ns");

    // Random traffic
    $display("sram controller: reads and writes from four engines with random gaps");
    run(5000, 40, 50);
    settle("random traffic");
    compare_memory("random traffic");

    $display("sram controller: four engines requesting every cycle");
    cycles_before = sram_cycle;
    operations = sram.reads + sram.writes;
    run(5000, 100, 30);
    operations = sram.reads + sram.writes - operations;
    $display("sram controller: %0d operations in %0d SRAM cycles", operations,
             sram_cycle - cycles_before);
    check(operations > (sram_cycle - cycles_before) * 6 / 10,
          "fewer than 0.6 operations per SRAM cycle at full load");
    settle("full rate");
    compare_memory("full rate");

    // Parity errors
    $display("sram controller: parity error injection");
    errors_before = parity_errors_seen;
    for (int engine = 0; engine < 4; engine++)
      for (int index = engine; index < ADDRESSES; index += 5) begin
        logic [18:0] address;
        logic [35:0] flip;
        address = {2'(engine), engine_address(index)};
        flip = 36'd1 << $urandom_range(0, 35);
        sram.memory[address] = sram.memory[address] ^ flip;
        corrupted[engine][index] = 1'b1;
      end
    run(3000, 60, 20);
    settle("parity");
    check(parity_errors_seen - errors_before > 20,
          $sformatf("only %0d parity errors reported", parity_errors_seen - errors_before));

    // SRAM reset with writes in flight
    $display("sram controller: drain and SRAM reset with writes in flight");
    for (int round = 0; round < 8; round++) begin
      undefined_before = sram.undefined_writes;
      request_percent = 100;
      write_percent = 70;
      repeat (200 + $urandom_range(0, 50)) @(posedge engine_clk);
      reset_window = 1'b1;
      sram_domain_reset(drain_cycles);
      check(sram.undefined_writes == undefined_before, "a write with undefined data reached the SRAM");
      @(posedge sram_clk);
      request_percent = 0;
      settle("SRAM reset");
      reset_window = 1'b0;
      compare_memory("SRAM reset");
      if (drain_cycles > longest_drain) longest_drain = drain_cycles;
    end
    $display("sram controller: longest drain %0d SRAM cycles", longest_drain);

    // SRAM reset without a drain, as after a drain timeout
    // Reads only, so no write is cut. Every read outstanding at the reset must
    // end with an error.
    $display("sram controller: SRAM reset without a drain, reads outstanding");
    for (int round = 0; round < 4; round++) begin
      errors_before = reset_errors_seen;
      request_percent = 100;
      write_percent = 0;
      repeat (100 + $urandom_range(0, 20)) @(posedge engine_clk);
      reset_window = 1'b1;
      @(posedge sram_clk);
      sram_reset <= 1'b1;
      repeat (16) @(posedge sram_clk);
      sram_reset <= 1'b0;
      request_percent = 0;
      settle("SRAM reset without a drain");
      reset_window = 1'b0;
      check(reset_errors_seen > errors_before, "no read ended with an error by the SRAM reset");
    end
    $display("sram controller: %0d reads ended with an error by the SRAM reset", reset_errors_seen);

    // SRAM reset while the engines are in reset
    $display("sram controller: SRAM reset while the engines are in reset");
    request_percent = 100;
    write_percent = 50;
    repeat (200) @(posedge engine_clk);
    fork
      engine_domain_reset(1'b1, drain_cycles);
      begin
        repeat (2) @(posedge engine_clk);
        while (!engine_reset) @(posedge engine_clk);
        sram_domain_reset(drain_cycles);
      end
    join
    run(1000, 60, 50);
    settle("after both resets");
    compare_memory("after both resets");

    // Engine reset with its drain
    // Requests keep coming up to the drain and start again in the first cycle
    // after the reset. The queued writes must all reach the SRAM, and no read
    // from before the reset may be answered after it.
    $display("sram controller: engine drain and reset with requests queued");
    longest_drain = 0;
    for (int round = 0; round < 8; round++) begin
      request_percent = 100;
      write_percent = 30;
      repeat (300 + $urandom_range(0, 30)) @(posedge engine_clk);
      engine_domain_reset(1'b1, drain_cycles);
      if (drain_cycles > longest_drain) longest_drain = drain_cycles;
      repeat (500) @(posedge engine_clk);
      request_percent = 0;
      settle("engine reset");
      compare_memory("engine reset");
    end
    $display("sram controller: longest engine drain %0d SRAM cycles", longest_drain);

    // Engine reset without its drain, as after a drain timeout
    // Queued requests are lost, so the reference is taken back from the SRAM.
    // No read from before the reset may be answered after it.
    $display("sram controller: engine reset without a drain");
    for (int round = 0; round < 8; round++) begin
      request_percent = 100;
      write_percent = 30;
      repeat (300 + $urandom_range(0, 30)) @(posedge engine_clk);
      engine_domain_reset(1'b0, drain_cycles);
      request_percent = 0;
      repeat (40) @(posedge engine_clk);
      reload_reference();
      run(500, 100, 30);
      settle("engine reset without a drain");
      compare_memory("engine reset without a drain");
    end

    // Summary
    $display("sram controller: %0d reads checked, %0d writes, %0d parity errors, %0d reset errors",
             reads_done, writes_accepted, parity_errors_seen, reset_errors_seen);
    check(sram.contentions == 0, $sformatf("%0d bus contentions at the SRAM", sram.contentions));
    check(sram.undefined_controls == 0, $sformatf("%0d undefined control or address samples",
                                                  sram.undefined_controls));
    check(sram.bursts == 0, "ADV/LD_n high on a selected cycle");
    check(protocol_errors == 0, $sformatf("%0d requests accepted during a reset", protocol_errors));
    check(reads_done > 10000, "too few reads checked");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

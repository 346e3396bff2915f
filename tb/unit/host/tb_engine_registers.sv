// Engine register block testbench

`timescale 1ns / 1ps

module tb_engine_registers;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  logic   clk = 1'b0;
  logic   reset = 1'b1;
  longint cycle = 0;

  always #6.25 clk = ~clk;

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
  logic [3:0]       halt_request = '0;
  logic [3:0][15:0] context_busy = '0;
  logic [3:0][15:0] fault_count = '0;
  logic             store_write;
  logic [9:0]       store_address;
  logic [143:0]     store_data;
  logic             table_host_write;
  logic             table_host_read;
  logic [12:0]      table_host_address;
  logic [31:0]      table_host_data;
  logic             table_host_read_valid = 1'b0;
  logic [31:0]      table_host_read_data = '0;
  logic             counter_host_valid;
  logic             counter_host_ready = 1'b0;
  logic             counter_host_clear;
  logic [11:0]      counter_host_index;
  logic             counter_host_done = 1'b0;
  logic [63:0]      counter_host_value = '0;
  logic             counter_ecc_double = 1'b0;
  logic [11:0]      counter_ecc_double_index = '0;
  logic [15:0]      counter_ecc_single_count = '0;
  logic             counter_update_overflow = 1'b0;
  logic             policer_host_valid;
  logic             policer_host_write;
  logic [5:0]       policer_host_address;
  logic [31:0]      policer_host_write_data;
  logic             policer_host_done = 1'b0;
  logic [31:0]      policer_host_read_data = '0;
  logic [3:0]       host_lock_valid;
  logic [3:0]       host_lock_ready = '0;
  logic [3:0][1:0]  host_lock_operation;
  logic [3:0][31:0] host_lock_value;
  logic [3:0]       host_lock_answer_valid = '0;
  logic [3:0]       host_lock_answer_error = '0;
  logic [3:0][31:0] host_lock_answer_data = '0;
  logic [3:0]       host_lock_write_done = '0;
  logic             hash_key_write;
  logic [6:0]       hash_key_address;
  logic [31:0]      hash_key_data;
  logic             counter_error_event;
  logic             engine_fault_event;

  engine_registers dut (
      .clk                     (clk),
      .reset                   (reset),
      .bus_start               (bus_start),
      .bus_write               (bus_write),
      .bus_address             (bus_address),
      .bus_write_data          (bus_write_data),
      .bus_done                (bus_done),
      .bus_read_data           (bus_read_data),
      .bus_not_ready           (bus_not_ready),
      .bus_error               (bus_error),
      .halt_request            (halt_request),
      .context_busy            (context_busy),
      .fault_count             (fault_count),
      .store_write             (store_write),
      .store_address           (store_address),
      .store_data              (store_data),
      .table_host_write        (table_host_write),
      .table_host_read         (table_host_read),
      .table_host_address      (table_host_address),
      .table_host_data         (table_host_data),
      .table_host_read_valid   (table_host_read_valid),
      .table_host_read_data    (table_host_read_data),
      .counter_host_valid      (counter_host_valid),
      .counter_host_ready      (counter_host_ready),
      .counter_host_clear      (counter_host_clear),
      .counter_host_index      (counter_host_index),
      .counter_host_done       (counter_host_done),
      .counter_host_value      (counter_host_value),
      .counter_ecc_double      (counter_ecc_double),
      .counter_ecc_double_index(counter_ecc_double_index),
      .counter_ecc_single_count(counter_ecc_single_count),
      .counter_update_overflow (counter_update_overflow),
      .policer_host_valid      (policer_host_valid),
      .policer_host_write      (policer_host_write),
      .policer_host_address    (policer_host_address),
      .policer_host_write_data (policer_host_write_data),
      .policer_host_done       (policer_host_done),
      .policer_host_read_data  (policer_host_read_data),
      .host_lock_valid         (host_lock_valid),
      .host_lock_ready         (host_lock_ready),
      .host_lock_operation     (host_lock_operation),
      .host_lock_value         (host_lock_value),
      .host_lock_answer_valid  (host_lock_answer_valid),
      .host_lock_answer_error  (host_lock_answer_error),
      .host_lock_answer_data   (host_lock_answer_data),
      .host_lock_write_done    (host_lock_write_done),
      .hash_key_write          (hash_key_write),
      .hash_key_address        (hash_key_address),
      .hash_key_data           (hash_key_data),
      .counter_error_event     (counter_error_event),
      .engine_fault_event      (engine_fault_event)
  );

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 60) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_test();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine registers: failed");
    $finish;
  endtask

  // Register bus master: status 0 ok, 1 error, 2 not ready
  int last_latency = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    bus_start = 1'b1;
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
    @(negedge clk);
    bus_start = 1'b0;
    waited = 1;
    while (!bus_done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 400, $sformatf("access to %h never done", address));
    last_latency = waited;
    status = bus_error ? 2'd1 : (bus_not_ready ? 2'd2 : 2'd0);
    check(!(bus_error && bus_not_ready), "bus_error and bus_not_ready together");
    read_data = bus_read_data;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [1:0] expected_status = 2'd0);
    logic [1:0] status;
    logic [31:0] read_data;
    access(1'b1, address, data, status, read_data);
    check(status == expected_status, $sformatf("write of %h gives status %0d, expected %0d", address,
                                               status, expected_status));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [1:0] expected_status,
                             input logic [31:0] expected, input string what);
    logic [1:0] status;
    logic [31:0] data;
    access(1'b0, address, '0, status, data);
    check(status == expected_status && (status != 0 || data === expected),
          $sformatf("%s: read %h gives status %0d data %h, expected %0d %h", what, address, status,
                    data, expected_status, expected));
  endtask

  // Own registers answer two cycles after bus_start
  task automatic expect_own(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    expect_read(address, 2'd0, expected, what);
    check(last_latency == 2, $sformatf("%s: answered after %0d cycles, expected 2", what,
                                       last_latency));
  endtask

  // Control store model
  typedef struct {
    logic [9:0]   address;
    logic [143:0] data;
  } store_write_t;

  store_write_t store_writes[$];

  always @(posedge clk) begin
    if (!reset && store_write) begin
      store_write_t entry;
      entry.address = store_address;
      entry.data = store_data;
      store_writes.push_back(entry);
    end
  end

  // Rule table model, strobes and a read answer three cycles later
  logic [31:0] table_words[0:8191];
  int          table_strobes = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (table_host_write && table_host_read) check(1'b0, "table write and read strobes together");
      if (table_host_write) begin
        table_words[table_host_address] = table_host_data;
        table_strobes++;
      end
      if (table_host_read) begin
        logic [31:0] word;
        word = table_words[table_host_address];
        table_strobes++;
        fork
          begin
            repeat (2) @(negedge clk);
            table_host_read_valid = 1'b1;
            table_host_read_data = word;
            @(negedge clk);
            table_host_read_valid = 1'b0;
            table_host_read_data = 'x;
          end
        join_none
      end
    end
  end

  // Counter model, ready after a random wait, done six cycles after
  longint unsigned counters[4096];
  bit              counter_silent = 1'b0;
  int              counter_operations = 0;
  bit              counter_clear_seen[$];
  int              counter_index_seen[$];

  always @(negedge clk) begin
    counter_host_ready = !reset && counter_host_valid && $urandom_range(0, 2) == 0;
  end

  always @(posedge clk) begin
    if (!reset && counter_host_valid && counter_host_ready) begin
      logic [63:0] value;
      bit clear;
      int index;
      clear = counter_host_clear;
      index = counter_host_index;
      counter_clear_seen.push_back(clear);
      counter_index_seen.push_back(index);
      counter_operations++;
      value = clear ? 64'h0 : counters[index];
      if (clear) counters[index] = 0;
      if (!counter_silent) begin
        fork
          begin
            repeat (5) @(negedge clk);
            counter_host_done = 1'b1;
            counter_host_value = value;
            @(negedge clk);
            counter_host_done = 1'b0;
            counter_host_value = 'x;
          end
        join_none
      end
    end
  end

  // Policer model, one-cycle request, done three cycles later
  logic [31:0] policer_fields[64];
  int          policer_operations = 0;

  always @(posedge clk) begin
    if (!reset && policer_host_valid) begin
      logic [31:0] value;
      policer_operations++;
      value = policer_host_write ? 32'h0 : policer_fields[policer_host_address];
      if (policer_host_write) policer_fields[policer_host_address] = policer_host_write_data;
      fork
        begin
          repeat (2) @(negedge clk);
          policer_host_done = 1'b1;
          policer_host_read_data = value;
          @(negedge clk);
          policer_host_done = 1'b0;
          policer_host_read_data = 'x;
        end
      join_none
    end
  end

  // Lock table models, one per engine
  localparam logic [1:0] LOCK_FLOCK = 2'd0;
  localparam logic [1:0] LOCK_SREAD = 2'd1;
  localparam logic [1:0] LOCK_SWRITE = 2'd2;
  localparam logic [1:0] LOCK_END = 2'd3;

  typedef struct {
    int          engine;
    logic [1:0]  operation;
    logic [31:0] value;
    longint      at;
  } lock_operation_t;

  lock_operation_t lock_log[$];
  logic [31:0]     flow_words[4][longint];
  logic [31:0]     host_words[4][longint];
  bit [3:0]        lock_held = '0;
  logic [16:0]     lock_key[4];
  logic [16:0]     host_read_key[4];
  longint          answered_at[4];
  int              lock_delay = 4;
  bit              lock_fail = 1'b0;
  bit              lock_silent = 1'b0;
  int              lock_protocol_errors = 0;

  function automatic logic [31:0] stored_word(input int engine, input logic [16:0] offset);
    if (offset[16]) return host_words[engine].exists(offset) ? host_words[engine][offset]
                                                             : {15'h4000 + 15'(engine), offset};
    return flow_words[engine].exists(offset) ? flow_words[engine][offset]
                                             : {15'h2000 + 15'(engine), offset};
  endfunction

  always @(negedge clk) begin
    for (int engine = 0; engine < 4; engine++)
      host_lock_ready[engine] = !reset && host_lock_valid[engine] && $urandom_range(0, 1) == 0;
  end

  for (genvar engine = 0; engine < 4; engine++) begin : locks
    always @(posedge clk) begin
      if (!reset && host_lock_valid[engine] && host_lock_ready[engine]) begin
        lock_operation_t entry;
        logic [1:0] operation;
        logic [31:0] value;
        operation = host_lock_operation[engine];
        value = host_lock_value[engine];
        entry.engine = engine;
        entry.operation = operation;
        entry.value = value;
        entry.at = cycle;
        lock_log.push_back(entry);

        case (operation)
          LOCK_FLOCK, LOCK_SREAD: begin
            if (lock_held[engine]) lock_protocol_errors++;
            if (operation == LOCK_FLOCK) begin
              lock_held[engine] = 1'b1;
              lock_key[engine] = value[16:0];
            end else begin
              host_read_key[engine] = value[16:0];
            end
            if (!lock_silent) begin
              fork
                begin
                  logic [31:0] word;
                  bit fail;
                  repeat (lock_delay) @(negedge clk);
                  word = stored_word(engine, value[16:0]);
                  fail = lock_fail;
                  host_lock_answer_valid[engine] = 1'b1;
                  host_lock_answer_error[engine] = fail;
                  host_lock_answer_data[engine] = fail ? 32'h0 : word;
                  answered_at[engine] = cycle + 1;
                  @(negedge clk);
                  host_lock_answer_valid[engine] = 1'b0;
                  host_lock_answer_error[engine] = 1'b0;
                  host_lock_answer_data[engine] = 'x;
                end
              join_none
            end
          end
          LOCK_SWRITE: begin
            // Without a lock the host writes the host-table word of its last SREAD
            if (lock_held[engine]) begin
              if (lock_key[engine][16]) lock_protocol_errors++;
              flow_words[engine][lock_key[engine]] = value;
            end else begin
              if (!host_read_key[engine][16]) lock_protocol_errors++;
              host_words[engine][host_read_key[engine]] = value;
            end
            lock_held[engine] = 1'b0;
            if (!lock_silent) begin
              fork
                begin
                  repeat (3) @(negedge clk);
                  host_lock_write_done[engine] = 1'b1;
                  @(negedge clk);
                  host_lock_write_done[engine] = 1'b0;
                end
              join_none
            end
          end
          default: begin
            if (!lock_held[engine]) lock_protocol_errors++;
            lock_held[engine] = 1'b0;
          end
        endcase
      end
    end
  end

  function automatic string operations_since(input int mark);
    string names[4] = '{"FLOCK", "SREAD", "SWRITE", "END"};
    string text;
    text = "";
    for (int index = mark; index < lock_log.size(); index++)
      text = {text, index == mark ? "" : " ", names[lock_log[index].operation]};
    return text;
  endfunction

  // Hash key writes
  typedef struct {
    logic [6:0]  address;
    logic [31:0] data;
  } key_write_t;

  key_write_t key_writes[$];

  always @(posedge clk) begin
    if (!reset && hash_key_write) begin
      key_write_t entry;
      entry.address = hash_key_address;
      entry.data = hash_key_data;
      key_writes.push_back(entry);
    end
  end

  // Event pulses and their spacing
  longint error_events[$];
  longint fault_events[$];

  always @(posedge clk) begin
    if (!reset && counter_error_event) error_events.push_back(cycle);
    if (!reset && engine_fault_event) fault_events.push_back(cycle);
  end

  initial begin
    #5ms;
    check(1'b0, "timeout");
    finish_test();
  end

  // Register addresses
  localparam logic [15:0] HALTED = 16'h0003;
  localparam logic [15:0] COUNTER_ECC = 16'h0006;
  localparam logic [15:0] SRAM_ADDRESS = 16'h7000;
  localparam logic [15:0] SRAM_DATA = 16'h7001;

  initial begin
    logic [1:0] status;
    logic [31:0] data;
    logic [143:0] word;
    int mark;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("engine registers: seed %0d", seed);
    for (int address = 0; address < 8192; address++) table_words[address] = $urandom;
    for (int index = 0; index < 4096; index++) counters[index] = {$urandom, $urandom};
    for (int address = 0; address < 64; address++) policer_fields[address] = $urandom;

    repeat (4) @(negedge clk);
    check(bus_done === 1'b0 && store_write === 1'b0 && host_lock_valid === '0 &&
          counter_host_valid === 1'b0 && policer_host_valid === 1'b0 && hash_key_write === 1'b0,
          "outputs active in reset");
    reset = 1'b0;

    // Own registers, the first in the first cycle after reset
    $display("engine registers: status registers");
    expect_own(HALTED, 32'h0, "HALTED in the first access after reset");
    for (int engine = 0; engine < 4; engine++) begin
      context_busy[engine] = 16'(16'h1111 * (engine + 1) ^ 16'h8421);
      fault_count[engine] = 16'(100 * engine + 7);
    end
    counter_ecc_double_index = 12'habc;
    counter_ecc_single_count = 16'h1234;
    counter_update_overflow = 1'b1;
    @(negedge clk);
    for (int engine = 0; engine < 4; engine++) begin
      expect_own(16'h0300 + 16'(16 * engine), {16'h0, context_busy[engine]},
                 $sformatf("busy mask of engine %0d", engine));
      expect_own(16'h0301 + 16'(16 * engine), {16'h0, fault_count[engine]},
                 $sformatf("fault count of engine %0d", engine));
    end
    expect_own(COUNTER_ECC, {16'h1234, 1'b1, 3'b000, 12'habc}, "COUNTER_ECC");
    counter_update_overflow = 1'b0;
    counter_ecc_single_count = 16'hffff;
    @(negedge clk);
    expect_own(COUNTER_ECC, {16'hffff, 1'b0, 3'b000, 12'habc}, "COUNTER_ECC again");
    fault_events.delete();

    // HALTED needs seven cycles of halt and no busy context
    $display("engine registers: HALTED");
    halted_register();

    // Loader
    $display("engine registers: loader word assembly and discard");
    loader();

    // Rule tables
    $display("engine registers: rule table reads and writes");
    for (int trial = 0; trial < 40; trial++) begin
      int address;
      address = trial < 2 ? trial * 8191 : $urandom_range(0, 8191);
      data = $urandom;
      mark = table_strobes;
      write_register(16'h2000 + 16'(address), data);
      check(table_strobes == mark + 1 && table_words[address] == data,
            $sformatf("rule table write of word %0d", address));
      expect_read(16'h2000 + 16'(address), 2'd0, data, "rule table read");
      check(table_strobes == mark + 2, "rule table read not one strobe");
    end

    // Rule counters
    $display("engine registers: rule counter low and high words, and clear");
    counter_registers();

    // Policers
    $display("engine registers: policer fields");
    for (int trial = 0; trial < 40; trial++) begin
      int address;
      address = trial < 2 ? trial * 63 : $urandom_range(0, 63);
      mark = policer_operations;
      expect_read(16'h6000 + 16'(address), 2'd0, policer_fields[address], "policer read");
      data = $urandom;
      write_register(16'h6000 + 16'(address), data);
      repeat (4) @(negedge clk);
      check(policer_operations == mark + 2 && policer_fields[address] == data,
            $sformatf("policer field %0d write", address));
    end

    // Hash key
    $display("engine registers: hash key");
    for (int address = 0; address < 128; address++) begin
      mark = key_writes.size();
      data = $urandom;
      write_register(16'h7300 + 16'(address), data);
      check(key_writes.size() == mark + 1 && key_writes[mark].address == 7'(address) &&
            key_writes[mark].data == data, $sformatf("hash key word %0d", address));
    end
    expect_read(16'h7305, 2'd0, 32'h0, "HASH_KEY reads as zero");

    // SRAM access
    $display("engine registers: SRAM reads and writes through the lock tables");
    sram_access();

    // A unit that never answers
    $display("engine registers: counter unit that never answers");
    counter_silent = 1'b1;
    expect_read(16'h4010, 2'd1, 32'h0, "counter read with no answer");
    check(last_latency >= 63 && last_latency <= 70,
          $sformatf("timeout after %0d cycles, expected 63 plus a few", last_latency));
    counter_silent = 1'b0;
    repeat (20) @(negedge clk);
    expect_read(16'h4012, 2'd0, counters[9][31:0], "counter read after a timeout");

    // Events
    $display("engine registers: interrupt events");
    events();

    // Engine reset clears the high-word latch and loses an SRAM access
    $display("engine registers: engine reset");
    reset_cases();

    check(lock_protocol_errors == 0, $sformatf("%0d lock operations out of order", lock_protocol_errors));
    finish_test();
  end

  task automatic halted_register();
    context_busy = '0;
    @(negedge clk);
    halt_request = 4'b0101;
    repeat (3) @(negedge clk);
    expect_own(HALTED, 32'h0, "HALTED three cycles after the halt request");
    repeat (10) @(negedge clk);
    expect_own(HALTED, 32'h5, "HALTED after the halt request");
    context_busy[2] = 16'h0100;
    @(negedge clk);
    expect_own(HALTED, 32'h1, "HALTED with a busy context");
    context_busy[2] = '0;
    halt_request = 4'b1111;
    repeat (10) @(negedge clk);
    expect_own(HALTED, 32'hf, "every engine halted");
    halt_request[3] = 1'b0;
    @(negedge clk);
    expect_own(HALTED, 32'h7, "halt request of engine 3 released");
    halt_request = '0;
    @(negedge clk);
  endtask

  task automatic loader();
    logic [143:0] word;
    int mark;

    // Not halted: discarded with status 1
    word = {16'($urandom), $urandom, $urandom, $urandom, $urandom};
    mark = store_writes.size();
    write_register(16'h1000, 32'h0000_0155);
    write_register(16'h1001, word[31:0]);
    write_register(16'h1002, word[63:32]);
    write_register(16'h1003, word[95:64]);
    write_register(16'h1004, word[127:96]);
    write_register(16'h1005, {16'h0, word[143:128]}, 2'd1);
    repeat (4) @(negedge clk);
    check(store_writes.size() == mark, "loader wrote while no engine was halted");

    // Three of four halted: still discarded
    halt_request = 4'b1110;
    repeat (10) @(negedge clk);
    write_register(16'h1005, {16'h0, word[143:128]}, 2'd1);
    repeat (4) @(negedge clk);
    check(store_writes.size() == mark, "loader wrote with engine 0 running");

    // All halted but one busy: discarded
    halt_request = 4'b1111;
    context_busy[1] = 16'h8000;
    repeat (10) @(negedge clk);
    write_register(16'h1005, {16'h0, word[143:128]}, 2'd1);
    repeat (4) @(negedge clk);
    check(store_writes.size() == mark, "loader wrote with a busy context");

    // All halted and drained: the assembled word
    context_busy = '0;
    repeat (10) @(negedge clk);
    write_register(16'h1005, {16'hffff, word[143:128]}, 2'd0);
    repeat (4) @(negedge clk);
    check(store_writes.size() == mark + 1 && store_writes[mark].address == 10'h155 &&
          store_writes[mark].data == word,
          $sformatf("loader wrote %0d words, address %h data %h, expected %h %h",
                    store_writes.size() - mark, store_writes[mark].address,
                    store_writes[mark].data, 10'h155, word));

    // Parts are kept, so one part and the commit write a new word
    word[95:64] = $urandom;
    word[143:128] = 16'($urandom);
    write_register(16'h1003, word[95:64]);
    write_register(16'h1005, {16'h0, word[143:128]});
    repeat (4) @(negedge clk);
    check(store_writes.size() == mark + 2 && store_writes[mark + 1].address == 10'h155 &&
          store_writes[mark + 1].data == word, "loader word from kept parts");

    // Every address and random words
    for (int trial = 0; trial < 20; trial++) begin
      logic [9:0] address;
      address = trial == 0 ? 10'h3ff : 10'($urandom);
      word = {16'($urandom), $urandom, $urandom, $urandom, $urandom};
      write_register(16'h1000, {22'($urandom), address});
      for (int part = 0; part < 4; part++) write_register(16'h1001 + 16'(part), word[32 * part+:32]);
      write_register(16'h1005, {16'($urandom), word[143:128]});
      repeat (2) @(negedge clk);
      check(store_writes.size() == mark + 3 + trial &&
            store_writes[mark + 2 + trial].address == address &&
            store_writes[mark + 2 + trial].data == word, $sformatf("loader word at %h", address));
    end
    halt_request = '0;
    repeat (10) @(negedge clk);
  endtask

  task automatic counter_registers();
    logic [1:0] status;
    logic [31:0] data;
    int mark;

    for (int trial = 0; trial < 30; trial++) begin
      int index;
      index = trial < 2 ? trial * 4095 : $urandom_range(0, 4095);
      mark = counter_operations;
      expect_read(16'h4000 + 16'(2 * index), 2'd0, counters[index][31:0], "counter low word");
      check(counter_operations == mark + 1 && counter_index_seen[mark] == index &&
            !counter_clear_seen[mark], $sformatf("counter %0d not read once", index));
      expect_read(16'h4001 + 16'(2 * index), 2'd0, counters[index][63:32], "counter high word");
      check(counter_operations == mark + 1, "high word read made a counter access");
    end

    // High word belongs to the last low word read, of any counter
    expect_read(16'h4000 + 16'(2 * 17), 2'd0, counters[17][31:0], "low word of counter 17");
    expect_read(16'h4001 + 16'(2 * 900), 2'd0, counters[17][63:32], "high word after counter 17");

    // Clear through the low word, high word writes ignored
    mark = counter_operations;
    write_register(16'h4000 + 16'(2 * 33), 32'hdead_beef);
    repeat (10) @(negedge clk);
    check(counter_operations == mark + 1 && counter_clear_seen[mark] && counter_index_seen[mark] == 33,
          "write of a low word did not clear counter 33");
    write_register(16'h4001 + 16'(2 * 34), 32'hdead_beef);
    repeat (10) @(negedge clk);
    check(counter_operations == mark + 1, "write of a high word reached the counter unit");
    expect_read(16'h4000 + 16'(2 * 33), 2'd0, 32'h0, "cleared counter low word");
    expect_read(16'h4001 + 16'(2 * 33), 2'd0, 32'h0, "cleared counter high word");
  endtask

  // Wait for an SRAM access to end
  task automatic sram_result(output logic [1:0] status, output logic [31:0] data);
    int polls;
    polls = 0;
    do begin
      access(1'b0, SRAM_DATA, '0, status, data);
      polls++;
    end while (status == 2'd2 && polls < 100);
    check(polls < 100, "SRAM access never ended");
  endtask

  task automatic sram_access();
    logic [1:0] status;
    logic [31:0] data;
    int mark;
    logic [18:0] address;

    // Flow table read on each engine: FLOCK of the offset, then END
    for (int engine = 0; engine < 4; engine++) begin
      address = {2'(engine), 1'b0, 16'($urandom)};
      mark = lock_log.size();
      lock_delay = 20;
      write_register(SRAM_ADDRESS, {13'h0, address});
      expect_read(SRAM_DATA, 2'd2, 32'h0, "SRAM_DATA while the read runs");
      sram_result(status, data);
      check(status == 2'd0 && data == stored_word(engine, address[16:0]),
            $sformatf("flow read on engine %0d gives status %0d data %h, expected %h", engine, status,
                      data, stored_word(engine, address[16:0])));
      repeat (4) @(negedge clk);
      check(lock_log.size() == mark + 2 && lock_log[mark].engine == engine &&
            lock_log[mark].operation == LOCK_FLOCK && lock_log[mark].value[16:0] == address[16:0] &&
            lock_log[mark + 1].engine == engine && lock_log[mark + 1].operation == LOCK_END,
            $sformatf("flow read on engine %0d: %0d lock operations", engine, lock_log.size() - mark));
      if (lock_log.size() >= mark + 2)
        check(lock_log[mark + 1].at - answered_at[engine] <= 2,
              $sformatf("END sent %0d cycles after the answer", lock_log[mark + 1].at -
                                                               answered_at[engine]));
      expect_read(SRAM_ADDRESS, 2'd0, {13'h0, address}, "SRAM_ADDRESS reads back");
    end

    // Host table read: SREAD alone
    lock_delay = 6;
    for (int engine = 0; engine < 4; engine++) begin
      address = {2'(engine), 1'b1, 16'($urandom)};
      mark = lock_log.size();
      write_register(SRAM_ADDRESS, {13'h0, address});
      sram_result(status, data);
      check(status == 2'd0 && data == stored_word(engine, address[16:0]),
            $sformatf("host table read on engine %0d gives %0d %h", engine, status, data));
      repeat (4) @(negedge clk);
      check(lock_log.size() == mark + 1 && lock_log[mark].engine == engine &&
            lock_log[mark].operation == LOCK_SREAD && lock_log[mark].value[16:0] == address[16:0],
            $sformatf("host table read on engine %0d: %0d lock operations", engine,
                      lock_log.size() - mark));
    end

    // Flow table writes: FLOCK, then SWRITE of the data
    // Host table writes: SREAD, then SWRITE of the data without a lock
    for (int trial = 0; trial < 8; trial++) begin
      int engine;
      engine = trial % 4;
      address = {2'(engine), 1'(trial / 4), 16'($urandom)};
      data = $urandom;
      mark = lock_log.size();
      write_register(SRAM_ADDRESS, {13'h0, address});
      sram_result(status, data);
      data = $urandom;
      mark = lock_log.size();
      write_register(SRAM_DATA, data);
      begin
        logic [1:0] result_status;
        logic [31:0] result;
        sram_result(result_status, result);
        check(result_status == 2'd0 && result == data,
              $sformatf("SRAM_DATA after a write gives %0d %h, expected 0 %h", result_status, result,
                        data));
      end
      check(lock_log.size() == mark + 2 &&
            lock_log[mark].operation == (address[16] ? LOCK_SREAD : LOCK_FLOCK) &&
            lock_log[mark].engine == engine && lock_log[mark].value[16:0] == address[16:0] &&
            lock_log[mark + 1].operation == LOCK_SWRITE && lock_log[mark + 1].value == data,
            $sformatf("%s write on engine %0d: operations %s, expected %s then SWRITE",
                      address[16] ? "host table" : "flow table", engine, operations_since(mark),
                      address[16] ? "SREAD" : "FLOCK"));
      check(stored_word(engine, address[16:0]) == data, "written word not in the model");
    end

    // Write while an access runs is refused
    lock_delay = 60;
    address = {2'd1, 1'b0, 16'h1234};
    write_register(SRAM_ADDRESS, {13'h0, address});
    write_register(SRAM_ADDRESS, {13'h0, 19'h0_5555}, 2'd1);
    write_register(SRAM_DATA, 32'h1, 2'd1);
    sram_result(status, data);
    check(status == 2'd0 && data == stored_word(1, address[16:0]), "read after refused writes");
    lock_delay = 4;

    // Failed FLOCK: END still sent, status 1
    lock_fail = 1'b1;
    mark = lock_log.size();
    write_register(SRAM_ADDRESS, {13'h0, 2'd3, 1'b0, 16'h0042});
    sram_result(status, data);
    lock_fail = 1'b0;
    repeat (4) @(negedge clk);
    check(status == 2'd1, $sformatf("failed FLOCK gives status %0d", status));
    check(lock_log.size() == mark + 2 && lock_log[mark + 1].operation == LOCK_END,
          "no END after a failed FLOCK");
    write_register(SRAM_ADDRESS, {13'h0, 2'd3, 1'b0, 16'h0043});
    sram_result(status, data);
    check(status == 2'd0, "access after a failed one");
  endtask

  task automatic events();
    // One event per double-bit error, spaced at least eight cycles
    error_events.delete();
    for (int pulse = 0; pulse < 3; pulse++) begin
      @(negedge clk);
      counter_ecc_double = 1'b1;
      @(negedge clk);
      counter_ecc_double = 1'b0;
      repeat (30) @(negedge clk);
    end
    check(error_events.size() == 3, $sformatf("%0d counter error events for 3 pulses", error_events.size()));

    // Pulses closer than the gap are held, never lost
    error_events.delete();
    for (int pulse = 0; pulse < 3; pulse++) begin
      @(negedge clk);
      counter_ecc_double = 1'b1;
      @(negedge clk);
      counter_ecc_double = 1'b0;
    end
    repeat (40) @(negedge clk);
    check(error_events.size() >= 1, "no counter error event for a burst of pulses");
    for (int index = 1; index < error_events.size(); index++)
      check(error_events[index] - error_events[index - 1] >= 8,
            $sformatf("counter error events %0d cycles apart", error_events[index] -
                                                               error_events[index - 1]));

    // Fault count changes
    fault_events.delete();
    for (int engine = 0; engine < 4; engine++) begin
      @(negedge clk);
      fault_count[engine] = fault_count[engine] + 1'b1;
      repeat (20) @(negedge clk);
    end
    check(fault_events.size() == 4, $sformatf("%0d fault events for 4 changes", fault_events.size()));
    repeat (50) @(negedge clk);
    check(fault_events.size() == 4, "fault event with no change");
  endtask

  task automatic reset_cases();
    logic [1:0] status;
    logic [31:0] data;

    // High-word latch cleared by reset
    expect_read(16'h4000 + 16'(2 * 5), 2'd0, counters[5][31:0], "low word before reset");
    @(negedge clk);
    reset = 1'b1;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    expect_read(16'h4001 + 16'(2 * 5), 2'd0, 32'h0, "high word after reset");

    // SRAM access lost in a reset
    lock_silent = 1'b1;
    write_register(SRAM_ADDRESS, {13'h0, 2'd2, 1'b1, 16'h0777});
    repeat (5) @(negedge clk);
    reset = 1'b1;
    lock_held = '0;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    lock_silent = 1'b0;
    expect_read(SRAM_DATA, 2'd1, 32'h0, "SRAM access lost in an engine reset");
    write_register(SRAM_ADDRESS, {13'h0, 2'd2, 1'b1, 16'h0778});
    sram_result(status, data);
    check(status == 2'd0 && data == stored_word(2, 17'h1_0778), "SRAM read after the reset");
  endtask

endmodule

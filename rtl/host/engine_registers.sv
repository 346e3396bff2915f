// Engine register block and program loader

module engine_registers (
    input  logic             clk,
    input  logic             reset,

    input  logic             bus_start,
    input  logic             bus_write,
    input  logic [15:0]      bus_address,
    input  logic [31:0]      bus_write_data,
    output logic             bus_done,
    output logic [31:0]      bus_read_data,
    output logic             bus_not_ready,
    output logic             bus_error,

    // engine state
    input  logic [3:0]       halt_request,
    input  logic [3:0][15:0] context_busy,
    input  logic [3:0][15:0] fault_count,

    // both control stores, port A
    output logic             store_write,
    output logic [9:0]       store_address,
    output logic [143:0]     store_data,

    // rule tables
    output logic             table_host_write,
    output logic             table_host_read,
    output logic [12:0]      table_host_address,
    output logic [31:0]      table_host_data,
    input  logic             table_host_read_valid,
    input  logic [31:0]      table_host_read_data,

    // rule counters
    output logic             counter_host_valid,
    input  logic             counter_host_ready,
    output logic             counter_host_clear,
    output logic [11:0]      counter_host_index,
    input  logic             counter_host_done,
    input  logic [63:0]      counter_host_value,
    input  logic             counter_ecc_double,
    input  logic [11:0]      counter_ecc_double_index,
    input  logic [15:0]      counter_ecc_single_count,
    input  logic             counter_update_overflow,

    // policers
    output logic             policer_host_valid,
    output logic             policer_host_write,
    output logic [5:0]       policer_host_address,
    output logic [31:0]      policer_host_write_data,
    input  logic             policer_host_done,
    input  logic [31:0]      policer_host_read_data,

    // flow and host tables through each engine's lock table
    output logic [3:0]       host_lock_valid,
    input  logic [3:0]       host_lock_ready,
    output logic [3:0][1:0]  host_lock_operation,
    output logic [3:0][31:0] host_lock_value,
    input  logic [3:0]       host_lock_answer_valid,
    input  logic [3:0]       host_lock_answer_error,
    input  logic [3:0][31:0] host_lock_answer_data,
    input  logic [3:0]       host_lock_write_done,

    // hash key, broadcast to every engine
    output logic             hash_key_write,
    output logic [6:0]       hash_key_address,
    output logic [31:0]      hash_key_data,

    // interrupt events, spaced for sync_pulse into host_clk
    output logic             counter_error_event,
    output logic             engine_fault_event
);

  localparam logic [1:0] LOCK_FLOCK  = 2'd0;
  localparam logic [1:0] LOCK_SREAD  = 2'd1;
  localparam logic [1:0] LOCK_SWRITE = 2'd2;
  localparam logic [1:0] LOCK_END    = 2'd3;

  localparam int HALT_SETTLE  = 7;
  localparam int EVENT_GAP    = 7;
  localparam int UNIT_TIMEOUT = 63;

  // Decode the address
  logic halted_access;
  logic ecc_access;
  logic status_access;
  logic loader_access;
  logic table_access;
  logic counter_access;
  logic policer_access;
  logic sram_address_access;
  logic sram_data_access;
  logic hash_access;

  assign halted_access       = bus_address == 16'h0003;
  assign ecc_access          = bus_address == 16'h0006;
  assign status_access       = bus_address[15:6] == 10'h00C && bus_address[3:1] == 3'd0;
  assign loader_access       = bus_address[15:3] == 13'h0200 && bus_address[2:0] <= 3'd5;
  assign table_access        = bus_address[15:13] == 3'b001;
  assign counter_access      = bus_address[15:13] == 3'b010;
  assign policer_access      = bus_address[15:6] == 10'h180;
  assign sram_address_access = bus_address == 16'h7000;
  assign sram_data_access    = bus_address == 16'h7001;
  assign hash_access         = bus_address[15:7] == 9'h0E6;

  // Hold each engine halted and drained
  // The halt must have been steady for a few cycles, so a descriptor taken
  // just before the halt reached the gate has shown up in context_busy.
  logic [3:0][2:0] halt_age;
  logic [3:0]      halted;

  always_ff @(posedge clk) begin
    if (reset) begin
      halt_age <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (!halt_request[e]) halt_age[e] <= '0;
        else if (halt_age[e] != 3'(HALT_SETTLE)) halt_age[e] <= halt_age[e] + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : drained
    assign halted[e] = halt_age[e] == 3'(HALT_SETTLE) && context_busy[e] == '0;
  end

  // Assemble the loader word
  // Writing the last part commits the word to both stores in the next cycle.
  logic [127:0] loader_word;
  logic [15:0]  loader_top;

  assign store_data = {loader_top, loader_word};

  // Start the memory write strobes low, as the device does after configuration
  initial begin
    store_write        = 1'b0;
    hash_key_write     = 1'b0;
    table_host_write   = 1'b0;
    table_host_read    = 1'b0;
    counter_host_valid = 1'b0;
    policer_host_valid = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loader_word   <= '0;
      loader_top    <= '0;
      store_address <= '0;
      store_write   <= 1'b0;
    end else begin
      store_write <= 1'b0;
      if (bus_start && bus_write && loader_access) begin
        case (bus_address[2:0])
          3'd0: store_address <= bus_write_data[9:0];
          3'd1: loader_word[31:0] <= bus_write_data;
          3'd2: loader_word[63:32] <= bus_write_data;
          3'd3: loader_word[95:64] <= bus_write_data;
          3'd4: loader_word[127:96] <= bus_write_data;
          default: begin
            store_write <= &halted;
            loader_top  <= bus_write_data[15:0];
          end
        endcase
      end
    end
  end

  // Broadcast hash key words
  always_ff @(posedge clk) begin
    if (reset) begin
      hash_key_write   <= 1'b0;
      hash_key_address <= '0;
      hash_key_data    <= '0;
    end else begin
      hash_key_write <= bus_start && bus_write && hash_access;
      if (bus_start && bus_write && hash_access) begin
        hash_key_address <= bus_address[6:0];
        hash_key_data    <= bus_write_data;
      end
    end
  end

  // SRAM access sequence
  // Writing SRAM_ADDRESS starts a read and writing SRAM_DATA a write, and the
  // bus is answered at once. A flow entry is read under its lock (FLOCK, END)
  // and written the same way (FLOCK, SWRITE). A host-table word is read with
  // SREAD and written with SREAD then an SWRITE without a lock, which the lock
  // table sends to the word of that SREAD.
  typedef enum logic [2:0] {
    SRAM_IDLE,
    SRAM_REQUEST,
    SRAM_ANSWER,
    SRAM_RELEASE,
    SRAM_STORE,
    SRAM_STORED
  } sram_state_t;

  sram_state_t sram_state;
  logic [18:0] sram_address;
  logic [31:0] sram_data;
  logic        sram_writing;
  logic        sram_data_valid;
  logic        sram_busy;
  logic        sram_start;
  logic [1:0]  sram_engine;
  logic        sram_host_table;
  logic        sram_answer;
  logic        sram_answer_error;
  logic [31:0] sram_answer_data;
  logic        lock_taken;
  logic        lock_request;
  logic [1:0]  lock_operation;
  logic [31:0] lock_value;

  assign sram_busy       = sram_state != SRAM_IDLE;
  assign sram_start      = bus_start && bus_write && (sram_address_access || sram_data_access) && !sram_busy;
  assign sram_engine     = sram_address[18:17];
  assign sram_host_table = sram_address[16];

  assign sram_answer       = host_lock_answer_valid[sram_engine];
  assign sram_answer_error = host_lock_answer_error[sram_engine];
  assign sram_answer_data  = host_lock_answer_data[sram_engine];
  assign lock_taken        = lock_request && host_lock_ready[sram_engine];

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_state      <= SRAM_IDLE;
      sram_address    <= '0;
      sram_data       <= '0;
      sram_writing    <= 1'b0;
      sram_data_valid <= 1'b0;
      lock_request    <= 1'b0;
      lock_operation  <= LOCK_FLOCK;
      lock_value      <= '0;
    end else begin
      if (lock_taken) lock_request <= 1'b0;

      case (sram_state)
        SRAM_IDLE: begin
          if (sram_start) begin
            sram_data_valid <= 1'b0;
            sram_writing    <= sram_data_access;
            if (sram_address_access) sram_address <= bus_write_data[18:0];
            else sram_data <= bus_write_data;
            sram_state <= SRAM_REQUEST;
          end
        end

        // Ask for the word, or for the lock of the word to be written
        SRAM_REQUEST: begin
          lock_request   <= 1'b1;
          lock_operation <= sram_host_table ? LOCK_SREAD : LOCK_FLOCK;
          lock_value     <= {15'd0, sram_address[16:0]};
          sram_state     <= SRAM_ANSWER;
        end

        // Keep the word, then release or write under the lock
        SRAM_ANSWER: begin
          if (sram_answer && !lock_request) begin
            if (sram_answer_error) begin
              sram_data_valid <= 1'b0;
              if (lock_operation == LOCK_SREAD) begin
                sram_state <= SRAM_IDLE;
              end else begin
                lock_request   <= 1'b1;
                lock_operation <= LOCK_END;
                sram_state     <= SRAM_RELEASE;
              end
            end else if (sram_writing) begin
              lock_request   <= 1'b1;
              lock_operation <= LOCK_SWRITE;
              lock_value     <= sram_data;
              sram_state     <= SRAM_STORE;
            end else begin
              sram_data       <= sram_answer_data;
              sram_data_valid <= 1'b1;
              if (lock_operation == LOCK_SREAD) begin
                sram_state <= SRAM_IDLE;
              end else begin
                lock_request   <= 1'b1;
                lock_operation <= LOCK_END;
                sram_state     <= SRAM_RELEASE;
              end
            end
          end
        end

        SRAM_RELEASE: begin
          if (lock_taken) sram_state <= SRAM_IDLE;
        end

        SRAM_STORE: begin
          if (lock_taken) sram_state <= SRAM_STORED;
        end

        // The write counts as done once it is in the SRAM request queue
        default: begin
          if (host_lock_write_done[sram_engine]) begin
            sram_data_valid <= 1'b1;
            sram_state      <= SRAM_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    host_lock_valid     = '0;
    host_lock_operation = '0;
    host_lock_value     = '0;
    for (int e = 0; e < 4; e++) begin
      host_lock_operation[e] = lock_operation;
      host_lock_value[e]     = lock_value;
    end
    host_lock_valid[sram_engine] = lock_request;
  end

  // Run each access
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_TABLE,
    ACCESS_COUNTER,
    ACCESS_POLICER,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t access_state;
  logic [5:0]    access_wait;
  logic          access_timeout;
  logic [31:0]   counter_high;
  logic [31:0]   answer_data;
  logic          answer_not_ready;
  logic          answer_error;
  logic          counter_low;

  assign counter_low    = !bus_address[0];
  assign access_timeout = access_wait == 6'(UNIT_TIMEOUT);

  // Read the registers that answer at once
  always_comb begin
    answer_data      = '0;
    answer_not_ready = 1'b0;
    answer_error     = 1'b0;
    if (halted_access) begin
      answer_data = 32'(halted);
    end else if (ecc_access) begin
      answer_data = {counter_ecc_single_count, counter_update_overflow, 3'd0, counter_ecc_double_index};
    end else if (status_access) begin
      answer_data = 32'(bus_address[0] ? fault_count[bus_address[5:4]] : context_busy[bus_address[5:4]]);
    end else if (counter_access) begin
      answer_data = counter_high;
    end else if (sram_address_access) begin
      answer_data = 32'(sram_address);
      answer_error = bus_write && sram_busy;
    end else if (sram_data_access) begin
      if (bus_write) begin
        answer_error = sram_busy;
      end else if (sram_busy) begin
        answer_not_ready = 1'b1;
      end else if (sram_data_valid) begin
        answer_data = sram_data;
      end else begin
        answer_error = 1'b1;
      end
    end else if (loader_access) begin
      answer_error = bus_write && bus_address[2:0] == 3'd5 && !(&halted);
    end
    if (bus_write) answer_data = '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state            <= ACCESS_IDLE;
      access_wait             <= '0;
      bus_done                <= 1'b0;
      bus_read_data           <= '0;
      bus_not_ready           <= 1'b0;
      bus_error               <= 1'b0;
      table_host_write        <= 1'b0;
      table_host_read         <= 1'b0;
      table_host_address      <= '0;
      table_host_data         <= '0;
      counter_host_valid      <= 1'b0;
      counter_host_clear      <= 1'b0;
      counter_host_index      <= '0;
      counter_high            <= '0;
      policer_host_valid      <= 1'b0;
      policer_host_write      <= 1'b0;
      policer_host_address    <= '0;
      policer_host_write_data <= '0;
    end else begin
      bus_done           <= 1'b0;
      table_host_write   <= 1'b0;
      table_host_read    <= 1'b0;
      policer_host_valid <= 1'b0;
      if (counter_host_valid && counter_host_ready) counter_host_valid <= 1'b0;

      if (access_state == ACCESS_IDLE || access_state == ACCESS_ANSWER) access_wait <= '0;
      else access_wait <= access_wait + 1'b1;

      case (access_state)
        ACCESS_IDLE: begin
          if (bus_start) begin
            bus_read_data <= answer_data;
            bus_not_ready <= answer_not_ready;
            bus_error     <= answer_error;

            if (table_access) begin
              table_host_write   <= bus_write;
              table_host_read    <= !bus_write;
              table_host_address <= bus_address[12:0];
              table_host_data    <= bus_write_data;
              if (bus_write) access_state <= ACCESS_ANSWER;
              else access_state <= ACCESS_TABLE;
            end else if (counter_access && counter_low) begin
              counter_host_valid <= 1'b1;
              counter_host_clear <= bus_write;
              counter_host_index <= bus_address[12:1];
              access_state       <= ACCESS_COUNTER;
            end else if (policer_access) begin
              policer_host_valid      <= 1'b1;
              policer_host_write      <= bus_write;
              policer_host_address    <= bus_address[5:0];
              policer_host_write_data <= bus_write_data;
              if (bus_write) access_state <= ACCESS_ANSWER;
              else access_state <= ACCESS_POLICER;
            end else begin
              access_state <= ACCESS_ANSWER;
            end
          end
        end

        ACCESS_TABLE: begin
          if (table_host_read_valid) begin
            bus_read_data <= table_host_read_data;
            access_state  <= ACCESS_ANSWER;
          end
        end

        // Reading the low word latches the high word of the same value
        ACCESS_COUNTER: begin
          if (counter_host_done) begin
            if (!counter_host_clear) begin
              bus_read_data <= counter_host_value[31:0];
              counter_high  <= counter_host_value[63:32];
            end
            access_state <= ACCESS_ANSWER;
          end
        end

        ACCESS_POLICER: begin
          if (policer_host_done) begin
            bus_read_data <= policer_host_read_data;
            access_state  <= ACCESS_ANSWER;
          end
        end

        default: ;
      endcase

      // Give up on a unit that does not answer, so the host port is never held
      if (access_timeout) begin
        counter_host_valid <= 1'b0;
        bus_read_data      <= '0;
        bus_error          <= 1'b1;
        access_state       <= ACCESS_ANSWER;
      end

      if (access_state == ACCESS_ANSWER) begin
        bus_done     <= 1'b1;
        access_state <= ACCESS_IDLE;
      end
    end
  end

  // Space out the interrupt events
  // A second toggle of sync_pulse within two host_clk cycles could cancel the
  // first, so each event is held back until EVENT_GAP cycles after the last.
  // An engine adds at most one fault a cycle, so bit 0 of its count flips on
  // every fault. The counts restart at zero with the same engine reset.
  logic [3:0]      fault_parity;
  logic [3:0]      fault_previous;
  logic            fault_changed;
  logic [1:0]      event_pending;
  logic [1:0][2:0] event_gap;

  assign fault_parity  = {fault_count[3][0], fault_count[2][0], fault_count[1][0], fault_count[0][0]};
  assign fault_changed = fault_parity != fault_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pending       <= '0;
      event_gap           <= '0;
      counter_error_event <= 1'b0;
      engine_fault_event  <= 1'b0;
    end else begin
      {engine_fault_event, counter_error_event} <= '0;

      for (int source = 0; source < 2; source++) begin
        if (event_gap[source] != '0) event_gap[source] <= event_gap[source] - 1'b1;
      end

      if (counter_ecc_double) event_pending[0] <= 1'b1;
      if (fault_changed) event_pending[1] <= 1'b1;

      if (event_pending[0] && event_gap[0] == '0) begin
        counter_error_event <= 1'b1;
        event_pending[0]    <= counter_ecc_double;
        event_gap[0]        <= 3'(EVENT_GAP);
      end
      if (event_pending[1] && event_gap[1] == '0) begin
        engine_fault_event <= 1'b1;
        event_pending[1]   <= fault_changed;
        event_gap[1]       <= 3'(EVENT_GAP);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) fault_previous <= '0;
    else fault_previous <= fault_parity;
  end

`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;

  always @(posedge clk) if (reset) reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && !reset) begin
      if (bus_start && access_state != ACCESS_IDLE)
        $error("engine_registers: access to 0x%04h started while another runs", bus_address);
      if (store_write && context_busy != '0)
        $error("engine_registers: control store written while a context is busy");
    end
`endif

endmodule

// Flow lock table

module lock_table (
  input  logic        clk,
  input  logic        reset,

  // operations of the contexts in issue order
  input  logic        operation_valid,
  output logic        operation_ready,
  input  logic [1:0]  operation,
  input  logic [3:0]  operation_context,
  input  logic [31:0] operation_value,

  // operation of the host, requester 16
  input  logic        host_valid,
  output logic        host_ready,
  input  logic [1:0]  host_operation,
  input  logic [31:0] host_value,

  // result of an SRAM read, locked or plain
  input  logic        fill_valid,
  input  logic        fill_locked,
  input  logic [4:0]  fill_requester,
  input  logic [31:0] fill_data,
  input  logic        fill_error,

  // SRAM request, held until taken
  output logic        sram_valid,
  input  logic        sram_ready,
  output logic        sram_write,
  output logic        sram_host_table,
  output logic [15:0] sram_index,
  output logic [31:0] sram_data,
  output logic [4:0]  sram_tag,

  // grant, in the cycle of the apply that makes it
  output logic        grant_valid,
  output logic [4:0]  grant_requester,

  // answer to a waiting requester, and its wake-up a cycle ahead
  output logic        wake_valid,
  output logic [4:0]  wake_requester,
  output logic        answer_valid,
  output logic [4:0]  answer_requester,
  output logic        answer_failed,
  output logic [31:0] answer_data
);

  localparam logic [1:0] FLOCK     = 2'd0;
  localparam logic [1:0] SREAD     = 2'd1;
  localparam logic [1:0] SWRITE    = 2'd2;
  localparam logic [1:0] FRAME_END = 2'd3;

  localparam int REQUESTERS = 17;
  localparam logic [4:0] HOST = 5'd16;

  // Hold keys in flip-flops for the match, the rest in distributed RAM.
  // Entry 16 and requester 16 have registers of their own, because a
  // seventeenth word would double every 16-word memory.
  logic [REQUESTERS-1:0] entry_valid;
  logic [15:0] entry_key   [REQUESTERS];
  logic [REQUESTERS-1:0] entry_state_valid;
  logic [15:0] entry_index [16];
  logic [4:0]  entry_tail  [16];
  logic [31:0] entry_state [16];
  logic [15:0] last_index;
  logic [4:0]  last_tail;
  logic [31:0] last_state;

  // track each requester
  logic [REQUESTERS-1:0] holder;
  logic [REQUESTERS-1:0] next_valid;
  logic [4:0]  slot_entry  [16];
  logic [4:0]  fill_entry  [16];
  logic [4:0]  next_waiter [16];
  logic [4:0]  host_entry;
  logic [4:0]  host_next;

  // A FLOCK or END takes three cycles: take, match and apply. SREAD and
  // SWRITE need neither the key compare nor the state of the entry, so they
  // are matched as they are taken and take two. Only one operation is in the
  // table at a time, so a match never races an update of the table.
  logic        loaded;
  logic        matched;
  logic [1:0]  current_operation;
  logic [4:0]  current_requester;
  logic [31:0] current_value;
  logic        found;
  logic [4:0]  found_entry;
  logic [4:0]  free_entry;
  logic [4:0]  own_entry;
  logic        own_state_valid;
  logic        own_holder;
  logic        next_exists;
  logic [4:0]  next_requester;
  logic        apply;
  logic        take;
  logic        taking;
  logic [1:0]  incoming_operation;
  logic [4:0]  incoming_requester;
  logic        incoming_short;
  logic [4:0]  current_entry;

  // Take a new operation only once the last SRAM request has gone, so
  // requests leave in operation order. The host goes ahead of the queue.
  assign take = !loaded && !sram_valid && !reset;
  assign host_ready = take;
  assign operation_ready = take && !host_valid;
  assign apply = matched && !fill_valid;
  assign taking = take && (host_valid || operation_valid);
  assign incoming_operation = host_valid ? host_operation : operation;
  assign incoming_requester = host_valid ? HOST : {1'b0, operation_context};
  assign incoming_short = incoming_operation == SREAD || incoming_operation == SWRITE;
  assign current_entry = current_requester[4] ? host_entry : slot_entry[current_requester[3:0]];

  // At most one entry holds a key, so the match is one-hot and its number
  // is an OR of the matching entry numbers.
  logic [REQUESTERS-1:0] entry_match;
  logic [4:0] match_index;

  always_comb begin
    match_index = '0;
    for (int e = 0; e < REQUESTERS; e++) begin
      entry_match[e] = entry_valid[e] && entry_key[e] == current_value[15:0];
      if (entry_match[e])
        match_index = match_index | 5'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      matched <= 1'b0;
      current_operation <= '0;
      current_requester <= '0;
      current_value <= '0;
      found <= 1'b0;
      found_entry <= '0;
      free_entry <= '0;
      own_entry <= '0;
      own_state_valid <= 1'b0;
      own_holder <= 1'b0;
      next_exists <= 1'b0;
      next_requester <= '0;
    end else begin
      if (taking) begin
        loaded <= 1'b1;
        current_operation <= incoming_operation;
        current_requester <= incoming_requester;
        current_value <= host_valid ? host_value : operation_value;
      end

      // read own fields of an SREAD or SWRITE as it is taken
      if (taking && incoming_short) begin
        matched <= 1'b1;
        own_entry <= incoming_requester[4] ? host_entry : slot_entry[incoming_requester[3:0]];
        own_holder <= holder[incoming_requester];
        next_exists <= next_valid[incoming_requester];
        next_requester <= incoming_requester[4] ? host_next : next_waiter[incoming_requester[3:0]];
      end

      // Match the key, find the lowest free entry and read own fields. The
      // state valid flag of the own entry cannot change before the apply,
      // because a holder sends nothing while its locked read is outstanding.
      if (loaded && !matched) begin
        matched <= 1'b1;
        found <= entry_match != '0;
        found_entry <= match_index;
        for (int e = REQUESTERS - 1; e >= 0; e--)
          if (!entry_valid[e])
            free_entry <= 5'(e);
        own_entry <= current_entry;
        own_state_valid <= entry_state_valid[current_entry];
        own_holder <= holder[current_requester];
        next_exists <= next_valid[current_requester];
        next_requester <= current_requester[4] ? host_next : next_waiter[current_requester[3:0]];
      end

      if (apply) begin
        loaded <= 1'b0;
        matched <= 1'b0;
      end
    end
  end

  // report grants from the apply
  logic releases;

  assign releases = current_operation == SWRITE || current_operation == FRAME_END;
  assign grant_valid = apply && ((current_operation == FLOCK && !found)
                                 || (releases && own_holder && next_exists));
  assign grant_requester = (current_operation == FLOCK) ? current_requester : next_requester;

  // read and write the distributed RAM
  logic [4:0]  tail;
  logic [4:0]  claimed_entry;
  logic        fill_state;
  logic [4:0]  fill_target;
  logic [31:0] own_state;
  logic [15:0] own_index;
  logic [15:0] host_table_index;

  assign tail = found_entry[4] ? last_tail : entry_tail[found_entry[3:0]];
  assign claimed_entry = found ? found_entry : free_entry;
  assign fill_state = fill_valid && fill_locked && !fill_error;
  assign fill_target = fill_requester[4] ? host_entry : fill_entry[fill_requester[3:0]];
  assign own_state = own_entry[4] ? last_state : entry_state[own_entry[3:0]];
  assign own_index = own_entry[4] ? last_index : entry_index[own_entry[3:0]];

  always_ff @(posedge clk) begin
    if (fill_state && !fill_target[4])
      entry_state[fill_target[3:0]] <= fill_data;
    else if (apply && current_operation == SWRITE && own_holder && !own_entry[4])
      entry_state[own_entry[3:0]] <= current_value;

    if (apply && current_operation == FLOCK) begin
      if (!current_requester[4]) begin
        slot_entry[current_requester[3:0]] <= claimed_entry;
        fill_entry[current_requester[3:0]] <= claimed_entry;
      end
      if (!claimed_entry[4])
        entry_tail[claimed_entry[3:0]] <= current_requester;
      if (found && !tail[4])
        next_waiter[tail[3:0]] <= current_requester;
      if (!found && !free_entry[4])
        entry_index[free_entry[3:0]] <= current_value[15:0];
    end
  end

  // Remember the host-table word of the host's last SREAD
  // The host writes a host-table word with an SREAD of it followed by an
  // SWRITE that holds no lock. Host-table words are never locked, so the
  // write goes straight to the SRAM queue behind the read.
  always_ff @(posedge clk) begin
    if (reset)
      host_table_index <= '0;
    else if (apply && current_operation == SREAD && current_requester[4])
      host_table_index <= current_value[15:0];
  end

  // registers of entry 16 and requester 16
  always_ff @(posedge clk) begin
    if (reset) begin
      last_index <= '0;
      last_tail <= '0;
      last_state <= '0;
      host_entry <= '0;
      host_next <= '0;
    end else begin
      if (fill_state && fill_target[4])
        last_state <= fill_data;
      else if (apply && current_operation == SWRITE && own_holder && own_entry[4])
        last_state <= current_value;

      if (apply && current_operation == FLOCK) begin
        if (current_requester[4])
          host_entry <= claimed_entry;
        if (claimed_entry[4])
          last_tail <= current_requester;
        if (found && tail[4])
          host_next <= current_requester;
        if (!found && free_entry[4])
          last_index <= current_value[15:0];
      end
    end
  end

  // Choose the requester that the answer register will hold. The engine
  // sets its ready bit from this, a cycle before R is written, because R is
  // first read three cycles after the pick.
  always_comb begin
    wake_valid = 1'b0;
    wake_requester = fill_requester;
    if (fill_valid)
      wake_valid = 1'b1;
    else if (matched && own_holder && next_exists) begin
      wake_requester = next_requester;
      wake_valid = current_operation == SWRITE
                || (current_operation == FRAME_END && own_state_valid);
    end
  end

  // load the SRAM request and answer registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_valid <= 1'b0;
      sram_write <= 1'b0;
      sram_host_table <= 1'b0;
      sram_index <= '0;
      sram_data <= '0;
      sram_tag <= '0;
      answer_valid <= 1'b0;
      answer_requester <= '0;
      answer_failed <= 1'b0;
      answer_data <= '0;
    end else begin
      if (sram_ready)
        sram_valid <= 1'b0;
      answer_valid <= wake_valid;
      answer_requester <= wake_requester;
      answer_failed <= 1'b0;
      answer_data <= own_state;

      if (fill_valid) begin
        answer_failed <= fill_error;
        answer_data <= fill_data;
      end else if (matched) begin
        sram_write <= 1'b0;
        sram_host_table <= 1'b0;
        sram_index <= current_value[15:0];
        sram_data <= current_value;
        sram_tag <= current_requester;
        case (current_operation)
          FLOCK:
            if (!found)
              sram_valid <= 1'b1;
          SREAD: begin
            sram_valid <= 1'b1;
            sram_host_table <= 1'b1;
          end
          SWRITE:
            if (own_holder) begin
              sram_valid <= 1'b1;
              sram_write <= 1'b1;
              sram_index <= own_index;
              answer_data <= current_value;
            end else if (current_requester[4]) begin
              sram_valid <= 1'b1;
              sram_write <= 1'b1;
              sram_host_table <= 1'b1;
              sram_index <= host_table_index;
            end
          default:
            if (own_holder && next_exists && !own_state_valid) begin
              sram_valid <= 1'b1;
              sram_index <= own_index;
              sram_tag <= next_requester;
            end
        endcase
      end
    end
  end

  // update entries and waiter lists
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_state_valid <= '0;
      holder <= '0;
      next_valid <= '0;
      for (int i = 0; i < REQUESTERS; i++)
        entry_key[i] <= '0;
    end else begin
      if (fill_state)
        entry_state_valid[fill_target] <= 1'b1;

      if (apply) begin
        case (current_operation)
          FLOCK:
            if (found) begin
              next_valid[current_requester] <= 1'b0;
              next_valid[tail] <= 1'b1;
            end else begin
              holder[current_requester] <= 1'b1;
              next_valid[current_requester] <= 1'b0;
              entry_valid[free_entry] <= 1'b1;
              entry_key[free_entry] <= current_value[15:0];
              entry_state_valid[free_entry] <= 1'b0;
            end
          SREAD: ;
          default:
            if (own_holder) begin
              holder[current_requester] <= 1'b0;
              next_valid[current_requester] <= 1'b0;
              if (current_operation == SWRITE)
                entry_state_valid[own_entry] <= 1'b1;
              if (next_exists)
                holder[next_requester] <= 1'b1;
              else
                entry_valid[own_entry] <= 1'b0;
            end
        endcase
      end
    end
  end

endmodule

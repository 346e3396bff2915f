// Verdict hold and egress

module egress
  import kenema_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        resolve_valid,
  input  logic [5:0]  resolve_seq,
  input  logic [1:0]  resolve_code,
  output logic [5:0]  head_seq,

  output logic        egress_read,
  output logic [11:0] egress_address,
  input  logic        egress_grant,
  input  logic        egress_data_valid,
  input  logic [35:0] read_data,
  output logic [12:0] release_pointer,
  output logic        frame_released,

  output logic        push_valid,
  output logic [31:0] push_word,
  output logic        push_last,
  output logic [1:0]  push_bytes,
  input  logic        push_ready,
  output logic        gap_short,
  input  logic        tx_frame_done
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] DESC   = 2'd1;
  localparam logic [1:0] DECIDE = 2'd2;
  localparam logic [1:0] SEND   = 2'd3;

  logic [1:0]  state;
  logic [31:0] resolved;
  logic [1:0]  verdict [0:31];
  logic        head_forward;
  logic        head_resolved;

  logic [10:0] frame_length;
  logic [8:0]  frame_words;
  logic [12:0] read_pointer;
  logic [8:0]  words_to_read;
  logic        more_words;
  logic        more_words_next;
  logic        send_ready;
  logic [2:0]  queue_credit;
  logic [2:0]  queue_credit_next;
  logic        frame_finished;

  // Keep the word queue in flops. In distributed RAM it saves about 200 LUTs
  // a link but puts a RAM read in front of push_last and frame_finished.
  (* ram_style = "registers" *)
  logic [32:0] queue [0:3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        word_last_issued;
  logic        word_last_pending;
  logic        queue_push;
  logic        queue_pop;

  localparam int GAP_BACKLOG = 4;

  logic [5:0]  waiting;

  assign frame_words = 9'((frame_length + 11'd3) >> 2);

  // Hold verdicts by sequence number
  // Dispatch keeps fewer than 32 frames of this port between dispatch and
  // release, so an entry is never set again before the head has passed it.
  always_ff @(posedge core_clk)
    if (resolve_valid)
      verdict[resolve_seq[4:0]] <= resolve_code;

  // Look up the head a cycle ahead
  // The lookup is cleared as a frame finishes, so the entry just released is
  // never taken for the next head. The verdict is written before the head
  // counts as resolved, and its descriptor read takes three cycles more.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      head_resolved <= 1'b0;
      head_forward  <= 1'b0;
    end else begin
      head_resolved <= resolved[head_seq[4:0]] && !frame_finished;
      head_forward  <= verdict[head_seq[4:0]] == VERDICT_FORWARD;
    end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      resolved <= '0;
    end else begin
      if (resolve_valid)
        resolved[resolve_seq[4:0]] <= 1'b1;
      if (frame_finished)
        resolved[head_seq[4:0]] <= 1'b0;
    end

  // Issue ring reads, descriptor first
  assign egress_address = read_pointer[11:0];
  assign egress_read    = state == IDLE ? head_resolved : state == SEND && send_ready;

  // Decide the next data read a cycle ahead
  // The request then comes straight from flops, which keeps the read port
  // arbitration short.
  assign more_words_next   = state == DECIDE ? 1'b1 :
                             state == SEND && egress_grant ? words_to_read != 9'd1 : more_words;
  assign queue_credit_next = queue_credit - {2'b0, egress_grant && state == SEND} + {2'b0, queue_pop};

  always_ff @(posedge core_clk)
    if (core_reset) begin
      more_words <= 1'b0;
      send_ready <= 1'b0;
    end else begin
      more_words <= more_words_next;
      send_ready <= more_words_next && queue_credit_next != 3'd0;
    end

  assign queue_push = egress_data_valid && state == SEND;
  assign queue_pop  = push_valid && push_ready;

  assign frame_finished = (state == DECIDE && !head_forward) ||
                          (queue_pop && push_last);

  // Walk the ring in arrival order
  always_ff @(posedge core_clk)
    if (core_reset) begin
      state           <= IDLE;
      head_seq        <= '0;
      read_pointer    <= '0;
      release_pointer <= '0;
      frame_length    <= '0;
      words_to_read   <= '0;
    end else begin
      case (state)
        IDLE:
          if (egress_grant) begin
            read_pointer <= read_pointer + 1'b1;
            state        <= DESC;
          end

        DESC:
          if (egress_data_valid) begin
            frame_length <= read_data[10:0];
            state        <= DECIDE;
          end

        DECIDE: begin
          words_to_read <= frame_words;

          if (head_forward) begin
            state <= SEND;
          end else begin
            read_pointer    <= read_pointer + 13'(frame_words);
            release_pointer <= read_pointer + 13'(frame_words);
            head_seq        <= head_seq + 1'b1;
            state           <= IDLE;
          end
        end

        SEND: begin
          if (egress_grant) begin
            read_pointer  <= read_pointer + 1'b1;
            words_to_read <= words_to_read - 1'b1;
          end

          if (frame_finished) begin
            release_pointer <= read_pointer;
            head_seq        <= head_seq + 1'b1;
            state           <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

  // Mark the last word as it is read
  // The mark follows the word through both block RAM read stages.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      word_last_issued  <= 1'b0;
      word_last_pending <= 1'b0;
    end else begin
      word_last_issued  <= egress_grant && state == SEND && words_to_read == 9'd1;
      word_last_pending <= word_last_issued;
    end

  // Report each frame that leaves the ring
  always_ff @(posedge core_clk)
    if (core_reset)
      frame_released <= 1'b0;
    else
      frame_released <= frame_finished;

  // Word queue towards the transmit side
  always_ff @(posedge core_clk)
    if (queue_push)
      queue[queue_write] <= {word_last_pending, read_data[31:0]};

  // The credit counts free entries less the reads still in flight.
  assign queue_count_next = queue_count + {2'b0, queue_push} - {2'b0, queue_pop};

  always_ff @(posedge core_clk)
    if (core_reset) begin
      queue_write  <= '0;
      queue_read   <= '0;
      queue_count  <= '0;
      queue_credit <= 3'd4;
      push_valid   <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_count  <= queue_count_next;
      queue_credit <= queue_credit_next;
      push_valid   <= queue_count_next != 3'd0;
    end

  assign push_word  = queue[queue_read][31:0];
  assign push_last  = queue[queue_read][32];
  assign push_bytes = frame_length[1:0];

  // Count forwarded frames from verdict until tx_frame_done
  always_ff @(posedge core_clk)
    if (core_reset)
      waiting <= '0;
    else
      waiting <= waiting
               + {5'b0, resolve_valid && resolve_code == VERDICT_FORWARD}
               - {5'b0, tx_frame_done && waiting != 0};

  // Ask for the short gap only behind a backlog
  // The frame whose last byte is being sent is still counted, so four frames
  // waiting behind it read as five.
  assign gap_short = waiting > 6'(GAP_BACKLOG);

`ifndef SYNTHESIS
  // Check only after a reset, because flops start from random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) if (core_reset) reset_seen <= 1'b1;

  always @(posedge core_clk)
    if (reset_seen && !core_reset && resolve_valid && resolved[resolve_seq[4:0]] &&
        !(frame_finished && head_seq[4:0] == resolve_seq[4:0]))
      $error("egress: second verdict for sequence number %0d", resolve_seq);
`endif

endmodule

// Policers

module policers (
    input  logic        clk,
    input  logic        reset,
    input  logic        stamp_reset,

    input  logic        request_valid,
    input  logic [3:0]  request_index,
    input  logic [10:0] request_length,
    input  logic [31:0] request_stamp,
    input  logic [1:0]  request_engine,
    input  logic        request_port,
    input  logic [5:0]  request_seq,
    output logic        request_pass,

    input  logic        host_valid,
    input  logic        host_write,
    input  logic [5:0]  host_address,
    input  logic [31:0] host_write_data,
    output logic        host_done,
    output logic [31:0] host_read_data,

    output logic        police_trace_valid,
    output logic [3:0]  police_trace_index,
    output logic [31:0] police_trace_stamp,
    output logic [10:0] police_trace_length,
    output logic        police_trace_pass,
    output logic [1:0]  police_trace_engine,
    output logic        police_trace_port,
    output logic [5:0]  police_trace_seq
);

  localparam logic [1:0] SHIFT  = 2'd0;
  localparam logic [1:0] BURST  = 2'd1;
  localparam logic [1:0] CREDIT = 2'd2;
  localparam logic [1:0] STAMP  = 2'd3;

  // Policer state in distributed RAM
  // Shift and burst keep their configuration values through every reset.
  // Stamp and credit read as zero until written after a reset, which stands
  // in for clearing the RAM.
  logic [4:0]  shift_memory  [0:15];
  logic [31:0] burst_memory  [0:15];
  logic [31:0] stamp_memory  [0:15];
  logic [31:0] credit_memory [0:15];
  logic [15:0] stamp_written;
  logic [15:0] credit_written;

  initial begin
    for (int policer = 0; policer < 16; policer++) begin
      shift_memory[policer]  = 5'd0;
      burst_memory[policer]  = 32'd0;
      stamp_memory[policer]  = 32'd0;
      credit_memory[policer] = 32'd0;
    end
    // Policer 0 limits ARP without host set-up
    shift_memory[0] = 5'd10;
    burst_memory[0] = 32'd1024;
  end

  // Stage 1: refill interval
  logic [3:0]  index;
  logic [1:0]  field;
  logic        host_store;
  logic [4:0]  shift;
  logic [31:0] burst;
  logic [31:0] stored_stamp;
  logic        stamp_known;
  logic [31:0] difference;
  logic [31:0] interval;
  logic        older;

  assign index = host_valid ? host_address[5:2] : request_index;
  assign field = host_address[1:0];
  assign host_store = host_valid && host_write && !reset;

  // Stamp writes wait a stage
  // A stamp is stored in stage 2, from registers, because the subtraction that
  // decides it fed the write enables of the RAM and of sixteen written flags
  // across the centre. A policer read in the cycle that stage 2 writes it
  // takes the stamp from stage 2.
  logic        update;
  logic        stamp_write;
  logic        stamp_flag_write;
  logic        stamp_from_request;
  logic        stamp_from_host;
  logic [31:0] stamp_value;
  logic        stamp_forward;
  logic [3:0]  update_index;
  logic [31:0] update_stamp;
  logic [31:0] held_data;

  assign stamp_write   = stamp_from_request || stamp_from_host;
  assign stamp_value   = stamp_from_request ? update_stamp : held_data;
  assign stamp_forward = stamp_write && update_index == index;

  assign shift = shift_memory[index];
  assign burst = burst_memory[index];
  assign stored_stamp = stamp_forward ? stamp_value : stamp_memory[index];
  assign stamp_known = (stamp_flag_write && update_index == index) || stamp_written[index];

  // Apply the written flag after the subtraction, where its multiplexer is
  // off the critical path.
  assign difference = request_stamp - stored_stamp;
  assign interval = stamp_known ? difference : request_stamp;
  assign older = interval[31];

  always_ff @(posedge clk) begin
    if (stamp_write) stamp_memory[update_index] <= stamp_value;
    if (host_store && field == SHIFT) shift_memory[index] <= host_write_data[4:0];
    if (host_store && field == BURST) burst_memory[index] <= host_write_data;
  end

  // Read the credit here and take it from the slot ahead when that slot
  // writes the same policer, so stage 2 starts from a register.
  logic        host_access;
  logic        host_read;
  logic        host_credit_field;
  logic        credit_store;
  logic [31:0] stored_credit;
  logic [31:0] next_credit;
  logic [31:0] credit;

  assign credit_store = update || (host_credit_field && !host_read);
  assign stored_credit = credit_written[index] ? credit_memory[index] : 32'd0;

  // Split the shift between the stages, bits 4:2 here and bits 1:0 in stage 2
  logic [31:0] coarse_refill;
  logic [1:0]  fine_shift;
  logic [31:0] update_burst;
  logic [33:0] burst_complement;
  logic [33:0] length_negated;
  logic        burst_enough;
  logic [31:0] burst_left;
  logic [31:0] held_value;
  logic [10:0] update_length;
  logic [1:0]  update_engine;
  logic        update_port;
  logic [5:0]  update_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      update            <= 1'b0;
      stamp_from_request <= 1'b0;
      stamp_from_host   <= 1'b0;
      stamp_flag_write  <= 1'b0;
      host_access       <= 1'b0;
      host_read         <= 1'b0;
      host_credit_field <= 1'b0;
      update_index      <= '0;
      credit            <= '0;
      coarse_refill     <= '0;
      fine_shift        <= '0;
      update_burst      <= '0;
      burst_complement  <= '0;
      length_negated    <= '0;
      burst_enough      <= 1'b0;
      burst_left        <= '0;
      held_value        <= '0;
      held_data         <= '0;
      update_stamp      <= '0;
      update_length     <= '0;
      update_engine     <= '0;
      update_port       <= 1'b0;
      update_seq        <= '0;
    end else begin
      update            <= request_valid;
      stamp_from_request <= request_valid && !older;
      stamp_from_host   <= host_store && field == STAMP;
      stamp_flag_write  <= !stamp_reset && ((request_valid && !older) || (host_store && field == STAMP));
      host_access       <= host_valid;
      host_read         <= host_valid && !host_write;
      host_credit_field <= host_valid && field == CREDIT;
      update_index      <= index;
      credit            <= credit_store && update_index == index ? next_credit : stored_credit;
      coarse_refill     <= older ? 32'd0 : interval >> {shift[4:2], 2'b00};
      fine_shift        <= shift[1:0];
      update_burst      <= burst;
      burst_complement  <= ~{2'b00, burst};
      length_negated    <= -34'(request_length);
      burst_enough      <= burst >= 32'(request_length);
      burst_left        <= burst - 32'(request_length);
      case (field)
        SHIFT:   held_value <= 32'(shift);
        BURST:   held_value <= burst;
        default: held_value <= stamp_known ? stored_stamp : 32'd0;
      endcase
      held_data         <= host_write_data;
      update_stamp      <= request_stamp;
      update_length     <= request_length;
      update_engine     <= request_engine;
      update_port       <= request_port;
      update_seq        <= request_seq;
    end
  end

  // Stage 2: credit and outcome
  // The two comparisons are carry-save sums beside the plain sum, so that no
  // carry chain waits for another.
  logic [31:0] refill;
  logic [31:0] updated_credit;
  logic [33:0] credit_wide;
  logic [33:0] refill_wide;
  logic [32:0] filled;
  logic [33:0] spent;
  logic [33:0] excess;
  logic        full;
  logic        enough;
  logic        pass;

  assign refill = coarse_refill >> fine_shift;
  assign credit_wide = 34'(credit);
  assign refill_wide = 34'(refill);

  assign filled = 33'(credit) + 33'(refill);
  logic [33:0] spent_carry;
  logic [33:0] excess_carry;

  assign spent_carry = credit_wide & refill_wide | credit_wide & length_negated | refill_wide & length_negated;
  assign excess_carry = credit_wide & refill_wide | credit_wide & burst_complement
                      | refill_wide & burst_complement;
  assign spent = (credit_wide ^ refill_wide ^ length_negated) + {spent_carry[32:0], 1'b0};
  assign excess = (credit_wide ^ refill_wide ^ burst_complement) + {excess_carry[32:0], 1'b0};
  assign enough = !spent[33];
  assign full   = !excess[33];
  assign pass   = full ? burst_enough : enough;

  always_comb begin
    if (full) updated_credit = burst_enough ? burst_left : update_burst;
    else updated_credit = enough ? spent[31:0] : filled[31:0];
  end

  assign next_credit = update ? updated_credit : held_data;
  assign request_pass = update && pass;

  always_ff @(posedge clk) if (credit_store) credit_memory[update_index] <= next_credit;

  // Forget stamps and credits on a core reset
  // The stamp counter restarts with the core domain, so stored stamps are
  // cleared then. An engine reset alone keeps them, because the stamps of
  // later frames still follow on.
  always_ff @(posedge clk) begin
    if (stamp_reset) begin
      stamp_written  <= '0;
      credit_written <= '0;
    end else begin
      if (stamp_flag_write) stamp_written[update_index] <= 1'b1;
      if (credit_store && !reset) credit_written[update_index] <= 1'b1;
    end
  end

  // Report the read and the update
  always_ff @(posedge clk) begin
    if (reset) begin
      host_done           <= 1'b0;
      host_read_data      <= '0;
      police_trace_valid  <= 1'b0;
      police_trace_index  <= '0;
      police_trace_stamp  <= '0;
      police_trace_length <= '0;
      police_trace_pass   <= 1'b0;
      police_trace_engine <= '0;
      police_trace_port   <= 1'b0;
      police_trace_seq    <= '0;
    end else begin
      host_done           <= host_access;
      host_read_data      <= host_read ? (host_credit_field ? credit : held_value) : 32'd0;
      police_trace_valid  <= update;
      police_trace_index  <= update_index;
      police_trace_stamp  <= update_stamp;
      police_trace_length <= update_length;
      police_trace_pass   <= pass;
      police_trace_engine <= update_engine;
      police_trace_port   <= update_port;
      police_trace_seq    <= update_seq;
    end
  end

endmodule

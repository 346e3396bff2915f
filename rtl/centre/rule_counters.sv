// Rule counters

module rule_counters (
    input  logic             clk,
    input  logic             reset,

    input  logic [3:0]       update_valid,
    input  logic [3:0][11:0] update_rule,
    input  logic [3:0][10:0] update_bytes,

    input  logic             host_valid,
    output logic             host_ready,
    input  logic             host_clear,
    input  logic [11:0]      host_index,
    output logic             host_done,
    output logic [63:0]      host_value,

    output logic             ecc_double,
    output logic [11:0]      ecc_double_index,
    output logic [15:0]      ecc_single_count,
    output logic             update_overflow
);

  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // Hsiao (72,64) code
  // Data bit i has the i-th check column: the 56 bytes of weight 3 in
  // ascending order, then the first 8 of weight 5. Check bit j has bit j
  // alone, so the all-zero word that configuration leaves is a codeword.
  function automatic logic [511:0] check_columns();
    logic [511:0] columns;
    int next;
    int ones;
    columns = '0;
    next = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        ones = 0;
        for (int position = 0; position < 8; position++) ones += (value >> position) & 1;
        if (ones == weight && next < 64) begin
          columns[8*next +: 8] = 8'(value);
          next++;
        end
      end
    end
    return columns;
  endfunction

  function automatic logic [511:0] check_rows();
    logic [511:0] columns;
    logic [511:0] rows;
    columns = check_columns();
    rows = '0;
    for (int row = 0; row < 8; row++)
      for (int column = 0; column < 64; column++) rows[64*row + column] = columns[8*column + row];
    return rows;
  endfunction

  localparam logic [511:0] CHECK_COLUMNS = check_columns();
  localparam logic [511:0] CHECK_ROWS    = check_rows();

  function automatic logic [71:0] encode(input logic [63:0] data);
    logic [7:0] check;
    for (int row = 0; row < 8; row++) check[row] = ^(data & CHECK_ROWS[64*row +: 64]);
    return {check, data};
  endfunction

  typedef struct packed {
    logic        single_error;
    logic        double_error;
    logic [63:0] data;
  } decoded_t;

  function automatic decoded_t decode(input logic [71:0] codeword);
    decoded_t    result;
    logic [7:0]  syndrome;
    logic [63:0] flip;
    logic [7:0]  check_flip;
    for (int row = 0; row < 8; row++)
      syndrome[row] = ^(codeword[63:0] & CHECK_ROWS[64*row +: 64]) ^ codeword[64 + row];
    for (int column = 0; column < 64; column++)
      flip[column] = syndrome == CHECK_COLUMNS[8*column +: 8];
    for (int row = 0; row < 8; row++) check_flip[row] = syndrome == 8'(1 << row);
    result.data = codeword[63:0] ^ flip;
    // An error in a check bit leaves the data alone. A syndrome that matches
    // no column is two errors, or three or more, and counts as double.
    result.single_error = |flip || |check_flip;
    result.double_error = syndrome != 8'd0 && !result.single_error;
    return result;
  endfunction

  // Operations
  localparam logic [1:0] UPDATE = 2'd0;
  localparam logic [1:0] READ   = 2'd1;
  localparam logic [1:0] CLEAR  = 2'd2;

  typedef struct packed {
    logic        valid;
    logic        host;
    logic [1:0]  kind;
    logic        half;
    logic [10:0] word;
    logic [10:0] bytes;
  } operation_t;

  // Word r holds the packet counter 2r in bits 71:0 and the byte counter
  // 2r + 1 in bits 143:72, so one update is one read-modify-write.
  (* no_rw_check *)
  logic [143:0] memory [0:2047];

  initial for (int word = 0; word < 2048; word++) memory[word] = '0;

  // Register the updates
  logic [3:0]       arrival_valid;
  logic [3:0][10:0] arrival_rule;
  logic [3:0][10:0] arrival_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= '0;
      arrival_rule  <= '0;
      arrival_bytes <= '0;
    end else begin
      arrival_valid <= update_valid;
      arrival_rule  <= {update_rule[3][10:0], update_rule[2][10:0], update_rule[1][10:0],
                        update_rule[0][10:0]};
      arrival_bytes <= update_bytes;
    end
  end

  // Update queues
  logic [3:0]       queue_pop;
  logic [3:0]       queue_waiting;
  logic [3:0]       queue_overflow;
  logic [3:0][21:0] queue_head;

  for (genvar engine = 0; engine < 4; engine++) begin : queue
    logic [21:0]           entries [0:QUEUE_DEPTH-1];
    logic [QUEUE_BITS-1:0] write_pointer;
    logic [QUEUE_BITS-1:0] read_pointer;
    logic [QUEUE_BITS:0]   count;
    logic [QUEUE_BITS:0]   next_count;
    logic                  full;
    logic                  push;

    // Drop an update that finds the queue full, even in a cycle that frees
    // an entry, to keep the grant out of the push path.
    assign push = arrival_valid[engine] && !full;
    assign next_count = count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(queue_pop[engine]);

    always_ff @(posedge clk)
      if (push) entries[write_pointer] <= {arrival_bytes[engine], arrival_rule[engine]};

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
        full          <= 1'b0;
        queue_waiting[engine]  <= 1'b0;
        queue_overflow[engine] <= 1'b0;
      end else begin
        if (push) write_pointer <= write_pointer + 1'b1;
        if (queue_pop[engine]) read_pointer <= read_pointer + 1'b1;
        count <= next_count;
        full  <= next_count == (QUEUE_BITS+1)'(QUEUE_DEPTH);
        queue_waiting[engine]  <= next_count != '0;
        queue_overflow[engine] <= arrival_valid[engine] && full;
      end
    end

    assign queue_head[engine] = entries[read_pointer];
  end

  // Round-robin choice among the four queues and the host
  logic [4:0] request;
  logic [4:0] grant;
  logic [2:0] chosen;
  logic       chosen_any;
  logic [4:0] after_last;
  logic [4:0] ahead;
  logic [4:0] candidates;

  // Keep the reset out of the choice and gate only the host handshake with
  // it. The reset crosses the die from its copy, and through the choice it
  // reached the issue register and every queue count. Whatever is chosen in a
  // reset cycle is discarded, because every register that takes the choice is
  // reset in that cycle too.
  assign request = {host_valid, queue_waiting};

  // Take the lowest requester above the one served last, else the lowest of
  // all. after_last holds the requesters numbered above the last one served,
  // so the rotation needs no modulo-5 arithmetic in the cycle.
  assign ahead      = request & after_last;
  assign candidates = ahead != '0 ? ahead : request;
  assign chosen_any = request != '0;

  always_comb
    for (int requester = 0; requester < 5; requester++)
      grant[requester] = candidates[requester] && (candidates & ((5'b1 << requester) - 5'b1)) == '0;

  always_comb begin
    chosen = '0;
    for (int requester = 0; requester < 5; requester++)
      if (grant[requester]) chosen = 3'(requester);
  end

  assign queue_pop  = grant[3:0];
  assign host_ready = grant[4] && !reset;

  // Issue the chosen operation
  operation_t issue;
  operation_t read_stage;
  operation_t decode_stage;
  operation_t add_stage;
  operation_t encode_stage;
  operation_t write_stage;
  logic [21:0] chosen_head;

  // Select the head from the one-hot grant. Queue 0 stands for no queue, as
  // chosen does.
  assign chosen_head = ({22{grant[3:1] == '0}} & queue_head[0]) | ({22{grant[1]}} & queue_head[1]) |
                       ({22{grant[2]}} & queue_head[2]) | ({22{grant[3]}} & queue_head[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last  <= 5'b11110;
      issue       <= '0;
    end else begin
      if (chosen_any) after_last <= 5'b11110 << chosen;
      issue.valid <= chosen_any;
      issue.host  <= grant[4];
      if (grant[4]) begin
        issue.kind  <= host_clear ? CLEAR : READ;
        issue.half  <= host_index[0];
        issue.word  <= host_index[11:1];
        issue.bytes <= '0;
      end else begin
        issue.kind  <= UPDATE;
        issue.half  <= 1'b0;
        issue.word  <= chosen_head[10:0];
        issue.bytes <= chosen_head[21:11];
      end
    end
  end

  // Read the word
  logic [143:0] memory_word;
  logic [143:0] stored_word;

  always_ff @(posedge clk) memory_word <= memory[issue.word];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage   <= '0;
      decode_stage <= '0;
      stored_word  <= '0;
    end else begin
      read_stage   <= issue;
      decode_stage <= read_stage;
      stored_word  <= memory_word;
    end
  end

  // Decode and choose the newest value
  // The word read from memory misses every write at distances 1 to 5 behind
  // it, the last of them in the same edge as the read. The operation takes
  // the value of the nearest of those that has its index instead.
  decoded_t     decoded_packets;
  decoded_t     decoded_bytes;
  logic [5:1]   same_word;
  logic [5:0]   select;
  logic [7:6]   history_valid;
  logic [7:6][10:0] history_word;
  logic [5:0]   packet_select;
  logic [5:0]   byte_select;
  logic [127:0] corrected;
  logic [1:0]   single_error;
  logic [1:0]   double_error;

  assign decoded_packets = decode(stored_word[71:0]);
  assign decoded_bytes   = decode(stored_word[143:72]);

  always_comb begin
    same_word[1] = add_stage.valid && add_stage.word == decode_stage.word;
    same_word[2] = encode_stage.valid && encode_stage.word == decode_stage.word;
    same_word[3] = write_stage.valid && write_stage.word == decode_stage.word;
    same_word[4] = history_valid[6] && history_word[6] == decode_stage.word;
    same_word[5] = history_valid[7] && history_word[7] == decode_stage.word;
    select = '0;
    if (same_word[1]) select[1] = 1'b1;
    else if (same_word[2]) select[2] = 1'b1;
    else if (same_word[3]) select[3] = 1'b1;
    else if (same_word[4]) select[4] = 1'b1;
    else if (same_word[5]) select[5] = 1'b1;
    else select[0] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_stage     <= '0;
      packet_select <= '0;
      byte_select   <= '0;
      corrected     <= '0;
      single_error  <= '0;
      double_error  <= '0;
    end else begin
      add_stage     <= decode_stage;
      packet_select <= decode_stage.kind == CLEAR && !decode_stage.half ? 6'd0 : select;
      byte_select   <= decode_stage.kind == CLEAR && decode_stage.half ? 6'd0 : select;
      corrected     <= {decoded_bytes.data, decoded_packets.data};
      single_error  <= {decoded_bytes.single_error, decoded_packets.single_error};
      double_error  <= {decoded_bytes.double_error, decoded_packets.double_error};
    end
  end

  // Add the increment
  // A cleared half selects nothing, so its base and increment are zero.
  logic [127:0] encode_data;
  logic [143:0] write_word;
  logic [8:6][127:0] history_data;
  logic [1:0]   encode_damaged;
  logic [1:0]   write_damaged;
  logic [8:6][1:0] history_damaged;
  logic [5:1][63:0] candidate_packets;
  logic [5:1][63:0] candidate_bytes;
  logic [5:1]   candidate_packets_damaged;
  logic [5:1]   candidate_bytes_damaged;
  logic [63:0]  packet_base;
  logic [63:0]  byte_base;
  logic [1:0]   base_damaged;
  logic [127:0] sum;
  logic [1:0]   corrected_single;

  assign candidate_packets = {history_data[8][63:0], history_data[7][63:0], history_data[6][63:0],
                              write_word[63:0], encode_data[63:0]};
  assign candidate_bytes = {history_data[8][127:64], history_data[7][127:64], history_data[6][127:64],
                            write_word[135:72], encode_data[127:64]};
  assign candidate_packets_damaged = {history_damaged[8][0], history_damaged[7][0], history_damaged[6][0],
                                      write_damaged[0], encode_damaged[0]};
  assign candidate_bytes_damaged = {history_damaged[8][1], history_damaged[7][1], history_damaged[6][1],
                                    write_damaged[1], encode_damaged[1]};

  always_comb begin
    packet_base  = packet_select[0] ? corrected[63:0] : '0;
    byte_base    = byte_select[0] ? corrected[127:64] : '0;
    base_damaged = {byte_select[0] && double_error[1], packet_select[0] && double_error[0]};
    for (int distance = 1; distance <= 5; distance++) begin
      if (packet_select[distance]) begin
        packet_base     = packet_base | candidate_packets[distance];
        base_damaged[0] = base_damaged[0] | candidate_packets_damaged[distance];
      end
      if (byte_select[distance]) begin
        byte_base       = byte_base | candidate_bytes[distance];
        base_damaged[1] = base_damaged[1] | candidate_bytes_damaged[distance];
      end
    end
    sum[63:0]   = packet_base + 64'(add_stage.kind == UPDATE);
    sum[127:64] = byte_base + (add_stage.kind == UPDATE ? 64'(add_stage.bytes) : 64'd0);
    corrected_single = {byte_select[0] && single_error[1], packet_select[0] && single_error[0]};
  end

  // Report a damaged half only to an operation that addresses its counter
  logic [1:0] addressed;
  logic [1:0] encode_single;
  logic [1:0] encode_report;

  assign addressed = add_stage.kind == UPDATE ? 2'b11 : add_stage.half ? 2'b10 : 2'b01;

  always_ff @(posedge clk) begin
    if (reset) begin
      encode_stage   <= '0;
      encode_data    <= '0;
      encode_damaged <= '0;
      encode_single  <= '0;
      encode_report  <= '0;
    end else begin
      encode_stage   <= add_stage;
      encode_data    <= sum;
      encode_damaged <= add_stage.valid ? base_damaged : 2'b00;
      encode_single  <= add_stage.valid ? corrected_single : 2'b00;
      encode_report  <= add_stage.valid ? base_damaged & addressed : 2'b00;
    end
  end

  // Encode and write
  // A damaged half is not written, so the memory keeps the word that shows
  // the error until the host clears that counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_stage   <= '0;
      write_word    <= '0;
      write_damaged <= '0;
    end else begin
      write_stage   <= encode_stage;
      write_word    <= {encode(encode_data[127:64]), encode(encode_data[63:0])};
      write_damaged <= encode_damaged;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && write_stage.valid && !write_damaged[0]) memory[write_stage.word][71:0] <= write_word[71:0];
    if (!reset && write_stage.valid && !write_damaged[1]) memory[write_stage.word][143:72] <= write_word[143:72];
  end

  // Keep the written values while a read may still miss them
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid   <= '0;
      history_word    <= '0;
      history_data    <= '0;
      history_damaged <= '0;
    end else begin
      history_valid   <= {history_valid[6], write_stage.valid};
      history_word    <= {history_word[6], write_stage.word};
      history_data    <= {history_data[7:6], write_word[135:72], write_word[63:0]};
      history_damaged <= {history_damaged[7:6], write_damaged};
    end
  end

  // Report to the host
  logic [63:0] result_value;
  logic        result_damaged;

  assign result_value = encode_stage.half ? encode_data[127:64] : encode_data[63:0];
  assign result_damaged = encode_stage.half ? encode_damaged[1] : encode_damaged[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      host_done        <= 1'b0;
      host_value       <= '0;
      ecc_double       <= 1'b0;
      ecc_double_index <= '0;
      ecc_single_count <= '0;
      update_overflow  <= 1'b0;
    end else begin
      host_done  <= encode_stage.valid && encode_stage.host;
      host_value <= result_damaged ? '1 : result_value;

      ecc_double <= |encode_report;
      if (encode_report[0]) ecc_double_index <= {encode_stage.word, 1'b0};
      else if (encode_report[1]) ecc_double_index <= {encode_stage.word, 1'b1};

      if (ecc_single_count + 17'(encode_single[0]) + 17'(encode_single[1]) > 17'hffff)
        ecc_single_count <= 16'hffff;
      else
        ecc_single_count <= ecc_single_count + 16'(encode_single[0]) + 16'(encode_single[1]);

      if (|queue_overflow) update_overflow <= 1'b1;
    end
  end

endmodule

// Packet buffer ring

module packet_buffer
  import kenema_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        frame_word_valid,
  input  logic [31:0] frame_word,
  input  logic        frame_end,
  input  logic [2:0]  frame_status,
  input  logic [10:0] frame_length,
  input  logic        frame_length_agrees,

  input  logic [21:0] stamp_count,

  output logic [12:0] commit_pointer,
  input  logic [12:0] release_pointer,

  input  logic        egress_read,
  input  logic [11:0] egress_address,
  input  logic        dispatch_read,
  input  logic [11:0] dispatch_address,
  output logic        egress_grant,
  output logic        dispatch_grant,
  output logic        egress_data_valid,
  output logic [35:0] read_data,

  input  logic [1:0]  stat_select,
  output logic [31:0] stat_value
);

  logic        frame_open;
  logic [12:0] committed;
  logic [1:0]  ring_block_write;
  logic [11:0] ring_write_address_held;
  logic [35:0] ring_write_data_held;
  logic        frame_overflow;
  logic [12:0] write_pointer;
  logic [12:0] used_after_write;
  logic        word_fits;
  logic [8:0]  words_written;
  logic [8:0]  words_expected;
  logic        frame_complete;
  logic        ring_write;
  logic [11:0] ring_write_address;
  logic [35:0] ring_write_data;
  logic [31:0] overflow_drops;
  logic        egress_first;
  logic        egress_data_next;
  logic        read_block_array;
  logic        read_block_output;
  logic [17:0] block_output [0:1][0:3];
  logic        read_enable;
  logic [11:0] read_address;

  // Check room for the next data word
  assign used_after_write = write_pointer - release_pointer;
  assign word_fits        = ~used_after_write[12];

  // Take the length test from the MAC
  // The MAC compares the length with its own count of the frame's words a
  // cycle before frame_end, so the ring write enable waits on registers only.
  // Its count equals words_written whenever the frame has not overflowed.
  assign words_expected = 9'((frame_length + 11'd3) >> 2);
  assign frame_complete = frame_open && !frame_overflow && frame_status == STATUS_GOOD &&
                          frame_length_agrees;

  // Write side
  // The write pointer runs one word ahead of the frame start, so the
  // descriptor of an open frame always goes to the committed pointer and a discarded
  // frame is undone by moving write_pointer back.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      committed      <= '0;
      write_pointer  <= 13'd1;
      frame_open     <= 1'b0;
      frame_overflow <= 1'b0;
      words_written  <= '0;
      overflow_drops <= '0;
    end else if (frame_end) begin
      if (frame_complete) begin
        committed     <= write_pointer;
        write_pointer <= write_pointer + 1'b1;
      end else begin
        write_pointer <= committed + 1'b1;
      end

      if (frame_open && frame_overflow && frame_status == STATUS_GOOD)
        overflow_drops <= overflow_drops + 1'b1;

      frame_open     <= 1'b0;
      frame_overflow <= 1'b0;
      words_written  <= '0;
    end else if (frame_word_valid) begin
      frame_open <= 1'b1;

      if (word_fits && !frame_overflow) begin
        write_pointer <= write_pointer + 1'b1;
        words_written <= words_written + 1'b1;
      end else begin
        frame_overflow <= 1'b1;
      end
    end

  // Pick the word to write
  assign ring_write         = frame_end ? frame_complete :
                              frame_word_valid && word_fits && !frame_overflow;
  assign ring_write_address = frame_end ? committed[11:0] : write_pointer[11:0];
  assign ring_write_data    = frame_end ? {3'b0, stamp_count, frame_length} : {4'b0, frame_word};

  // Hold the write one cycle before the block RAM
  // The ring is spread over eight blocks across the die, and the frame-end
  // decision feeding their write enables was the longest core_clk path. The
  // commit pointer is published one cycle later still, so a reader never
  // addresses a word in the cycle it is written.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      ring_block_write <= '0;
      commit_pointer   <= '0;
    end else begin
      ring_block_write <= {ring_write && ring_write_address[11], ring_write && !ring_write_address[11]};
      commit_pointer   <= committed;
    end

  always_ff @(posedge core_clk) begin
    ring_write_address_held <= ring_write_address;
    ring_write_data_held    <= ring_write_data;
  end

  // Read port arbitration
  // Egress and dispatch take turns when both ask. Egress then gets at least
  // one word in two cycles, and the transmit side drains one in four.
  assign egress_grant   = egress_read && (!dispatch_read || egress_first);
  assign dispatch_grant = dispatch_read && !egress_grant;
  assign read_enable    = egress_grant || dispatch_grant;
  assign read_address   = egress_grant ? egress_address : dispatch_address;

  always_ff @(posedge core_clk)
    if (core_reset)
      egress_first <= 1'b1;
    else if (egress_read && dispatch_read)
      egress_first <= !egress_first;

  // Ring in four lanes of 4K x 9
  // Each lane is two 2K x 9 blocks behind one 2:1 multiplexer. A single 4K x
  // 36 memory maps to 512 x 36 blocks behind an 8:1 multiplexer. Reads use
  // the block RAM output register (REGMODE OUTREG), so data comes two cycles
  // after the grant, because the 4.3 ns clock to output of the bare array
  // limited core_clk. The block select is held like the array word, which
  // keeps its value while read_enable is low.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      read_block_array  <= 1'b0;
      read_block_output <= 1'b0;
    end else begin
      if (read_enable)
        read_block_array <= read_address[11];
      read_block_output <= read_block_array;
    end

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    for (genvar block = 0; block < 2; block++) begin : blocks
`ifdef SYNTHESIS
      logic [17:0] write_data;

      assign write_data = {9'b0, ring_write_data_held[9 * lane +: 9]};

      DP16KD #(
        .DATA_WIDTH_A        (9),
        .DATA_WIDTH_B        (9),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .GSR                 ("DISABLED")
      ) ring (
        .CLKA (core_clk), .CEA (1'b1), .OCEA (1'b1), .RSTA (1'b0), .WEA (ring_block_write[block]),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (ring_write_address_held[10]), .ADA12 (ring_write_address_held[9]),
        .ADA11 (ring_write_address_held[8]), .ADA10 (ring_write_address_held[7]),
        .ADA9 (ring_write_address_held[6]), .ADA8 (ring_write_address_held[5]),
        .ADA7 (ring_write_address_held[4]), .ADA6 (ring_write_address_held[3]),
        .ADA5 (ring_write_address_held[2]), .ADA4 (ring_write_address_held[1]),
        .ADA3 (ring_write_address_held[0]), .ADA2 (1'b0), .ADA1 (1'b0), .ADA0 (1'b0),
        .DIA17 (write_data[17]), .DIA16 (write_data[16]), .DIA15 (write_data[15]),
        .DIA14 (write_data[14]), .DIA13 (write_data[13]), .DIA12 (write_data[12]),
        .DIA11 (write_data[11]), .DIA10 (write_data[10]), .DIA9 (write_data[9]),
        .DIA8 (write_data[8]), .DIA7 (write_data[7]), .DIA6 (write_data[6]),
        .DIA5 (write_data[5]), .DIA4 (write_data[4]), .DIA3 (write_data[3]),
        .DIA2 (write_data[2]), .DIA1 (write_data[1]), .DIA0 (write_data[0]),
        .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (), .DOA9 (),
        .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (), .DOA1 (), .DOA0 (),

        .CLKB (core_clk), .CEB (read_enable), .OCEB (1'b1), .RSTB (core_reset), .WEB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (read_address[10]), .ADB12 (read_address[9]), .ADB11 (read_address[8]),
        .ADB10 (read_address[7]), .ADB9 (read_address[6]), .ADB8 (read_address[5]),
        .ADB7 (read_address[4]), .ADB6 (read_address[3]), .ADB5 (read_address[2]),
        .ADB4 (read_address[1]), .ADB3 (read_address[0]), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
        .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
        .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
        .DOB17 (block_output[block][lane][17]), .DOB16 (block_output[block][lane][16]),
        .DOB15 (block_output[block][lane][15]), .DOB14 (block_output[block][lane][14]),
        .DOB13 (block_output[block][lane][13]), .DOB12 (block_output[block][lane][12]),
        .DOB11 (block_output[block][lane][11]), .DOB10 (block_output[block][lane][10]),
        .DOB9 (block_output[block][lane][9]), .DOB8 (block_output[block][lane][8]),
        .DOB7 (block_output[block][lane][7]), .DOB6 (block_output[block][lane][6]),
        .DOB5 (block_output[block][lane][5]), .DOB4 (block_output[block][lane][4]),
        .DOB3 (block_output[block][lane][3]), .DOB2 (block_output[block][lane][2]),
        .DOB1 (block_output[block][lane][1]), .DOB0 (block_output[block][lane][0])
      );
`else
      // Reads only touch committed words, which are never being written, so no
      // write-to-read bypass is needed.
      logic [8:0] ring [0:2047];
      logic [8:0] array_word;

      always_ff @(posedge core_clk)
        if (ring_block_write[block])
          ring[ring_write_address_held[10:0]] <= ring_write_data_held[9 * lane +: 9];

      always_ff @(posedge core_clk)
        if (core_reset)
          array_word <= '0;
        else if (read_enable)
          array_word <= ring[read_address[10:0]];

      always_ff @(posedge core_clk)
        if (core_reset)
          block_output[block][lane] <= '0;
        else
          block_output[block][lane] <= {9'b0, array_word};
`endif
    end

    assign read_data[9 * lane +: 9] = read_block_output ? block_output[1][lane][8:0] :
                                                          block_output[0][lane][8:0];
  end

  // Flag the data two cycles after each grant
  always_ff @(posedge core_clk)
    if (core_reset) begin
      egress_data_next  <= 1'b0;
      egress_data_valid <= 1'b0;
    end else begin
      egress_data_next  <= egress_grant;
      egress_data_valid <= egress_data_next;
    end

  // Statistics
  always_comb
    case (stat_select)
      2'd0:    stat_value = overflow_drops;
      2'd1:    stat_value = {19'b0, committed - release_pointer};
      default: stat_value = '0;
    endcase

`ifndef SYNTHESIS
  // Check only after a reset, because flops start from random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) if (core_reset) reset_seen <= 1'b1;

  always @(posedge core_clk)
    if (reset_seen && !core_reset) begin
      if (frame_end && frame_word_valid)
        $error("packet_buffer: frame_end and frame_word_valid together");
      if (frame_end && frame_open && !frame_overflow &&
          frame_status == STATUS_GOOD && words_written != words_expected)
        $error("packet_buffer: good frame of %0d bytes came with %0d words",
               frame_length, words_written);
      if (frame_end && frame_open && !frame_overflow && frame_status == STATUS_GOOD &&
          frame_length_agrees != (words_written == words_expected))
        $error("packet_buffer: length test of %0d bytes and %0d words is %0d from the MAC",
               frame_length, words_written, frame_length_agrees);
    end
`endif

endmodule

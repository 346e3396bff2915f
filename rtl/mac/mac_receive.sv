// RGMII receive

module mac_receive
  import kenema_pkg::*;
(
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic [ 3:0] rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        rx_clock_present,
    output logic        frame_word_valid,
    output logic [31:0] frame_word,
    output logic        frame_end,
    output logic [ 2:0] frame_status,
    output logic [10:0] frame_length,
    output logic        frame_length_agrees,
    output logic        fifo_drop
);

  // Capture the pins
  logic [4:0] rise;
  logic [4:0] fall;

  ddr_input #(
      .WIDTH(5)
  ) cells (
      .clk   (rx_clk),
      .pad   ({rgmii_rx_ctl, rgmii_rxd}),
      .q_rise(rise),
      .q_fall(fall)
  );

  // Frame in the receive clock
  logic        fifo_write;
  logic [35:0] fifo_word;
  logic [ 9:0] fifo_free;
  logic        drop_pulse;

  rgmii_receive framer (
      .rx_clk       (rx_clk),
      .rx_reset     (rx_reset),
      .rx_byte      ({fall[3:0], rise[3:0]}),
      .rx_dv        (rise[4]),
      .rx_er        (rise[4] ^ fall[4]),
      .fifo_free    (fifo_free),
      .fifo_write   (fifo_write),
      .fifo_data    (fifo_word),
      .frame_dropped(drop_pulse)
  );

  // Receive FIFO, one block RAM
  logic        read_valid;
  logic [35:0] read_data;

  async_fifo #(
      .WIDTH     (36),
      .ADDR_WIDTH(9),
      .BLOCK_RAM (1)
  ) fifo (
      .write_clk   (rx_clk),
      .write_reset (rx_reset),
      .write_enable(fifo_write),
      .write_data  (fifo_word),
      .write_full  (),
      .write_free  (fifo_free),
      .read_clk    (core_clk),
      .read_reset  (core_reset),
      .read_valid  (read_valid),
      .read_data   (read_data),
      .read_enable (read_valid)
  );

  // Register the words, because the block RAM output is slow
  logic        word_valid;
  logic [35:0] word;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= read_valid;
      word       <= read_data;
    end
  end

  // Dropped frames cross as pulses
  logic drop_seen;

  sync_pulse drops (
      .source_clk       (rx_clk),
      .source_reset     (rx_reset),
      .source_pulse     (drop_pulse),
      .destination_clk  (core_clk),
      .destination_reset(core_reset),
      .destination_pulse(drop_seen)
  );

  // A receive reset can flip the toggle, which is seen while the clock is
  // still marked lost, so drops are counted only while it is present.
  always_ff @(posedge core_clk) begin
    if (core_reset) fifo_drop <= 1'b0;
    else fifo_drop <= drop_seen && rx_clock_present;
  end

  // Core side of the stream
  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_FRAME,
    STREAM_DISCARD
  } stream_state_t;

  stream_state_t stream_state;
  logic [10:0]   stream_bytes;
  logic [8:0]    stream_words;
  logic [8:0]    stream_words_before;
  logic          present_before;
  logic          length_agrees;

  // Test the length against the words sent, a cycle ahead of frame_end
  // A frame of W words is complete when its length lies in 4W-3 to 4W. The
  // packet buffer used to make this test on frame_end itself, which put the
  // length register, two equality tests and the ring write enable in one
  // core_clk cycle. The counts wrap at 512 as the buffer's did.
  assign length_agrees = word[1:0] != 2'b00 ? word[10:2] == stream_words_before :
                                              word[10:2] == stream_words;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stream_state     <= STREAM_IDLE;
      stream_bytes     <= '0;
      stream_words     <= '0;
      stream_words_before <= '0;
      present_before   <= 1'b0;
      frame_word_valid <= 1'b0;
      frame_word       <= '0;
      frame_end        <= 1'b0;
      frame_status     <= '0;
      frame_length     <= '0;
      frame_length_agrees <= 1'b0;
    end else begin
      present_before   <= rx_clock_present;
      frame_word_valid <= 1'b0;
      frame_end        <= 1'b0;

      case (stream_state)
        STREAM_IDLE: begin
          stream_bytes        <= '0;
          stream_words        <= '0;
          stream_words_before <= '0;
          if (word_valid && !rx_clock_present) begin
            if (!word[35]) stream_state <= STREAM_DISCARD;
          end else if (word_valid && word[35]) begin
            frame_end           <= 1'b1;
            frame_status        <= word[34:32];
            frame_length        <= word[10:0];
            frame_length_agrees <= length_agrees;
          end else if (word_valid) begin
            frame_word_valid <= 1'b1;
            frame_word       <= word[31:0];
            stream_bytes     <= 11'd4;
            stream_words     <= 9'd1;
            stream_state     <= STREAM_FRAME;
          end
        end

        // End an open frame as aborted when its receive clock is lost
        STREAM_FRAME: begin
          if (!rx_clock_present) begin
            frame_end           <= 1'b1;
            frame_status        <= STATUS_ABORTED;
            frame_length        <= stream_bytes;
            frame_length_agrees <= 1'b0;
            if (word_valid && word[35]) stream_state <= STREAM_IDLE;
            else stream_state <= STREAM_DISCARD;
          end else if (word_valid && word[35]) begin
            frame_end           <= 1'b1;
            frame_status        <= word[34:32];
            frame_length        <= word[10:0];
            frame_length_agrees <= length_agrees;
            stream_state        <= STREAM_IDLE;
          end else if (word_valid) begin
            frame_word_valid    <= 1'b1;
            frame_word          <= word[31:0];
            stream_words        <= stream_words + 1'b1;
            stream_words_before <= stream_words;
            if (stream_bytes < 11'd1528) stream_bytes <= stream_bytes + 11'd4;
          end
        end

        // Drop the rest of an aborted frame, up to its status word or the
        // return of the clock
        default: begin
          if ((word_valid && word[35]) || (rx_clock_present && !present_before))
            stream_state <= STREAM_IDLE;
        end
      endcase
    end
  end

endmodule

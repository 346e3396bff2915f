// MAC out-of-context harness

module mac_ooc (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic [ 3:0] rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        tx_shift_clk,
    input  logic        rx_clock_present,
    output logic        frame_word_valid,
    output logic [31:0] frame_word,
    output logic        frame_end,
    output logic [ 2:0] frame_status,
    output logic [10:0] frame_length,
    output logic        frame_length_agrees,
    input  logic        push_valid,
    input  logic [31:0] push_word,
    input  logic        push_last,
    input  logic [ 1:0] push_bytes,
    output logic        push_ready,
    input  logic        gap_short,
    output logic [ 3:0] rgmii_txd,
    output logic        rgmii_tx_ctl,
    output logic        rgmii_txc,
    output logic        tx_underrun,
    input  logic [ 3:0] stat_select,
    output logic [31:0] stat_value
);

  logic        fifo_drop;
  logic        tx_frame_done;
  logic [10:0] tx_frame_bytes;

  mac_receive receive (
      .rx_clk          (rx_clk),
      .rx_reset        (rx_reset),
      .rgmii_rxd       (rgmii_rxd),
      .rgmii_rx_ctl    (rgmii_rx_ctl),
      .core_clk        (core_clk),
      .core_reset      (core_reset),
      .rx_clock_present(rx_clock_present),
      .frame_word_valid(frame_word_valid),
      .frame_word      (frame_word),
      .frame_end       (frame_end),
      .frame_status    (frame_status),
      .frame_length    (frame_length),
      .frame_length_agrees(frame_length_agrees),
      .fifo_drop       (fifo_drop)
  );

  mac_transmit transmit (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .tx_shift_clk  (tx_shift_clk),
      .push_valid    (push_valid),
      .push_word     (push_word),
      .push_last     (push_last),
      .push_bytes    (push_bytes),
      .push_ready    (push_ready),
      .gap_short     (gap_short),
      .rgmii_txd     (rgmii_txd),
      .rgmii_tx_ctl  (rgmii_tx_ctl),
      .rgmii_txc     (rgmii_txc),
      .tx_frame_done (tx_frame_done),
      .tx_frame_bytes(tx_frame_bytes),
      .tx_underrun   (tx_underrun)
  );

  mac_counters counters (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .frame_end     (frame_end),
      .frame_status  (frame_status),
      .frame_length  (frame_length),
      .fifo_drop     (fifo_drop),
      .tx_frame_done (tx_frame_done),
      .tx_frame_bytes(tx_frame_bytes),
      .stat_select   (stat_select),
      .stat_value    (stat_value)
  );

endmodule

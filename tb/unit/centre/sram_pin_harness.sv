// SRAM pin placement harness

module sram_pin_harness #(
    parameter bit IO_REGISTERS = 1'b1
) (
    input  logic        ref_clk,
    output logic        sram_clk,
    output logic [18:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    output logic [3:0]  sram_bw_n,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_adv_ld_n,
    output logic        sram_oe_n,
    output logic        fold
);

  // Clocks
  logic core_clk;
  logic tx_shift_clk;
  logic host_clk;
  logic sram_domain_clk;
  logic locked;

  pll_core core_pll (
      .reference   (ref_clk),
      .core_clk    (core_clk),
      .tx_shift_clk(tx_shift_clk),
      .host_clk    (host_clk),
      .sram_clk    (sram_domain_clk),
      .locked      (locked)
  );

  sram_clock_out clock_out (
      .clk(sram_domain_clk),
      .pad(sram_clk)
  );

  // Reset from lock
  logic [1:0] lock_sync;
  logic       sram_reset;

  always_ff @(posedge sram_domain_clk) lock_sync <= {lock_sync[0], locked};

  assign sram_reset = !lock_sync[1];

  // Pseudo-random requests
  // A 64-bit LFSR per engine stands in for the request queues, so every
  // request field reaches the sequencer from a flop.
  logic [3:0][63:0] lfsr;
  logic [3:0]       request_pop;
  logic [3:0]       request_valid;
  logic [3:0]       request_write;
  logic [3:0][16:0] request_address;
  logic [3:0][31:0] request_data;
  logic [3:0][3:0]  request_tag;

  for (genvar engine = 0; engine < 4; engine++) begin : sources
    always_ff @(posedge sram_domain_clk) begin
      if (sram_reset) lfsr[engine] <= 64'h0123_4567_89ab_cdef ^ (64'(engine) << 40) ^ 64'd1;
      else if (request_pop[engine] || !request_valid[engine])
        lfsr[engine] <= {lfsr[engine][62:0], lfsr[engine][63] ^ lfsr[engine][62]
                         ^ lfsr[engine][60] ^ lfsr[engine][59]};
    end

    assign request_valid[engine]   = lfsr[engine][0] | lfsr[engine][1];
    assign request_write[engine]   = lfsr[engine][2];
    assign request_address[engine] = lfsr[engine][19:3];
    assign request_data[engine]    = lfsr[engine][51:20];
    assign request_tag[engine]     = lfsr[engine][55:52];
  end

  // Sequencer
  logic [3:0]  response_push;
  logic [3:0]  response_tag;
  logic [31:0] response_data;
  logic        response_error;
  logic [35:0] dq_out;
  logic [35:0] dq_in;
  logic        dq_drive_next;
  logic        drain_done;
  logic        clear_busy;
  logic        engine_drain_done;

  sram_sequencer #(
      .RESPONSE_FREE_WIDTH(5),
      .IO_REGISTERS       (IO_REGISTERS)
  ) sequencer (
      .sram_clk            (sram_domain_clk),
      .sram_reset          (sram_reset),
      .drain_request       (1'b0),
      .drain_done          (drain_done),
      .engine_drain_request(1'b0),
      .engine_drain_done   (engine_drain_done),
      .engines_stopped     (1'b0),
      .clear_request       (1'b0),
      .clear_busy          (clear_busy),
      .request_valid       (request_valid),
      .request_pop         (request_pop),
      .request_write       (request_write),
      .request_address     (request_address),
      .request_data        (request_data),
      .request_tag         (request_tag),
      .response_free       ({4{5'd16}}),
      .response_push       (response_push),
      .response_tag        (response_tag),
      .response_data       (response_data),
      .response_error      (response_error),
      .sram_addr           (sram_addr),
      .sram_dq_out         (dq_out),
      .sram_dq_drive_next  (dq_drive_next),
      .sram_dq_in          (dq_in),
      .sram_bw_n           (sram_bw_n),
      .sram_ce_n           (sram_ce_n),
      .sram_we_n           (sram_we_n),
      .sram_adv_ld_n       (sram_adv_ld_n),
      .sram_oe_n           (sram_oe_n)
  );

  tristate_pad #(
      .WIDTH(36)
  ) data_pads (
      .clk       (sram_domain_clk),
      .reset     (sram_reset),
      .drive_next(dq_drive_next),
      .out       (dq_out),
      .in        (dq_in),
      .pad       (sram_dq)
  );

  // Fold the responses into one pin so nothing is trimmed
  always_ff @(posedge sram_domain_clk) begin
    if (sram_reset) fold <= 1'b0;
    else fold <= fold ^ (|response_push) ^ (^response_tag) ^ (^response_data) ^ response_error
                 ^ drain_done ^ engine_drain_done ^ clear_busy;
  end

endmodule

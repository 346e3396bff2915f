// SRAM controller

module sram_controller #(
    parameter int TAG_WIDTH    = 4,
    parameter bit IO_REGISTERS = 1'b1
) (
    input  logic                      engine_clk,
    input  logic                      engine_reset,
    input  logic                      sram_clk,
    input  logic                      sram_reset,

    input  logic [3:0]                sram_request_valid,
    output logic [3:0]                sram_request_ready,
    input  logic [3:0]                sram_request_write,
    input  logic [3:0][16:0]          sram_request_address,
    input  logic [3:0][31:0]          sram_request_data,
    input  logic [3:0][TAG_WIDTH-1:0] sram_request_tag,

    output logic [3:0]                sram_response_valid,
    output logic [3:0][TAG_WIDTH-1:0] sram_response_tag,
    output logic [3:0][31:0]          sram_response_data,
    output logic [3:0]                sram_response_error,

    input  logic                      sram_drain_request,
    output logic                      sram_drain_done,
    input  logic                      engine_drain_request,
    output logic                      engine_drain_done,
    input  logic                      sram_clear_request,
    output logic                      sram_clear_busy,

    input  logic                      host_request_valid,

    output logic [18:0]               sram_addr,
    output logic [35:0]               sram_dq_out,
    output logic                      sram_dq_drive_next,
    input  logic [35:0]               sram_dq_in,
    output logic [3:0]                sram_bw_n,
    output logic                      sram_ce_n,
    output logic                      sram_we_n,
    output logic                      sram_adv_ld_n,
    output logic                      sram_oe_n
);

  localparam int REQUEST_WIDTH       = TAG_WIDTH + 50;
  localparam int RESPONSE_WIDTH      = TAG_WIDTH + 33;
  localparam int REQUEST_ADDR_WIDTH  = 2;
  localparam int RESPONSE_ADDR_WIDTH = 4;

  // Reset and drain state across the two clocks
  logic       sram_drain_engine;
  logic       engine_drain_engine;
  logic       sram_down_engine;
  logic       engines_stopped;
  logic       sram_drain_hold;
  logic       engine_drain_hold;
  logic       stop;
  logic [2:0] stop_delay;

  sync_bit #(.WIDTH(3)) to_engine (
      .clk (engine_clk),
      .d   ({sram_drain_request, engine_drain_request, sram_reset}),
      .q   ({sram_drain_engine, engine_drain_engine, sram_down_engine})
  );

  // Keep the requesters closed from a drain until its reset is seen.
  // clock_reset drops the drain request as it asserts the reset, and the
  // synchronizers can show neither for a cycle, in which a request would go
  // into a queue that is about to close.
  always_ff @(posedge engine_clk) begin
    if (engine_reset) begin
      sram_drain_hold   <= 1'b0;
      engine_drain_hold <= 1'b0;
    end else begin
      if (sram_drain_engine) sram_drain_hold <= 1'b1;
      else if (sram_down_engine) sram_drain_hold <= 1'b0;
      if (engine_drain_engine) engine_drain_hold <= 1'b1;
    end
  end

  assign stop = sram_drain_engine || sram_drain_hold || engine_drain_engine || engine_drain_hold;

  // The stop acknowledge waits three cycles after the requesters close, so
  // the last request's pointer has crossed before the acknowledge can.
  always_ff @(posedge engine_clk) begin
    if (engine_reset) stop_delay <= '1;
    else stop_delay <= {stop_delay[1:0], stop};
  end

  sync_bit #(.WIDTH(1)) to_sram (
      .clk (sram_clk),
      .d   (stop_delay[2]),
      .q   (engines_stopped)
  );

  // Per-engine queues
  logic [3:0]                        request_valid;
  logic [3:0]                        request_pop;
  logic [3:0][REQUEST_WIDTH-1:0]     request_word;
  logic [3:0]                        request_write;
  logic [3:0][16:0]                  request_address;
  logic [3:0][31:0]                  request_data;
  logic [3:0][TAG_WIDTH-1:0]         request_tag;
  logic [3:0][RESPONSE_ADDR_WIDTH:0] response_free;
  logic [3:0]                        response_push;
  logic [TAG_WIDTH-1:0]              push_tag;
  logic [31:0]                       push_data;
  logic                              push_error;

  for (genvar engine = 0; engine < 4; engine++) begin : engines
    logic                      engine_push;
    logic [REQUEST_WIDTH-1:0]  engine_word;
    logic                      engine_full;
    logic                      answer_valid;
    logic [RESPONSE_WIDTH-1:0] answer_word;
    logic                      answer_pop;

    sram_requester #(
        .TAG_WIDTH(TAG_WIDTH)
    ) requester (
        .engine_clk          (engine_clk),
        .engine_reset        (engine_reset),
        .stop                (stop),
        .sram_down           (sram_down_engine),
        .sram_request_valid  (sram_request_valid[engine]),
        .sram_request_ready  (sram_request_ready[engine]),
        .sram_request_write  (sram_request_write[engine]),
        .sram_request_address(sram_request_address[engine]),
        .sram_request_data   (sram_request_data[engine]),
        .sram_request_tag    (sram_request_tag[engine]),
        .sram_response_valid (sram_response_valid[engine]),
        .sram_response_tag   (sram_response_tag[engine]),
        .sram_response_data  (sram_response_data[engine]),
        .sram_response_error (sram_response_error[engine]),
        .request_push        (engine_push),
        .request_word        (engine_word),
        .request_full        (engine_full),
        .response_valid      (answer_valid),
        .response_word       (answer_word),
        .response_pop        (answer_pop)
    );

    async_fifo #(
        .WIDTH     (REQUEST_WIDTH),
        .ADDR_WIDTH(REQUEST_ADDR_WIDTH),
        .BLOCK_RAM (0)
    ) requests (
        .write_clk   (engine_clk),
        .write_reset (engine_reset),
        .write_enable(engine_push),
        .write_data  (engine_word),
        .write_full  (engine_full),
        .write_free  (),
        .read_clk    (sram_clk),
        .read_reset  (sram_reset),
        .read_valid  (request_valid[engine]),
        .read_data   (request_word[engine]),
        .read_enable (request_pop[engine])
    );

    assign {request_write[engine], request_address[engine], request_data[engine],
            request_tag[engine]} = request_word[engine];

    async_fifo #(
        .WIDTH     (RESPONSE_WIDTH),
        .ADDR_WIDTH(RESPONSE_ADDR_WIDTH),
        .BLOCK_RAM (0)
    ) responses (
        .write_clk   (sram_clk),
        .write_reset (sram_reset),
        .write_enable(response_push[engine]),
        .write_data  ({push_error, push_data, push_tag}),
        .write_full  (),
        .write_free  (response_free[engine]),
        .read_clk    (engine_clk),
        .read_reset  (engine_reset),
        .read_valid  (answer_valid),
        .read_data   (answer_word),
        .read_enable (answer_pop)
    );
  end

  // Operations at the pins
  sram_sequencer #(
      .TAG_WIDTH          (TAG_WIDTH),
      .RESPONSE_FREE_WIDTH(RESPONSE_ADDR_WIDTH + 1),
      .IO_REGISTERS       (IO_REGISTERS)
  ) sequencer (
      .sram_clk            (sram_clk),
      .sram_reset          (sram_reset),
      .drain_request       (sram_drain_request),
      .drain_done          (sram_drain_done),
      .engine_drain_request(engine_drain_request),
      .engine_drain_done   (engine_drain_done),
      .clear_request       (sram_clear_request),
      .clear_busy          (sram_clear_busy),
      .engines_stopped     (engines_stopped),
      .request_valid       (request_valid),
      .request_pop         (request_pop),
      .request_write       (request_write),
      .request_address     (request_address),
      .request_data        (request_data),
      .request_tag         (request_tag),
      .response_free       (response_free),
      .response_push       (response_push),
      .response_tag        (push_tag),
      .response_data       (push_data),
      .response_error      (push_error),
      .sram_addr           (sram_addr),
      .sram_dq_out         (sram_dq_out),
      .sram_dq_drive_next  (sram_dq_drive_next),
      .sram_dq_in          (sram_dq_in),
      .sram_bw_n           (sram_bw_n),
      .sram_ce_n           (sram_ce_n),
      .sram_we_n           (sram_we_n),
      .sram_adv_ld_n       (sram_adv_ld_n),
      .sram_oe_n           (sram_oe_n)
  );

endmodule

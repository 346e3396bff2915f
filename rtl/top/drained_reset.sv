// Domain reset with drain

module drained_reset #(
    parameter int HOLD_CYCLES          = 16,
    parameter int DRAIN_TIMEOUT_CYCLES = 64
) (
    input  logic clk,
    input  logic hard,
    input  logic enable,
    input  logic request,
    input  logic drain_done,
    output logic drain_request,
    output logic reset
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);
  localparam int DRAIN_WIDTH = $clog2(DRAIN_TIMEOUT_CYCLES);

  logic [1:0] hard_sync;
  logic [1:0] enable_sync;
  logic [1:0] request_sync;
  logic       cause;
  logic [COUNT_WIDTH-1:0] run_count;
  logic [DRAIN_WIDTH-1:0] drain_count;
  logic running;

  // Bring the causes into this clock
  always_ff @(posedge clk) begin
    hard_sync    <= {hard_sync[0], hard};
    enable_sync  <= {enable_sync[0], enable};
    request_sync <= {request_sync[0], request};
  end

  assign cause = !enable_sync[1] || request_sync[1];

  // Sequence: in reset, running, draining, back to reset
  // The domain keeps running while it drains and enters reset on drain_done or
  // after DRAIN_TIMEOUT_CYCLES, whichever is first. A drain once started always
  // ends in a reset, even if its cause goes away meanwhile. A hard reset skips
  // the drain. Reset is the else branch throughout, which is also the branch a
  // four-state simulator takes on an unknown condition.
  always_ff @(posedge clk) begin
    if (hard_sync[1] == 1'b0 && running) begin
      run_count <= '0;
      if (!drain_request) begin
        drain_count <= '0;
        if (cause) drain_request <= 1'b1;
      end else if (!drain_done && drain_count != DRAIN_WIDTH'(DRAIN_TIMEOUT_CYCLES - 1)) begin
        drain_count <= drain_count + 1'b1;
      end else begin
        drain_request <= 1'b0;
        running       <= 1'b0;
      end
    end else if (hard_sync[1] == 1'b0 && !cause) begin
      drain_request <= 1'b0;
      drain_count   <= '0;
      if (run_count != COUNT_WIDTH'(HOLD_CYCLES)) run_count <= run_count + 1'b1;
      else running <= 1'b1;
    end else begin
      drain_request <= 1'b0;
      drain_count   <= '0;
      run_count     <= '0;
      running       <= 1'b0;
    end
  end

  // Start in reset as the device does after configuration
  initial running = 1'b0;

  assign reset = ~running;

endmodule

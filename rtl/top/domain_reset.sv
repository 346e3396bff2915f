// Domain reset

module domain_reset #(
    parameter int HOLD_CYCLES = 16
) (
    input  logic clk,
    input  logic enable,
    input  logic request,
    output logic reset
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic [1:0] enable_sync;
  logic [1:0] request_sync;
  logic [COUNT_WIDTH-1:0] run_count;
  logic running;

  // Bring both causes into this clock
  always_ff @(posedge clk) begin
    enable_sync  <= {enable_sync[0], enable};
    request_sync <= {request_sync[0], request};
  end

  // Hold reset until the causes have been clear for HOLD_CYCLES
  // The state is kept as running rather than reset, so flops that power up at
  // zero start the domain in reset. Reset is the else branch, which is also the
  // branch a four-state simulator takes on an unknown cause.
  always_ff @(posedge clk) begin
    if (enable_sync[1] && !request_sync[1]) begin
      if (run_count != COUNT_WIDTH'(HOLD_CYCLES)) run_count <= run_count + 1'b1;
      else running <= 1'b1;
    end else begin
      run_count <= '0;
      running   <= 1'b0;
    end
  end

  // Start in reset as the device does after configuration
  initial running = 1'b0;

  assign reset = ~running;

endmodule

// Link direction ages

module direction_monitor (
    input  logic       clk,
    input  logic       reset,
    input  logic       age_toggle,
    input  logic [1:0] frame_waiting,
    input  logic [1:0] frame_released,
    output logic [1:0] direction_stalled
);

  logic            toggle_previous;
  logic            primed;
  logic            tick;
  logic [1:0][1:0] age;

  // Turn each change of the toggle into a tick
  // The first cycle after reset is ignored, because the previous value is not
  // loaded yet and leaving reset must never make a tick.
  always_ff @(posedge clk) begin
    if (reset) begin
      toggle_previous <= 1'b0;
      primed          <= 1'b0;
    end else begin
      toggle_previous <= age_toggle;
      primed          <= 1'b1;
    end
  end

  assign tick = primed && age_toggle != toggle_previous;

  // Age the oldest frame of each port
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset || !frame_waiting[port] || frame_released[port]) age[port] <= 2'd0;
      else if (tick && age[port] != 2'd3) age[port] <= age[port] + 2'd1;
    end
  end

  // Register the flags
  // They cross into osc_clk, where a glitch of the compare would latch a trip.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset) direction_stalled[port] <= 1'b0;
      else direction_stalled[port] <= age[port] == 2'd3;
    end
  end

endmodule

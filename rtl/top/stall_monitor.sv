// Engine context ages

module stall_monitor (
    input  logic        clk,
    input  logic        reset,
    input  logic        age_toggle,
    input  logic [15:0] context_busy,
    input  logic [15:0] context_start,
    output logic        engine_stalled
);

  logic             toggle_previous;
  logic             primed;
  logic             tick;
  logic [15:0][1:0] age;
  logic [15:0]      old;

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

  // Age every busy context
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (reset || !context_busy[slot] || context_start[slot]) age[slot] <= 2'd0;
      else if (tick && age[slot] != 2'd3) age[slot] <= age[slot] + 2'd1;
    end
  end

  // Find contexts at age 3
  always_comb begin
    for (int slot = 0; slot < 16; slot++) old[slot] = age[slot] == 2'd3;
  end

  // Register the flag
  // It crosses into osc_clk, where a glitch of the OR would latch a trip.
  always_ff @(posedge clk) begin
    if (reset) engine_stalled <= 1'b0;
    else engine_stalled <= |old;
  end

endmodule

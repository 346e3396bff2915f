// Watchdog and relay drive

module watchdog #(
    parameter int TICK_BITS = 10
) (
    input  logic            clk,
    input  logic            reset,
    input  logic            pll_locked_osc,
    input  logic            ref_clock_present_osc,
    input  logic [3:0]      engine_stalled,
    input  logic [3:0][1:0] direction_stalled,
    input  logic [3:0]      link_enable,
    output logic            age_toggle,
    output logic [3:0]      relay_drive,
    output logic            fault_n,
    output logic [3:0][3:0] trip_cause,
    output logic            trip
);

  logic [TICK_BITS-1:0] tick_count;
  logic [3:0]           enable_previous;
  logic [3:0][3:0]      fault;
  logic [3:0][3:0]      cause_next;
  logic [3:0]           enable_rise;
  logic [3:0]           held;

  // Count out the age tick
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      age_toggle <= 1'b0;
    end else begin
      tick_count <= tick_count + 1'b1;
      if (&tick_count) age_toggle <= ~age_toggle;
    end
  end

  // Gather faults per link in cause bit order
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      fault[link] = {|direction_stalled[link], engine_stalled[link],
                     ~pll_locked_osc, ~ref_clock_present_osc};
    end
  end

  // Latch trip causes
  // A trip is cleared only by a rising link_enable, not by a low one. CONTROL
  // returns to zero after a PLL lock loss or a board reset, and the trip and
  // its causes must outlive that until the host has read them.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      enable_rise[link] = link_enable[link] & ~enable_previous[link];
      held[link]        = |trip_cause[link] & ~enable_rise[link];
      cause_next[link]  = held[link] ? trip_cause[link] : 4'b0000;
      if (held[link] || link_enable[link]) cause_next[link] = cause_next[link] | fault[link];
    end
  end

  // Register the pins and the trip state
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_previous <= '0;
      trip_cause      <= '0;
      relay_drive     <= '0;
      trip            <= 1'b0;
      fault_n         <= 1'b0;
    end else begin
      enable_previous <= link_enable;
      trip_cause      <= cause_next;
      for (int link = 0; link < 4; link++) begin
        relay_drive[link] <= link_enable[link] & ~|cause_next[link];
      end
      trip    <= |cause_next;
      fault_n <= ~|cause_next;
    end
  end

endmodule

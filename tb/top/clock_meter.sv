// Clock frequency meter

`timescale 1ns / 1ps

module clock_meter #(
    parameter int CLOCK         = 0,
    parameter int NOMINAL_PS    = 8000,
    parameter int WINDOW_CYCLES = 1000
) (
    input logic clk
);

  import top_tb_pkg::*;

  longint first_ps = 0;
  longint last_ps = 0;
  int     cycles = -1;

  // Time every run of WINDOW_CYCLES rising edges
  // A gap of more than one and a half periods is a stopped clock, which closes
  // the window early and starts the next one at the edge after the gap.
  always @(posedge clk) begin
    if (cycles >= 0 && now_ps() - last_ps > 3 * NOMINAL_PS / 2) begin
      if (cycles > 0) tb_clock_window(CLOCK, cycles, first_ps, last_ps);
      cycles = -1;
    end

    if (cycles < 0) begin
      first_ps = now_ps();
      cycles   = 0;
    end else begin
      cycles++;
    end
    last_ps = now_ps();

    if (cycles == WINDOW_CYCLES) begin
      tb_clock_window(CLOCK, cycles, first_ps, last_ps);
      first_ps = last_ps;
      cycles   = 0;
    end
  end

endmodule

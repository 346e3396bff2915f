// Internal oscillator model

`timescale 1ns / 1ps

// The delays below depend on run-time controls, which Verilator cannot prove nonzero
/* verilator lint_off ZERODLY */

module oscillator #(
    parameter int PERCENT = 0
) (
    output logic osc_clk
);

  // 310 MHz / 128, half period in ns
  localparam real NOMINAL_HALF_NS = 1000.0 * 128.0 / 310.0 / 2.0;

  // Testbench controls, also writable by hierarchical reference
  int percent;
  bit stopped;

  initial begin
    percent = PERCENT;
    void'($value$plusargs("osc_percent=%d", percent));
    stopped = $test$plusargs("osc_stop");
    osc_clk = 1'b0;
  end

  // Keep the next ideal edge in real picoseconds and wait for the rounded
  // difference, so that the fraction of a picosecond in the half period does
  // not add up. $realtime is copied before it is scaled, because Verilator
  // casts it to an integer inside an expression.
  real     edge_ps;
  realtime now;

  always begin
    edge_ps += 1000.0 * NOMINAL_HALF_NS / (1.0 + percent / 100.0);
    now = $realtime;
    #((edge_ps - now * 1000.0) / 1000.0);
    osc_clk = stopped ? 1'b0 : ~osc_clk;
  end

endmodule

// Engine PLL model

`timescale 1ns / 1ps

// The delays below depend on run-time controls, which Verilator cannot prove nonzero
/* verilator lint_off ZERODLY */

module pll_engine #(
    parameter int  PPM        = 0,
    parameter int  LOCK_EDGES = 250,
    parameter real LOSS_NS    = 200.0
) (
    input  logic reference,
    output logic engine_clk,
    output logic locked
);

  // Testbench controls, also writable by hierarchical reference
  int ppm;
  bit stopped;

  int      reference_edges;
  realtime last_reference_edge;

  initial begin
    ppm = PPM;
    void'($value$plusargs("pll_engine_ppm=%d", ppm));
    stopped             = $test$plusargs("pll_engine_stop");
    reference_edges     = 0;
    last_reference_edge = 0.0;
    locked              = 1'b0;
    engine_clk          = 1'b0;
  end

  // Keep the next ideal edge in real picoseconds and wait for the rounded
  // difference, because a 1 ps time step would round any offset below 80 ppm
  // out of the 6.25 ns half period. $realtime is copied before it is scaled,
  // because Verilator casts it to an integer inside an expression.
  real     edge_ps;
  realtime now;

  always begin
    edge_ps += 6250.0 / (1.0 + ppm * 1.0e-6);
    now = $realtime;
    #((edge_ps - now * 1000.0) / 1000.0);
    engine_clk = stopped ? 1'b0 : ~engine_clk;
  end

  // Lock after LOCK_EDGES reference edges, lose it when the reference stops
  always @(posedge reference) begin
    last_reference_edge <= $realtime;
    if (reference_edges < LOCK_EDGES) reference_edges <= reference_edges + 1;
  end

  always begin
    #(10.0);
    if ($realtime - last_reference_edge > LOSS_NS) reference_edges = 0;
    locked = reference_edges >= LOCK_EDGES;
  end

endmodule

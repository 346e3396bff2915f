// Core PLL model

`timescale 1ns / 1ps

// The delays below depend on run-time controls, which Verilator cannot prove nonzero
/* verilator lint_off ZERODLY */

module pll_core #(
    parameter int  PPM        = 0,
    parameter int  LOCK_EDGES = 250,
    parameter real LOSS_NS    = 200.0
) (
    input  logic reference,
    output logic core_clk,
    output logic tx_shift_clk,
    output logic host_clk,
    output logic sram_clk,
    output logic locked
);

  // Testbench controls, also writable by hierarchical reference
  int ppm;
  bit stopped;

  int      reference_edges;
  realtime last_reference_edge;

  initial begin
    ppm = PPM;
    void'($value$plusargs("pll_core_ppm=%d", ppm));
    stopped             = $test$plusargs("pll_core_stop");
    reference_edges     = 0;
    last_reference_edge = 0.0;
    locked              = 1'b0;
    core_clk            = 1'b0;
    tx_shift_clk        = 1'b0;
    host_clk            = 1'b0;
    sram_clk            = 1'b0;
  end

  function automatic real scaled(input real nominal_ns);
    return nominal_ns / (1.0 + ppm * 1.0e-6);
  endfunction

  // Each output keeps its next ideal edge in real picoseconds and waits for the
  // rounded difference, because a 1 ps time step would round any offset below
  // 125 ppm out of the 4 ns half period.
  real core_edge_ps;
  real shift_edge_ps;
  real host_edge_ps;
  real sram_edge_ps;

  // Copy $realtime before scaling it, because Verilator casts it to an integer
  // inside an expression.
  function automatic real delay_to(input real edge_ps);
    realtime now = $realtime;
    return (edge_ps - now * 1000.0) / 1000.0;
  endfunction

  // Output clocks keep running when the reference stops, as a free-running VCO does
  always begin
    core_edge_ps += 1000.0 * scaled(4.0);
    #(delay_to(core_edge_ps));
    core_clk = stopped ? 1'b0 : ~core_clk;
  end

  initial begin
    shift_edge_ps = 1000.0 * scaled(2.0);
    #(delay_to(shift_edge_ps));
    forever begin
      shift_edge_ps += 1000.0 * scaled(4.0);
      #(delay_to(shift_edge_ps));
      tx_shift_clk = stopped ? 1'b0 : ~tx_shift_clk;
    end
  end

  always begin
    host_edge_ps += 1000.0 * scaled(10.0);
    #(delay_to(host_edge_ps));
    host_clk = stopped ? 1'b0 : ~host_clk;
  end

  always begin
    sram_edge_ps += 1000.0 * scaled(5.0);
    #(delay_to(sram_edge_ps));
    sram_clk = stopped ? 1'b0 : ~sram_clk;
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

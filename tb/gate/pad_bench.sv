// Pad cells against the pad model

`timescale 1ns / 1ps

module pad_bench;

  localparam int WIDTH = 4;
  localparam int CYCLES = 4000;

  logic             clk = 1'b0;
  logic             reset = 1'b0;
  logic             drive_next = 1'b0;
  logic [WIDTH-1:0] out = '0;
  logic             far_drives = 1'b0;
  logic [WIDTH-1:0] far_data = '0;
  wire  [WIDTH-1:0] in;
  wire  [WIDTH-1:0] pad;

  tristate_pad #(.WIDTH(WIDTH)) dut (
      .clk       (clk),
      .reset     (reset),
      .drive_next(drive_next),
      .out       (out),
      .in        (in),
      .pad       (pad)
  );

  // Drive the far end of the bus
  assign pad = far_drives ? far_data : 'z;

  always #4 clk = ~clk;

  // Print the bus after each edge
  always @(posedge clk or negedge clk) #1 $display("%0t %b %b %b %b %b", $time, reset, drive_next, out, pad, in);

  int seed = 1;
  int state;

  function automatic int unsigned draw(input int unsigned range);
    return $unsigned($random(state)) % range;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    state = seed;
    $display("pad bench: seed %0d, %0d cycles", seed, CYCLES);

    // Leave the power-up state alone for a few cycles
    repeat (4) @(negedge clk);

    // Drive at random, with the far end at times driving too
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      reset      = draw(16) == 0;
      drive_next = draw(2) == 0;
      out        = WIDTH'(draw(1 << WIDTH));
      far_drives = draw(4) == 0;
      far_data   = WIDTH'(draw(1 << WIDTH));
    end

    $display("pad bench: done");
    $finish;
  end

endmodule

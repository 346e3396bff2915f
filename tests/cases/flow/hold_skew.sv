// Shift register for the hold check

module hold_skew (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic [511:0] stage;

  always_ff @(posedge clk)
    if (reset)
      stage <= '0;
    else
      stage <= {stage[510:0], d};

  assign q = stage[511];

endmodule

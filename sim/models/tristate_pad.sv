// Bidirectional pad model

`timescale 1ns / 1ps

module tristate_pad #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             drive_next,
    input  logic [WIDTH-1:0] out,
    output logic [WIDTH-1:0] in,
    inout  wire  [WIDTH-1:0] pad
);

  // Enable registers, released at power-up and in reset as in the I/O cells
  logic [WIDTH-1:0] driving;

  initial driving = '0;

  always @(posedge clk) begin
    if (reset) driving <= '0;
    else driving <= {WIDTH{drive_next}};
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : lane
    assign pad[bit_index] = driving[bit_index] ? out[bit_index] : 1'bz;
  end

  assign in = pad;

endmodule

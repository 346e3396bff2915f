// Bidirectional pads with registered enables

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

  // The enable is registered once per pad, in the tristate register of that
  // pad's I/O cell. Both cells are instantiated because yosys merges identical
  // inferred flip-flops into one, which no I/O cell can take, and because
  // nextpnr puts an inverter LUT between an inferred tristate enable and its
  // pad. The register resets to 1, which releases the pad. CE and M are left
  // open, because nextpnr 0.11.1 stops in constant packing when they are tied
  // on a register that it has moved into an I/O cell.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : lane
    logic release_pad;

    (* syn_useioff = 1 *)
    TRELLIS_FF #(
        .GSR   ("DISABLED"),
        .CEMUX ("1"),
        .CLKMUX("CLK"),
        .LSRMUX("LSR"),
        .SRMODE("LSR_OVER_CE"),
        .REGSET("SET")
    ) enable_register (
        .CLK(clk),
        .LSR(reset),
        .DI (!drive_next),
        .Q  (release_pad)
    );

    TRELLIS_IO #(
        .DIR("BIDIR")
    ) buffer (
        .B(pad[bit_index]),
        .I(out[bit_index]),
        .T(release_pad),
        .O(in[bit_index])
    );
  end

endmodule

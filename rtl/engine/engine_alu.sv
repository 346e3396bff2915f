// Engine ALU

module engine_alu (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] b_adder,
  input  logic [3:0]  select,
  input  logic [2:0]  logic_operation,
  input  logic        subtract,
  input  logic [4:0]  rotate,
  input  logic [31:0] rotate_mask,
  input  logic [31:0] hash,
  output logic [31:0] result,
  output logic        less
);

  // name the one-hot result groups
  localparam int LOGIC  = 0;
  localparam int ARITH  = 1;
  localparam int HASH   = 2;
  localparam int ROTATE = 3;

  logic [31:0] logical;
  logic [33:0] wide;
  logic [31:0] arithmetic;
  logic        carry;
  logic [63:0] doubled;
  logic [31:0] rotated;

  always_comb
    case (logic_operation)
      3'd1:    logical = b;
      3'd2:    logical = a & b;
      3'd3:    logical = a | b;
      3'd4:    logical = a ^ b;
      default: logical = a;
    endcase

  // One adder serves ADD, SUB and the comparison of MINU and MAXU. B comes
  // in already inverted for a subtraction, and the extra low bit pair feeds
  // the carry in, which keeps it one carry chain. The choice between A and B
  // for MINU and MAXU is left to write back.
  assign wide = {1'b0, a, 1'b1} + {1'b0, b_adder, subtract};
  assign {carry, arithmetic} = wide[33:1];
  assign less = !carry;

  // share one right rotator for ROTM, SHL and SHR
  assign doubled = {a, a} >> rotate;
  assign rotated = doubled[31:0] & rotate_mask;

  assign result = ({32{select[LOGIC]}} & logical)
                | ({32{select[ARITH]}} & arithmetic)
                | ({32{select[HASH]}} & hash)
                | ({32{select[ROTATE]}} & rotated);

endmodule

// Round-robin context pick

module engine_select (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] ready,
  input  logic [15:0] holding,
  output logic        grant_valid,
  output logic [15:0] grant,
  output logic [3:0]  grant_index
);

  // Subtracting the bit above the last grant from the doubled mask clears
  // the lowest set bit at or above it, so the search wraps round on the
  // carry chain instead of through a priority tree.
  function automatic logic [15:0] first_from(input logic [15:0] mask, input logic [15:0] last);
    logic [31:0] doubled, difference, first;
    doubled = {mask, mask};
    difference = doubled - {15'd0, last, 1'b0};
    first = doubled & ~difference;
    return first[15:0] | first[31:16];
  endfunction

  // search the lock holders and all ready contexts side by side
  logic [15:0] last_holder, last_other;
  logic [15:0] holder_ready;
  logic [15:0] holder_grant, other_grant;
  logic        holder_first;

  assign holder_ready = ready & holding;
  assign holder_first = holder_ready != 16'd0;
  assign holder_grant = first_from(holder_ready, last_holder);
  assign other_grant = first_from(ready, last_other);

  assign grant = holder_first ? holder_grant : other_grant;
  assign grant_valid = ready != 16'd0;

  always_comb begin
    grant_index = 4'd0;
    for (int i = 0; i < 16; i++)
      if (grant[i])
        grant_index = grant_index | 4'(i);
  end

  // point both searches at context 0 after reset
  always_ff @(posedge clk)
    if (reset) begin
      last_holder <= 16'h8000;
      last_other <= 16'h8000;
    end else if (holder_first)
      last_holder <= holder_grant;
    else if (grant_valid)
      last_other <= other_grant;

endmodule

// Two-entry skid buffer

module skid_buffer #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // Accept while the spare entry is free
  // in_ready comes from a flop, so the reader's ready never reaches the writer
  // in the same cycle.
  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (out_ready || !out_valid) begin
      // Move the spare entry forward first, else take the input
      if (spare_valid) begin
        out_valid   <= 1'b1;
        out_data    <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        out_data  <= in_data;
      end
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
      spare_data  <= in_data;
    end
  end

endmodule

// Keyed flow hash

module engine_hash (
  input  logic        clk,
  input  logic        reset,

  input  logic        key_write,
  input  logic [6:0]  key_address,
  input  logic [31:0] key_data,

  input  logic [31:0] index,
  output logic [31:0] result
);

  // finalizer of MurmurHash3
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE35;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [16*32-1:0] default_table(int nibble);
    for (int i = 0; i < 16; i++)
      default_table[32*i +: 32] = mix32(32'(16 * nibble + i + 1) * 32'h9E3779B9);
  endfunction

  // register the key write
  logic        write;
  logic [6:0]  write_address;
  logic [31:0] write_data;

  // Start with no write, as the device does after configuration
  initial write = 1'b0;

  always_ff @(posedge clk)
    if (reset) begin
      write <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write <= key_write;
      write_address <= key_address;
      write_data <= key_data;
    end

  // One 16 x 32 table per nibble of the index. The default key is loaded at
  // configuration and is public, so the host must write its own before the
  // links leave bypass. A reset keeps the key. The default words must not be
  // affine in the word number, or the tables cancel and the hash takes only
  // sixteen values.
  logic [31:0] lookups [8];

  for (genvar n = 0; n < 8; n++) begin : tables
    localparam logic [16*32-1:0] DEFAULT_KEY = default_table(n);

    logic [31:0] entries [16];

    initial
      for (int i = 0; i < 16; i++)
        entries[i] = DEFAULT_KEY[32*i +: 32];

    // Gate the write with reset, because the write register holds no defined
    // value before the first reset edge.
    always_ff @(posedge clk)
      if (write && !reset && write_address[6:4] == 3'(n))
        entries[write_address[3:0]] <= write_data;

    assign lookups[n] = entries[index[4*n +: 4]];
  end

  // combine the eight words
  always_comb begin
    result = '0;
    for (int n = 0; n < 8; n++)
      result = result ^ lookups[n];
  end

endmodule

// PHY management master

module mdio_master #(
    parameter bit IO_REGISTERS = 1'b1
) (
    input  logic        clk,
    input  logic        reset,
    output logic        mdc_rise,
    output logic        mdc_fall,
    input  logic        start,
    input  logic        read,
    input  logic [ 4:0] phy,
    input  logic [ 4:0] register_number,
    input  logic [15:0] write_data,
    output logic        busy,
    output logic [15:0] read_data,
    output logic        turnaround_error,
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_drive,
    input  logic        mdio_in
);

  localparam int MDC_CYCLES  = 22;
  localparam int FRAME_BITS  = 64;
  localparam int READ_DRIVEN = 46;
  localparam int TURNAROUND  = 47;

  logic [4:0]  phase;
  logic        step;
  logic        reading;
  logic [6:0]  bit_index;
  logic [63:0] frame;
  logic [15:0] read_shift;
  logic        turnaround_high;
  logic        mdio_sampled;

  // Pin registers
  // The first stage of the MDIO synchronizer and the MDC and MDIO output
  // registers sit in the I/O cells. The MDIO enable stays in the fabric,
  // because nextpnr puts an inverter between a tristate enable and the pad.
  (* syn_useioff = IO_REGISTERS *) logic mdc_register;
  (* syn_useioff = IO_REGISTERS *) logic mdio_out_register;
  (* syn_useioff = IO_REGISTERS, async_reg = "true" *) logic mdio_pin;
  (* async_reg = "true" *) logic mdio_second;

  // Divide host_clk by 22
  // Phases 0 to 10 are high and 11 to 21 low. The 440 ns period keeps every
  // phase above the clause 22 minimums with the reference 100 ppm fast and
  // the PLL's jitter on top, which a period of exactly 400 ns would not.
  logic high_phase;

  assign high_phase = phase < 5'(MDC_CYCLES / 2);
  assign mdc_rise   = phase == 5'(MDC_CYCLES - 1);
  assign mdc_fall   = phase == 5'(MDC_CYCLES / 2 - 1);

  // Finish a high phase that a reset lands in, then rest low until the
  // release, because clause 22 sets a minimum high time but no maximum low
  // time. The phase counter tells the level, since the MDC register in its
  // I/O cell cannot feed the fabric.
  always_ff @(posedge clk) begin
    if (!reset || high_phase) begin
      phase <= mdc_rise ? 5'd0 : phase + 5'd1;
      if (mdc_rise) mdc_register <= 1'b1;
      else if (mdc_fall) mdc_register <= 1'b0;
    end else begin
      phase        <= 5'(MDC_CYCLES / 2);
      mdc_register <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) step <= mdc_fall;
    else step <= 1'b0;
  end

  assign mdc = mdc_register;

  // Synchronize the PHY's data
  // The input register takes the reset of the output register beside it,
  // because the two registers of one I/O cell share their set and reset line.
  always_ff @(posedge clk) begin
    if (reset) mdio_pin <= 1'b0;
    else mdio_pin <= mdio_in;
    mdio_second <= mdio_pin;
  end

  assign mdio_sampled = mdio_second;

  // Send one management frame per start
  // MDIO moves one cycle after MDC falls and is sampled as MDC rises. A read
  // releases the line after the register address, for the turnaround and data.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy              <= 1'b0;
      reading           <= 1'b0;
      bit_index         <= '0;
      frame             <= '0;
      read_shift        <= '0;
      turnaround_high   <= 1'b0;
      read_data         <= '0;
      turnaround_error  <= 1'b0;
      mdio_out_register <= 1'b0;
      mdio_drive        <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        bit_index <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register_number,
                      2'b10, write_data};
      end
    end else begin
      if (step) begin
        if (bit_index == 7'(FRAME_BITS)) begin
          busy       <= 1'b0;
          mdio_drive <= 1'b0;
          if (reading) begin
            read_data        <= read_shift;
            turnaround_error <= turnaround_high;
          end
        end else begin
          mdio_out_register <= frame[63];
          mdio_drive        <= !reading || bit_index < 7'(READ_DRIVEN);
          frame             <= {frame[62:0], 1'b0};
          bit_index         <= bit_index + 7'd1;
        end
      end

      // Check that the PHY pulls the second turnaround bit low
      if (mdc_rise && reading && bit_index == 7'(TURNAROUND + 1)) begin
        turnaround_high <= mdio_sampled;
      end

      // Take data bits 15 to 0, which are frame bits 48 to 63
      if (mdc_rise && reading && bit_index > 7'(FRAME_BITS - 16)) begin
        read_shift <= {read_shift[14:0], mdio_sampled};
      end
    end
  end

  assign mdio_out = mdio_out_register;

endmodule

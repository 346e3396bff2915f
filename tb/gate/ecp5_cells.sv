// Block RAM, DDR, pad, PLL, oscillator and clock buffer cells for the netlist

`timescale 1ns / 1ps

// DP16KD as Yosys maps it. The 16K data bits and 2K parity bits form 1,024
// words of 18 bits, and a port of width w addresses them through ADx13:0 in
// units of one bit of a 9-bit byte, the ninth bit reachable at widths 9 and 18
// only. Ports of 18 bits take byte enables on ADx1:0, and a 36-bit pair (port A
// written, port B read) uses both data buses with byte enables on ADA3:0. The
// pin multiplexers must keep their pins (the netlist step checks this).
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter integer WID = 0,
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0,
    parameter ADA0MUX = "ADA0",
    parameter ADA1MUX = "ADA1",
    parameter ADA2MUX = "ADA2",
    parameter ADA3MUX = "ADA3",
    parameter ADA4MUX = "ADA4",
    parameter ADA5MUX = "ADA5",
    parameter ADA6MUX = "ADA6",
    parameter ADA7MUX = "ADA7",
    parameter ADA8MUX = "ADA8",
    parameter ADA9MUX = "ADA9",
    parameter ADA10MUX = "ADA10",
    parameter ADA11MUX = "ADA11",
    parameter ADA12MUX = "ADA12",
    parameter ADA13MUX = "ADA13",
    parameter DIA0MUX = "DIA0",
    parameter DIA1MUX = "DIA1",
    parameter DIA2MUX = "DIA2",
    parameter DIA3MUX = "DIA3",
    parameter DIA4MUX = "DIA4",
    parameter DIA5MUX = "DIA5",
    parameter DIA6MUX = "DIA6",
    parameter DIA7MUX = "DIA7",
    parameter DIA8MUX = "DIA8",
    parameter DIA9MUX = "DIA9",
    parameter DIA10MUX = "DIA10",
    parameter DIA11MUX = "DIA11",
    parameter DIA12MUX = "DIA12",
    parameter DIA13MUX = "DIA13",
    parameter DIA14MUX = "DIA14",
    parameter DIA15MUX = "DIA15",
    parameter DIA16MUX = "DIA16",
    parameter DIA17MUX = "DIA17",
    parameter DOA0MUX = "DOA0",
    parameter DOA1MUX = "DOA1",
    parameter DOA2MUX = "DOA2",
    parameter DOA3MUX = "DOA3",
    parameter DOA4MUX = "DOA4",
    parameter DOA5MUX = "DOA5",
    parameter DOA6MUX = "DOA6",
    parameter DOA7MUX = "DOA7",
    parameter DOA8MUX = "DOA8",
    parameter DOA9MUX = "DOA9",
    parameter DOA10MUX = "DOA10",
    parameter DOA11MUX = "DOA11",
    parameter DOA12MUX = "DOA12",
    parameter DOA13MUX = "DOA13",
    parameter DOA14MUX = "DOA14",
    parameter DOA15MUX = "DOA15",
    parameter DOA16MUX = "DOA16",
    parameter DOA17MUX = "DOA17",
    parameter CEAMUX = "CEA",
    parameter OCEAMUX = "OCEA",
    parameter WEAMUX = "WEA",
    parameter RSTAMUX = "RSTA",
    parameter CSA0MUX = "CSA0",
    parameter CSA1MUX = "CSA1",
    parameter CSA2MUX = "CSA2",
    parameter ADB0MUX = "ADB0",
    parameter ADB1MUX = "ADB1",
    parameter ADB2MUX = "ADB2",
    parameter ADB3MUX = "ADB3",
    parameter ADB4MUX = "ADB4",
    parameter ADB5MUX = "ADB5",
    parameter ADB6MUX = "ADB6",
    parameter ADB7MUX = "ADB7",
    parameter ADB8MUX = "ADB8",
    parameter ADB9MUX = "ADB9",
    parameter ADB10MUX = "ADB10",
    parameter ADB11MUX = "ADB11",
    parameter ADB12MUX = "ADB12",
    parameter ADB13MUX = "ADB13",
    parameter DIB0MUX = "DIB0",
    parameter DIB1MUX = "DIB1",
    parameter DIB2MUX = "DIB2",
    parameter DIB3MUX = "DIB3",
    parameter DIB4MUX = "DIB4",
    parameter DIB5MUX = "DIB5",
    parameter DIB6MUX = "DIB6",
    parameter DIB7MUX = "DIB7",
    parameter DIB8MUX = "DIB8",
    parameter DIB9MUX = "DIB9",
    parameter DIB10MUX = "DIB10",
    parameter DIB11MUX = "DIB11",
    parameter DIB12MUX = "DIB12",
    parameter DIB13MUX = "DIB13",
    parameter DIB14MUX = "DIB14",
    parameter DIB15MUX = "DIB15",
    parameter DIB16MUX = "DIB16",
    parameter DIB17MUX = "DIB17",
    parameter DOB0MUX = "DOB0",
    parameter DOB1MUX = "DOB1",
    parameter DOB2MUX = "DOB2",
    parameter DOB3MUX = "DOB3",
    parameter DOB4MUX = "DOB4",
    parameter DOB5MUX = "DOB5",
    parameter DOB6MUX = "DOB6",
    parameter DOB7MUX = "DOB7",
    parameter DOB8MUX = "DOB8",
    parameter DOB9MUX = "DOB9",
    parameter DOB10MUX = "DOB10",
    parameter DOB11MUX = "DOB11",
    parameter DOB12MUX = "DOB12",
    parameter DOB13MUX = "DOB13",
    parameter DOB14MUX = "DOB14",
    parameter DOB15MUX = "DOB15",
    parameter DOB16MUX = "DOB16",
    parameter DOB17MUX = "DOB17",
    parameter CEBMUX = "CEB",
    parameter OCEBMUX = "OCEB",
    parameter WEBMUX = "WEB",
    parameter RSTBMUX = "RSTB",
    parameter CSB0MUX = "CSB0",
    parameter CSB1MUX = "CSB1",
    parameter CSB2MUX = "CSB2"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
           DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
           DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
           DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
           DOB1, DOB0
);

  initial if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36) $fatal(1, "DP16KD: a 36-bit read needs a 36-bit write port");

  logic [17:0] words[1024];

  task automatic load(input logic [5:0] row, input logic [319:0] value);
    for (int i = 0; i < 16; i++) words[{row, 4'(i)}] = value[20*i+:18];
  endtask

  initial begin
    load(6'h00, INITVAL_00);
    load(6'h01, INITVAL_01);
    load(6'h02, INITVAL_02);
    load(6'h03, INITVAL_03);
    load(6'h04, INITVAL_04);
    load(6'h05, INITVAL_05);
    load(6'h06, INITVAL_06);
    load(6'h07, INITVAL_07);
    load(6'h08, INITVAL_08);
    load(6'h09, INITVAL_09);
    load(6'h0A, INITVAL_0A);
    load(6'h0B, INITVAL_0B);
    load(6'h0C, INITVAL_0C);
    load(6'h0D, INITVAL_0D);
    load(6'h0E, INITVAL_0E);
    load(6'h0F, INITVAL_0F);
    load(6'h10, INITVAL_10);
    load(6'h11, INITVAL_11);
    load(6'h12, INITVAL_12);
    load(6'h13, INITVAL_13);
    load(6'h14, INITVAL_14);
    load(6'h15, INITVAL_15);
    load(6'h16, INITVAL_16);
    load(6'h17, INITVAL_17);
    load(6'h18, INITVAL_18);
    load(6'h19, INITVAL_19);
    load(6'h1A, INITVAL_1A);
    load(6'h1B, INITVAL_1B);
    load(6'h1C, INITVAL_1C);
    load(6'h1D, INITVAL_1D);
    load(6'h1E, INITVAL_1E);
    load(6'h1F, INITVAL_1F);
    load(6'h20, INITVAL_20);
    load(6'h21, INITVAL_21);
    load(6'h22, INITVAL_22);
    load(6'h23, INITVAL_23);
    load(6'h24, INITVAL_24);
    load(6'h25, INITVAL_25);
    load(6'h26, INITVAL_26);
    load(6'h27, INITVAL_27);
    load(6'h28, INITVAL_28);
    load(6'h29, INITVAL_29);
    load(6'h2A, INITVAL_2A);
    load(6'h2B, INITVAL_2B);
    load(6'h2C, INITVAL_2C);
    load(6'h2D, INITVAL_2D);
    load(6'h2E, INITVAL_2E);
    load(6'h2F, INITVAL_2F);
    load(6'h30, INITVAL_30);
    load(6'h31, INITVAL_31);
    load(6'h32, INITVAL_32);
    load(6'h33, INITVAL_33);
    load(6'h34, INITVAL_34);
    load(6'h35, INITVAL_35);
    load(6'h36, INITVAL_36);
    load(6'h37, INITVAL_37);
    load(6'h38, INITVAL_38);
    load(6'h39, INITVAL_39);
    load(6'h3A, INITVAL_3A);
    load(6'h3B, INITVAL_3B);
    load(6'h3C, INITVAL_3C);
    load(6'h3D, INITVAL_3D);
    load(6'h3E, INITVAL_3E);
    load(6'h3F, INITVAL_3F);
  end

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                        DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                        DIB3, DIB2, DIB1, DIB0};
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == csdecode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == csdecode(CSDECODE_B);
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

  function automatic logic [2:0] csdecode(input logic [39:0] text);
    return {text[16], text[8], text[0]};
  endfunction

  // Place of a narrow access within its 18-bit word
  function automatic integer lane_offset(input integer width, input logic [13:0] address);
    case (width)
      9: return 9 * address[3];
      4: return 9 * address[3] + 4 * address[2];
      2: return 9 * address[3] + 2 * address[2:1];
      1: return 9 * address[3] + {29'd0, address[2:0]};
      default: return 0;
    endcase
  endfunction

  function automatic logic [17:0] lane_ones(input integer width);
    return width >= 18 ? 18'h3FFFF : (18'h1 << width) - 18'h1;
  endfunction

  function automatic logic [17:0] write_mask(input integer width, input logic [13:0] address);
    if (width >= 18) return {{9{address[1]}}, {9{address[0]}}};
    return lane_ones(width) << lane_offset(width, address);
  endfunction

  function automatic logic [17:0] merged(input logic [17:0] old, input integer width, input logic [13:0] address,
                                         input logic [17:0] data);
    return (old & ~write_mask(width, address)) | ((data << lane_offset(width, address)) & write_mask(width, address));
  endfunction

  function automatic logic [17:0] lane(input logic [17:0] word, input integer width, input logic [13:0] address);
    return (word >> lane_offset(width, address)) & lane_ones(width);
  endfunction

  logic [35:0] latch_a = '0, latch_b = '0;
  logic [35:0] register_a = '0, register_b = '0;

  // Port A, or the write half of a 36-bit pair
  always @(posedge clock_a or posedge async_reset_a) begin
    logic [9:0] index;
    if (async_reset_a || RSTA) begin
      latch_a    <= '0;
      register_a <= '0;
    end else begin
      if (OCEA) register_a <= latch_a;
      if (CEA && select_a) begin
        index = address_a[13:4];
        if (DATA_WIDTH_A == 36) begin
          if (WEA) begin
            words[{address_a[13:5], 1'b0}] <= merged(words[{address_a[13:5], 1'b0}], 18, {12'd0, address_a[1:0]},
                                                    data_a);
            words[{address_a[13:5], 1'b1}] <= merged(words[{address_a[13:5], 1'b1}], 18, {12'd0, address_a[3:2]},
                                                    data_b);
          end
        end else if (WEA) begin
          words[index] <= merged(words[index], DATA_WIDTH_A, address_a, data_a);
          if (WRITEMODE_A == "WRITETHROUGH")
            latch_a <= {18'd0, lane(merged(words[index], DATA_WIDTH_A, address_a, data_a), DATA_WIDTH_A, address_a)};
          else if (WRITEMODE_A == "READBEFOREWRITE")
            latch_a <= {18'd0, lane(words[index], DATA_WIDTH_A, address_a)};
        end else begin
          latch_a <= {18'd0, lane(words[index], DATA_WIDTH_A, address_a)};
        end
      end
    end
  end

  // Port B, or the read of a 36-bit pair
  always @(posedge clock_b or posedge async_reset_b) begin
    logic [9:0] index;
    if (async_reset_b || RSTB) begin
      latch_b    <= '0;
      register_b <= '0;
    end else begin
      if (OCEB) register_b <= latch_b;
      if (CEB && select_b) begin
        index = address_b[13:4];
        if (DATA_WIDTH_B == 36) begin
          latch_b <= {words[{address_b[13:5], 1'b1}], words[{address_b[13:5], 1'b0}]};
        end else if (WEB) begin
          words[index] <= merged(words[index], DATA_WIDTH_B, address_b, data_b);
          if (WRITEMODE_B == "WRITETHROUGH")
            latch_b <= {18'd0, lane(merged(words[index], DATA_WIDTH_B, address_b, data_b), DATA_WIDTH_B, address_b)};
          else if (WRITEMODE_B == "READBEFOREWRITE")
            latch_b <= {18'd0, lane(words[index], DATA_WIDTH_B, address_b)};
        end else begin
          latch_b <= {18'd0, lane(words[index], DATA_WIDTH_B, address_b)};
        end
      end
    end
  end

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1,
          DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1,
          DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule

// The PLLs of the image, by their divider settings, on the project's own models
module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
    input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  if (CLKI_DIV == 1 && CLKFB_DIV == 5 && CLKOP_DIV == 4) begin : core
    pll_core model (
        .reference   (CLKI),
        .core_clk    (CLKOP),
        .tx_shift_clk(CLKOS),
        .host_clk    (CLKOS2),
        .sram_clk    (CLKOS3),
        .locked      (LOCK)
    );
  end else if (CLKI_DIV == 5 && CLKFB_DIV == 16 && CLKOP_DIV == 8) begin : engine
    pll_engine model (
        .reference (CLKI),
        .engine_clk(CLKOP),
        .locked    (LOCK)
    );
    assign CLKOS  = 1'b0;
    assign CLKOS2 = 1'b0;
    assign CLKOS3 = 1'b0;
  end else begin : unknown
    initial $fatal(1, "EHXPLLL: no model for CLKI_DIV %0d, CLKFB_DIV %0d, CLKOP_DIV %0d", CLKI_DIV, CLKFB_DIV,
                   CLKOP_DIV);
  end

endmodule

module OSCG #(
    parameter integer DIV = 128
) (
    output OSC
);

  initial if (DIV != 128) $fatal(1, "OSCG: the oscillator model runs at DIV 128 only");

  oscillator model (.osc_clk(OSC));

endmodule

module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);

  global_buffer model (
      .clk_in (CLKI),
      .clk_out(CLKO)
  );

endmodule

// Input delay
// The delay is left out, as in the RTL model of the receive cells, so the
// capture sees the data at the pin.
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);

  assign Z = A;

endmodule

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);

  ddr_input #(.WIDTH(1)) model (
      .clk   (SCLK),
      .pad   (D),
      .q_rise(Q0),
      .q_fall(Q1)
  );

endmodule

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

  ddr_output #(.WIDTH(1)) model (
      .clk   (SCLK),
      .d_rise(D0),
      .d_fall(D1),
      .pad   (Q)
  );

endmodule

// Bidirectional pad
// Yosys's model tests T against z, which Verilator cannot take on a port, so
// this one is used in its place. T high releases the pad.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);

  initial if (DIR != "BIDIR") $fatal(1, "TRELLIS_IO: the netlist uses only bidirectional pads, not %s", DIR);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

// Trellis cell declarations for synthesis

// The yosys simulation library defines these cells with specify blocks that
// slang rejects once a cell is instantiated. This file is read as a library
// ahead of it, so slang keeps these empty definitions and yosys keeps the
// instances as cells.
(* blackbox *)
module TRELLIS_FF (
    input  CLK,
    input  LSR,
    input  CE,
    input  DI,
    input  M,
    output Q
);
  parameter GSR    = "ENABLED";
  parameter CEMUX  = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
endmodule

(* blackbox *)
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);
  parameter DIR = "INPUT";
endmodule

// Microinstruction fields and codes

package engine_pkg;

  // field positions
  localparam int F_TARGET    = 0;
  localparam int F_SOP       = 10;
  localparam int F_MSEL      = 13;
  localparam int F_MSH       = 16;
  localparam int F_MW        = 21;
  localparam int F_MCOND     = 24;
  localparam int F_COP       = 25;
  localparam int F_CSEL      = 28;
  localparam int F_CHALF     = 31;
  localparam int F_SETF      = 32;
  localparam int F_CMASK     = 33;
  localparam int F_CVAL      = 49;
  localparam int F_AOP       = 65;
  localparam int F_ASEL      = 69;
  localparam int F_RA        = 72;
  localparam int F_BSEL      = 77;
  localparam int F_RB        = 79;
  localparam int F_RD        = 84;
  localparam int F_SH        = 89;
  localparam int F_IMM       = 94;
  localparam int F_XEN       = 110;
  localparam int F_XBASE     = 111;
  localparam int F_XOFF      = 113;
  localparam int F_XSIZE     = 120;
  localparam int F_SIDE      = 122;
  localparam int F_TABLE     = 125;
  localparam int F_KEYSEL    = 128;
  localparam int F_VERDICT   = 130;
  localparam int F_RULESEL   = 131;
  localparam int F_ENDCOND   = 132;
  localparam int F_RESERVED  = 134;

  // operand sources of asel, csel and msel
  localparam logic [2:0] SRC_RA     = 3'd0;
  localparam logic [2:0] SRC_X      = 3'd1;
  localparam logic [2:0] SRC_R      = 3'd2;
  localparam logic [2:0] SRC_DCLASS = 3'd3;
  localparam logic [2:0] SRC_DLEN   = 3'd4;
  localparam logic [2:0] SRC_DSTAMP = 3'd5;
  localparam logic [2:0] SRC_F      = 3'd6;
  localparam logic [2:0] SRC_ZERO   = 3'd7;

  // ALU operations
  localparam logic [3:0] AOP_PASS  = 4'd0;
  localparam logic [3:0] AOP_ADD   = 4'd1;
  localparam logic [3:0] AOP_SUB   = 4'd2;
  localparam logic [3:0] AOP_AND   = 4'd3;
  localparam logic [3:0] AOP_OR    = 4'd4;
  localparam logic [3:0] AOP_XOR   = 4'd5;
  localparam logic [3:0] AOP_ROTM  = 4'd6;
  localparam logic [3:0] AOP_MINU  = 4'd7;
  localparam logic [3:0] AOP_MAXU  = 4'd8;
  localparam logic [3:0] AOP_HASH  = 4'd9;
  localparam logic [3:0] AOP_SELF  = 4'd10;
  localparam logic [3:0] AOP_SWAPF = 4'd11;
  localparam logic [3:0] AOP_SHL   = 4'd12;
  localparam logic [3:0] AOP_SHR   = 4'd13;

  // conditions
  localparam logic [2:0] COP_NONE = 3'd0;
  localparam logic [2:0] COP_EQ   = 3'd1;
  localparam logic [2:0] COP_NE   = 3'd2;
  localparam logic [2:0] COP_LT   = 3'd3;
  localparam logic [2:0] COP_GE   = 3'd4;
  localparam logic [2:0] COP_EQB  = 3'd5;
  localparam logic [2:0] COP_NEB  = 3'd6;
  localparam logic [2:0] COP_GTU  = 3'd7;

  // sequencer operations
  localparam logic [2:0] SOP_NEXT = 3'd0;
  localparam logic [2:0] SOP_JUMP = 3'd1;
  localparam logic [2:0] SOP_BRT  = 3'd2;
  localparam logic [2:0] SOP_BRF  = 3'd3;
  localparam logic [2:0] SOP_CALL = 3'd4;
  localparam logic [2:0] SOP_RET  = 3'd5;
  localparam logic [2:0] SOP_MWAY = 3'd6;

  // side operations
  localparam logic [2:0] SIDE_NONE   = 3'd0;
  localparam logic [2:0] SIDE_TABLE  = 3'd1;
  localparam logic [2:0] SIDE_FLOCK  = 3'd2;
  localparam logic [2:0] SIDE_SREAD  = 3'd3;
  localparam logic [2:0] SIDE_SWRITE = 3'd4;
  localparam logic [2:0] SIDE_END    = 3'd5;
  localparam logic [2:0] SIDE_POLICE = 3'd6;

  // limits
  localparam int STACK_DEPTH  = 8;
  localparam int ISSUE_BUDGET = 64;

endpackage

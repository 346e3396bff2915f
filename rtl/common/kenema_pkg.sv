// Shared field positions and codes

package kenema_pkg;

  // descriptor, dispatch to engine
  localparam int DESC_WIDTH        = 104;
  localparam int DESC_SLOT_LSB     = 0;
  localparam int DESC_PORT_BIT     = 4;
  localparam int DESC_SEQ_LSB      = 5;
  localparam int DESC_LENGTH_LSB   = 11;
  localparam int DESC_STAMP_LSB    = 22;
  localparam int DESC_CLASS_LSB    = 54;
  localparam int DESC_VID_LSB      = 59;
  localparam int DESC_PROTO_LSB    = 71;
  localparam int DESC_PAYLOAD_LSB  = 79;
  localparam int DESC_L3_LSB       = 90;
  localparam int DESC_L4_LSB       = 97;

  // verdict, engine to core
  localparam int VERDICT_WIDTH     = 36;
  localparam int VERDICT_SLOT_LSB  = 0;
  localparam int VERDICT_PORT_BIT  = 4;
  localparam int VERDICT_SEQ_LSB   = 5;
  localparam int VERDICT_CODE_LSB  = 11;
  localparam int VERDICT_RULE_LSB  = 13;
  localparam int VERDICT_LENGTH_LSB = 25;

  localparam logic [1:0] VERDICT_FORWARD = 2'd0;
  localparam logic [1:0] VERDICT_DROP    = 2'd1;
  localparam logic [1:0] VERDICT_FAULT   = 2'd2;

  // frame classes, bits 3:0 of the class field
  localparam logic [3:0] CLASS_OTHER      = 4'd0;
  localparam logic [3:0] CLASS_ARP        = 4'd1;
  localparam logic [3:0] CLASS_IPV4_TCP   = 4'd2;
  localparam logic [3:0] CLASS_IPV4_UDP   = 4'd3;
  localparam logic [3:0] CLASS_IPV4_ICMP  = 4'd4;
  localparam logic [3:0] CLASS_IPV4_OTHER = 4'd5;
  localparam logic [3:0] CLASS_IPV6_TCP   = 4'd6;
  localparam logic [3:0] CLASS_IPV6_UDP   = 4'd7;
  localparam logic [3:0] CLASS_IPV6_ICMP  = 4'd8;
  localparam logic [3:0] CLASS_IPV6_OTHER = 4'd9;
  localparam logic [3:0] CLASS_IP_BAD     = 4'd10;
  localparam logic [3:0] CLASS_IP_FRAG    = 4'd11;
  localparam logic [3:0] CLASS_L4_SHORT   = 4'd12;
  localparam logic [3:0] CLASS_TAGS       = 4'd13;

  // fixed rule numbers
  localparam logic [11:0] RULE_FAULT = 12'd13;

  // MAC frame status
  localparam logic [2:0] STATUS_GOOD      = 3'd0;
  localparam logic [2:0] STATUS_FCS_ERROR = 3'd1;
  localparam logic [2:0] STATUS_RUNT      = 3'd2;
  localparam logic [2:0] STATUS_OVERSIZE  = 3'd3;
  localparam logic [2:0] STATUS_PHY_ERROR = 3'd4;
  localparam logic [2:0] STATUS_ABORTED   = 3'd5;

  // microinstruction fields
  localparam int WORD_WIDTH = 144;

endpackage

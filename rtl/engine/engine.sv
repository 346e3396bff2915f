// Microcode engine

module engine
  import kenema_pkg::*;
  import engine_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         reset,

  // header RAM write port
  input  logic         core_clk,
  input  logic         header_write,
  input  logic [8:0]   header_address,
  input  logic [31:0]  header_data,

  // descriptors and verdicts
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [103:0] desc_data,

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [35:0]  verdict_data,

  // control store
  output logic [9:0]   cs_address,
  output logic         cs_enable,
  input  logic [143:0] cs_data,

  // rule tables
  output logic         table_request_valid,
  input  logic         table_request_ready,
  output logic [3:0]   table_request_context,
  output logic         table_request_port,
  output logic [2:0]   table_request_table,
  output logic [15:0]  table_request_key,
  output logic         table_request_police,
  output logic [10:0]  table_request_length,
  output logic [31:0]  table_request_stamp,
  output logic [5:0]   table_request_seq,
  input  logic         table_response_valid,
  input  logic [3:0]   table_response_context,
  input  logic [31:0]  table_response_data,

  // hash key, written by the host
  input  logic         hash_key_write,
  input  logic [6:0]   hash_key_address,
  input  logic [31:0]  hash_key_data,

  // SRAM
  output logic         sram_request_valid,
  input  logic         sram_request_ready,
  output logic         sram_request_write,
  output logic [16:0]  sram_request_address,
  output logic [31:0]  sram_request_data,
  output logic [4:0]   sram_request_tag,
  input  logic         sram_response_valid,
  input  logic [4:0]   sram_response_tag,
  input  logic [31:0]  sram_response_data,
  input  logic         sram_response_error,

  // host accesses to the flow and host tables, requester 16
  input  logic         host_lock_valid,
  output logic         host_lock_ready,
  input  logic [1:0]   host_lock_operation,
  input  logic [31:0]  host_lock_value,
  output logic         host_lock_answer_valid,
  output logic         host_lock_answer_error,
  output logic [31:0]  host_lock_answer_data,
  output logic         host_lock_write_done,

  // status
  output logic [15:0]  context_busy,
  output logic [15:0]  context_start,
  output logic [15:0]  fault_count,
  output logic         heartbeat,

  // trace
  output logic         trace_grant_valid,
  output logic         trace_grant_host,
  output logic         trace_grant_port,
  output logic [5:0]   trace_grant_seq,
  output logic         trace_end_valid,
  output logic         trace_end_port,
  output logic [5:0]   trace_end_seq,
  output logic [1:0]   trace_end_verdict,
  output logic [11:0]  trace_end_rule
);

  localparam int DESCRIPTOR_BITS = 86;

  localparam logic [1:0] RESULT_ZERO   = 2'd0;
  localparam logic [1:0] RESULT_TABLE  = 2'd1;
  localparam logic [1:0] RESULT_MEMORY = 2'd2;

  localparam logic [1:0] LOCK_FLOCK     = 2'd0;
  localparam logic [1:0] LOCK_SREAD     = 2'd1;
  localparam logic [1:0] LOCK_SWRITE    = 2'd2;
  localparam logic [1:0] LOCK_FRAME_END = 2'd3;

  // ------------------------------------------------------------------
  // Context state

  logic [15:0] ready;
  logic [15:0] busy;
  logic [15:0] fresh;
  logic [15:0] flag;
  logic [15:0] fault_pending;
  logic [15:0] lock_owned;
  logic [15:0] waiting_table;
  logic [15:0] waiting_sram;
  logic [15:0] waiting_lock;
  logic [15:0] l4_written;
  logic [1:0]  result_source [16];
  logic        finished_valid;
  logic [3:0]  finished_context;

  // hold wide state in distributed RAM, one writer each
  logic [9:0]  program_counters [16];
  logic [10:0] counts [16];
  logic [6:0]  l4_bases [16];
  logic [13:0] dispatch_bases [16];
  logic [31:0] table_results [16];
  logic [31:0] memory_results [16];
  logic [DESCRIPTOR_BITS-1:0] descriptors [16];
  logic [6:0]  identities [16];
  logic [9:0]  stack [128];

  assign context_busy = busy;

  // ------------------------------------------------------------------
  // Descriptor intake

  // Hold the descriptor in a register until its slot is free. The slot is
  // free unless dispatch breaks the slot rule, and the register keeps
  // desc_ready off the busy flags.
  logic         incoming_valid;
  logic [103:0] incoming;
  logic [15:0]  incoming_slot;
  logic [15:0]  install_slot;
  logic         install;
  logic [3:0]   install_context;

  assign desc_ready = !reset && !incoming_valid;
  assign install_slot = incoming_valid ? incoming_slot & ~busy : 16'd0;
  assign install = install_slot != 16'd0;
  assign install_context = incoming[DESC_SLOT_LSB +: 4];

  // mark a frame start for the stall monitor
  always_ff @(posedge clk)
    if (reset)
      context_start <= '0;
    else
      context_start <= install_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
      incoming <= '0;
      incoming_slot <= '0;
    end else if (desc_valid && desc_ready) begin
      incoming_valid <= 1'b1;
      incoming <= desc_data;
      incoming_slot <= 16'd1 << desc_data[DESC_SLOT_LSB +: 4];
    end else if (install)
      incoming_valid <= 1'b0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && desc_valid && desc_ready && busy[desc_data[DESC_SLOT_LSB +: 4]])
      $display("engine %0d: descriptor for busy slot %0d waits", ENGINE, desc_data[DESC_SLOT_LSB +: 4]);
`endif

  // Write the descriptor fields in the cycle after the install, to keep the
  // load of the install flag small. The intake register still holds the
  // descriptor then, and the first pick reads the bases a cycle later.
  logic install_write;

  always_ff @(posedge clk)
    if (reset)
      install_write <= 1'b0;
    else
      install_write <= install;

  // Store the bases apart from the other fields because they are read a
  // stage earlier.
  always_ff @(posedge clk)
    if (install_write) begin
      dispatch_bases[install_context] <= {incoming[DESC_L4_LSB +: 7], incoming[DESC_L3_LSB +: 7]};
      descriptors[install_context] <= {
        incoming[DESC_PAYLOAD_LSB +: 11],
        incoming[DESC_PROTO_LSB +: 8],
        incoming[DESC_VID_LSB +: 12],
        incoming[DESC_CLASS_LSB +: 5],
        incoming[DESC_STAMP_LSB +: 32],
        incoming[DESC_LENGTH_LSB +: 11],
        incoming[DESC_SEQ_LSB +: 6],
        incoming[DESC_PORT_BIT]
      };
      identities[install_context] <= {incoming[DESC_SEQ_LSB +: 6], incoming[DESC_PORT_BIT]};
    end

  // ------------------------------------------------------------------
  // Pick

  logic        pick_valid;
  logic [15:0] pick_grant;
  logic [3:0]  pick_context;

  // Pick a context that holds a flow lock first, so the passes of its
  // locked section are not delayed by other frames.
  engine_select pick (
    .clk(clk),
    .reset(reset),
    .ready(ready),
    .holding(lock_owned),
    .grant_valid(pick_valid),
    .grant(pick_grant),
    .grant_index(pick_context)
  );

  logic       address_valid;
  logic [3:0] address_context;
  logic       address_fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_context <= '0;
      address_fresh <= 1'b0;
    end else begin
      address_valid <= pick_valid;
      address_context <= pick_context;
      address_fresh <= (pick_grant & fresh) != 16'd0;
    end
  end

  // ------------------------------------------------------------------
  // Address

  // start a new frame at 0
  assign cs_address = address_fresh ? 10'd0 : program_counters[address_context];
  assign cs_enable = address_valid;

  logic       fetch_valid;
  logic [3:0] fetch_context;
  logic [9:0] fetch_pc;
  logic       fetch_fresh;
  logic [6:0] fetch_l3, fetch_l4;
  logic [6:0] address_l3, address_l4_dispatch;

  assign {address_l4_dispatch, address_l3} = dispatch_bases[address_context];

  // Drop a pick made in the write back cycle of an END that did end the
  // frame. The context rejoined the ready mask from execute, before the
  // condition was known.
  logic address_cancel;

  assign address_cancel = finished_valid && finished_context == address_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_context <= '0;
      fetch_pc <= '0;
      fetch_fresh <= 1'b0;
      fetch_l3 <= '0;
      fetch_l4 <= '0;
      heartbeat <= 1'b0;
    end else begin
      fetch_valid <= address_valid && !address_cancel;
      fetch_context <= address_context;
      fetch_pc <= cs_address;
      fetch_fresh <= address_fresh;
      fetch_l3 <= address_l3;
      fetch_l4 <= l4_written[address_context] ? l4_bases[address_context] : address_l4_dispatch;
      if (address_valid && !address_cancel)
        heartbeat <= !heartbeat;
    end
  end

  // ------------------------------------------------------------------
  // Fetch

  // Register the control store output before any logic sees it. The block
  // RAM has no output register, and its clock-to-output delay with the route
  // to either engine of a pair leaves no room for logic in this cycle.
  logic         word_valid;
  logic [3:0]   word_context;
  logic [9:0]   word_pc;
  logic         word_fresh;
  logic [6:0]   word_l3, word_l4;
  logic [143:0] word_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_context <= '0;
      word_pc <= '0;
      word_fresh <= 1'b0;
      word_l3 <= '0;
      word_l4 <= '0;
      word_data <= '0;
    end else begin
      word_valid <= fetch_valid;
      word_context <= fetch_context;
      word_pc <= fetch_pc;
      word_fresh <= fetch_fresh;
      word_l3 <= fetch_l3;
      word_l4 <= fetch_l4;
      word_data <= cs_data;
    end
  end

  // ------------------------------------------------------------------
  // Word

  logic [DESCRIPTOR_BITS-1:0] word_descriptor;
  logic [31:0] word_result;
  logic [6:0]  word_issued;
  logic [3:0]  word_depth;

  // read issue count and stack depth
  assign {word_issued, word_depth} = word_fresh ? 11'd0 : counts[word_context];

  assign word_descriptor = descriptors[word_context];

  always_comb
    case (result_source[word_context])
      RESULT_TABLE:  word_result = table_results[word_context];
      RESULT_MEMORY: word_result = memory_results[word_context];
      default:       word_result = 32'd0;
    endcase

  // address the register file and header RAM from the registered word
  logic [4:0] c_ra, c_rb;
  logic [1:0] c_xbase, c_xsize;
  logic [6:0] c_xoff, c_base, c_byte;
  logic [8:0] register_a_address, register_b_address, header_read_address;

  assign c_ra = word_data[F_RA +: 5];
  assign c_rb = word_data[F_RB +: 5];
  assign c_xbase = word_data[F_XBASE +: 2];
  assign c_xoff = word_data[F_XOFF +: 7];
  assign c_xsize = word_data[F_XSIZE +: 2];
  assign c_base = (c_xbase == 2'd1) ? word_l3 : (c_xbase == 2'd2) ? word_l4 : 7'd0;
  assign c_byte = c_base + c_xoff;

  assign register_a_address = {word_context, c_ra};
  assign register_b_address = {word_context, c_rb};
  assign header_read_address = {word_context, c_byte[6:2]};

  logic                       decode_valid;
  logic [3:0]                 decode_context;
  logic [9:0]                 decode_pc;
  logic [143:0]               decode_word;
  logic [DESCRIPTOR_BITS-1:0] decode_descriptor;
  logic [6:0]                 decode_l4;
  logic [31:0]                decode_result;
  logic                       decode_flag;
  logic [3:0]                 decode_depth;
  logic [6:0]                 decode_issued;
  logic                       decode_fault_pending;
  logic                       decode_lock_owned;
  logic [2:0]                 decode_extract_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_context <= '0;
      decode_pc <= '0;
      decode_word <= '0;
      decode_descriptor <= '0;
      decode_l4 <= '0;
      decode_result <= '0;
      decode_flag <= 1'b0;
      decode_depth <= '0;
      decode_issued <= '0;
      decode_fault_pending <= 1'b0;
      decode_lock_owned <= 1'b0;
      decode_extract_end <= '0;
    end else begin
      decode_valid <= word_valid;
      decode_context <= word_context;
      decode_pc <= word_pc;
      decode_word <= word_data;
      decode_descriptor <= word_descriptor;
      decode_l4 <= word_l4;
      decode_result <= word_result;
      decode_flag <= flag[word_context];
      decode_depth <= word_depth;
      decode_issued <= word_issued;
      decode_fault_pending <= fault_pending[word_context];
      decode_lock_owned <= lock_owned[word_context];
      decode_extract_end <= {1'b0, c_byte[1:0]} + {1'b0, c_xsize};
    end
  end

  // ------------------------------------------------------------------
  // Decode

  logic [31:0] register_a, register_b, header_word;
  logic        register_write;
  logic [8:0]  register_write_address;
  logic [31:0] register_write_data;

  engine_register_file registers (
    .clk(clk),
    .write(register_write),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .a_address(register_a_address),
    .a_data(register_a),
    .b_address(register_b_address),
    .b_data(register_b)
  );

  engine_header_ram headers (
    .core_clk(core_clk),
    .write(header_write),
    .write_address(header_address),
    .write_data(header_data),
    .clk(clk),
    .read_address(header_read_address),
    .read_data(header_word)
  );

  logic        d_port;
  logic [5:0]  d_seq;
  logic [10:0] d_length;
  logic [31:0] d_stamp;
  logic [4:0]  d_class;
  logic [11:0] d_vid;
  logic [7:0]  d_proto;
  logic [10:0] d_payload;
  assign {d_payload, d_proto, d_vid, d_class, d_stamp, d_length, d_seq, d_port} = decode_descriptor;

  logic [2:0]  d_sop, d_mw, d_csel, d_asel, d_msel, d_side;
  logic [3:0]  d_aop;
  logic [4:0]  d_ra, d_rb;
  logic [1:0]  d_bsel, d_xsize, d_endcond, d_xbase;
  logic [15:0] d_imm;
  logic        d_xen;

  assign d_sop     = decode_word[F_SOP +: 3];
  assign d_msel    = decode_word[F_MSEL +: 3];
  assign d_mw      = decode_word[F_MW +: 3];
  assign d_csel    = decode_word[F_CSEL +: 3];
  assign d_aop     = decode_word[F_AOP +: 4];
  assign d_asel    = decode_word[F_ASEL +: 3];
  assign d_ra      = decode_word[F_RA +: 5];
  assign d_bsel    = decode_word[F_BSEL +: 2];
  assign d_rb      = decode_word[F_RB +: 5];
  assign d_imm     = decode_word[F_IMM +: 16];
  assign d_xen     = decode_word[F_XEN];
  assign d_xbase   = decode_word[F_XBASE +: 2];
  assign d_xsize   = decode_word[F_XSIZE +: 2];
  assign d_side    = decode_word[F_SIDE +: 3];
  assign d_endcond = decode_word[F_ENDCOND +: 2];

  // form the descriptor sources
  logic [31:0] d_dclass, d_dlen;

  assign d_dclass = {3'd0, d_port, d_vid, d_proto, 3'd0, d_class};
  assign d_dlen = {5'd0, d_payload, 5'd0, d_length};

  // Give zero for RA and X, which the operand stage ORs in.
  function automatic logic [31:0] other_source(
    input logic [2:0] code, input logic [31:0] r, input logic [31:0] dclass,
    input logic [31:0] dlen, input logic [31:0] dstamp, input logic f);
    other_source = ({32{code == SRC_R}} & r)
                 | ({32{code == SRC_DCLASS}} & dclass)
                 | ({32{code == SRC_DLEN}} & dlen)
                 | ({32{code == SRC_DSTAMP}} & dstamp)
                 | {31'd0, code == SRC_F && f};
  endfunction

  // read r0 as zero and r31 as the L4 base
  logic        d_ra_from_ram, d_rb_from_ram, d_b_from_ram;
  logic [31:0] d_ra_fixed, d_rb_fixed, d_b_fixed;

  assign d_ra_from_ram = d_ra != 5'd0 && d_ra != 5'd31;
  assign d_rb_from_ram = d_rb != 5'd0 && d_rb != 5'd31;
  assign d_b_from_ram = d_rb_from_ram && d_bsel == 2'd0;
  assign d_ra_fixed = (d_ra == 5'd31) ? {25'd0, decode_l4} : 32'd0;
  assign d_rb_fixed = (d_rb == 5'd31) ? {25'd0, decode_l4} : 32'd0;

  always_comb
    case (d_bsel)
      2'd0:    d_b_fixed = d_rb_fixed;
      2'd1:    d_b_fixed = {16'd0, d_imm};
      2'd2:    d_b_fixed = {d_imm, 16'd0};
      default: d_b_fixed = {{16{d_imm[15]}}, d_imm};
    endcase

  // enable the extracted bytes
  logic [3:0] d_extract_enable;

  always_comb
    for (int j = 0; j < 4; j++)
      d_extract_enable[j] = d_xen && (2'(j) <= d_xsize);

  // find the faults
  logic d_reserved, d_fault;

  assign d_reserved = decode_word[143:F_RESERVED] != '0
                   || d_aop >= 4'd14
                   || d_sop == 3'd7
                   || d_side == 3'd7
                   || d_xbase == 2'd3
                   || d_mw > 3'd5
                   || d_endcond == 2'd3;

  assign d_fault = decode_fault_pending
                || d_reserved
                || (d_xen && decode_extract_end > 3'd3)
                || (d_sop == SOP_CALL && decode_depth == 4'(STACK_DEPTH))
                || (d_sop == SOP_RET && decode_depth == 4'd0)
                || (d_side == SIDE_FLOCK && decode_lock_owned)
                || (d_side == SIDE_SWRITE && !decode_lock_owned)
                || decode_issued == 7'(ISSUE_BUDGET);

  logic         operand_valid;
  logic [3:0]   operand_context;
  logic [143:0] operand_word;
  logic         operand_fault;
  logic [31:0]  operand_ra, operand_rb, operand_b, operand_header;
  logic [31:0]  operand_pre_a, operand_pre_c, operand_pre_m;
  logic [1:0]   operand_extract_end;
  logic [3:0]   operand_extract_enable;
  logic [9:0]   operand_pc_next;
  logic [9:0]   operand_stack_top;
  logic [3:0]   operand_depth;
  logic [10:0]  operand_counts;
  logic         operand_flag;
  logic [31:0]  operand_result;
  logic         operand_port;
  logic [5:0]   operand_seq;
  logic [10:0]  operand_length;
  logic [31:0]  operand_stamp;
  logic         operand_lock_owned;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand_context <= '0;
      operand_word <= '0;
      operand_fault <= 1'b0;
      operand_ra <= '0;
      operand_rb <= '0;
      operand_b <= '0;
      operand_header <= '0;
      operand_pre_a <= '0;
      operand_pre_c <= '0;
      operand_pre_m <= '0;
      operand_extract_end <= '0;
      operand_extract_enable <= '0;
      operand_pc_next <= '0;
      operand_stack_top <= '0;
      operand_depth <= '0;
      operand_counts <= '0;
      operand_flag <= 1'b0;
      operand_result <= '0;
      operand_port <= 1'b0;
      operand_seq <= '0;
      operand_length <= '0;
      operand_stamp <= '0;
      operand_lock_owned <= 1'b0;
    end else begin
      operand_valid <= decode_valid;
      operand_context <= decode_context;
      operand_word <= decode_word;
      operand_fault <= d_fault;
      operand_ra <= d_ra_from_ram ? register_a : d_ra_fixed;
      operand_rb <= d_rb_from_ram ? register_b : d_rb_fixed;
      operand_b <= d_b_from_ram ? register_b : d_b_fixed;
      operand_header <= header_word;
      operand_pre_a <= other_source(d_asel, decode_result, d_dclass, d_dlen, d_stamp, decode_flag);
      operand_pre_c <= other_source(d_csel, decode_result, d_dclass, d_dlen, d_stamp, decode_flag);
      operand_pre_m <= other_source(d_msel, decode_result, d_dclass, d_dlen, d_stamp, decode_flag);
      operand_extract_end <= decode_extract_end[1:0];
      operand_extract_enable <= d_extract_enable;
      operand_pc_next <= decode_pc + 10'd1;
      operand_stack_top <= stack[{decode_context, 3'(decode_depth - 4'd1)}];
      operand_depth <= decode_depth;
      operand_counts <= {decode_issued + 7'd1,
                         (d_sop == SOP_CALL) ? decode_depth + 4'd1
                         : (d_sop == SOP_RET) ? decode_depth - 4'd1 : decode_depth};
      operand_flag <= decode_flag;
      operand_result <= decode_result;
      operand_port <= d_port;
      operand_seq <= d_seq;
      operand_length <= d_length;
      operand_stamp <= d_stamp;
      operand_lock_owned <= decode_lock_owned;
    end
  end

  // ------------------------------------------------------------------
  // Operand

  logic [9:0]  o_target;
  logic [2:0]  o_sop, o_msel, o_mw, o_csel, o_asel;
  logic [3:0]  o_aop;
  logic [4:0]  o_msh, o_sh;
  logic [15:0] o_cmask;
  logic        o_chalf, o_mcond;

  assign o_target = operand_word[F_TARGET +: 10];
  assign o_sop    = operand_word[F_SOP +: 3];
  assign o_msel   = operand_word[F_MSEL +: 3];
  assign o_msh    = operand_word[F_MSH +: 5];
  assign o_mw     = operand_word[F_MW +: 3];
  assign o_mcond  = operand_word[F_MCOND];
  assign o_csel   = operand_word[F_CSEL +: 3];
  assign o_chalf  = operand_word[F_CHALF];
  assign o_cmask  = operand_word[F_CMASK +: 16];
  assign o_aop    = operand_word[F_AOP +: 4];
  assign o_asel   = operand_word[F_ASEL +: 3];
  assign o_sh     = operand_word[F_SH +: 5];

  // extract the header field
  logic [31:0] o_extract;

  always_comb
    for (int j = 0; j < 4; j++) begin
      logic [1:0] lane;
      lane = operand_extract_end - 2'(j);
      o_extract[8*j +: 8] = operand_extract_enable[j] ? operand_header[8*(3 - int'(lane)) +: 8] : 8'd0;
    end

  // select the sources
  logic [31:0] o_a, o_c, o_m;

  assign o_a = ({32{o_asel == SRC_RA}} & operand_ra) | ({32{o_asel == SRC_X}} & o_extract) | operand_pre_a;
  assign o_c = ({32{o_csel == SRC_RA}} & operand_ra) | ({32{o_csel == SRC_X}} & o_extract) | operand_pre_c;
  assign o_m = ({32{o_msel == SRC_RA}} & operand_ra) | ({32{o_msel == SRC_X}} & o_extract) | operand_pre_m;

  // set up the rotator
  logic [4:0]  o_rotate;
  logic [31:0] o_rotate_mask;

  always_comb
    case (o_aop)
      AOP_ROTM: begin
        o_rotate = o_sh;
        o_rotate_mask = operand_b;
      end
      AOP_SHL: begin
        o_rotate = 5'd0 - operand_b[4:0];
        o_rotate_mask = 32'hFFFFFFFF << operand_b[4:0];
      end
      default: begin
        o_rotate = operand_b[4:0];
        o_rotate_mask = 32'hFFFFFFFF >> operand_b[4:0];
      end
    endcase

  // decode the ALU operation
  logic [3:0]  o_alu_select;
  logic [2:0]  o_logic_operation;
  logic        o_subtract, o_minmax, o_maximum;
  logic [31:0] o_b;

  always_comb begin
    o_alu_select = 4'b0001;
    o_logic_operation = 3'd0;
    o_subtract = 1'b0;
    o_minmax = 1'b0;
    o_maximum = 1'b0;
    o_b = operand_b;
    case (o_aop)
      AOP_ADD:   o_alu_select = 4'b0010;
      AOP_SUB:   begin o_alu_select = 4'b0010; o_subtract = 1'b1; end
      AOP_AND:   o_logic_operation = 3'd2;
      AOP_OR:    o_logic_operation = 3'd3;
      AOP_XOR:   o_logic_operation = 3'd4;
      AOP_MINU:  begin o_subtract = 1'b1; o_minmax = 1'b1; end
      AOP_MAXU:  begin o_subtract = 1'b1; o_minmax = 1'b1; o_maximum = 1'b1; end
      AOP_HASH:  o_alu_select = 4'b0100;
      AOP_SELF:  o_logic_operation = operand_flag ? 3'd0 : 3'd1;
      AOP_SWAPF: begin
        o_logic_operation = operand_flag ? 3'd0 : 3'd1;
        o_b = {o_a[15:0], o_a[31:16]};
      end
      AOP_ROTM, AOP_SHL, AOP_SHR: o_alu_select = 4'b1000;
      default: ;
    endcase
  end

  // form the multiway index and the other candidates
  logic [31:0] o_shifted;
  logic [4:0]  o_index;
  logic [9:0]  o_if_true, o_if_false;

  assign o_shifted = o_m >> o_msh;
  assign o_index = o_shifted[4:0] & 5'((6'd1 << o_mw) - 6'd1);

  always_comb
    case (o_sop)
      SOP_JUMP, SOP_CALL, SOP_MWAY: begin o_if_true = o_target; o_if_false = o_target; end
      SOP_BRT: begin o_if_true = o_target; o_if_false = operand_pc_next; end
      SOP_BRF: begin o_if_true = operand_pc_next; o_if_false = o_target; end
      SOP_RET: begin o_if_true = operand_stack_top; o_if_false = operand_stack_top; end
      default: begin o_if_true = operand_pc_next; o_if_false = operand_pc_next; end
    endcase

  logic         execute_valid;
  logic [3:0]   execute_context;
  logic [143:0] execute_word;
  logic         execute_fault;
  logic [31:0]  execute_a, execute_b, execute_c, execute_rb, execute_extract;
  logic [31:0]  execute_b_adder;
  logic [31:0]  execute_hash_index;
  logic [15:0]  execute_a16, execute_b16;
  logic [4:0]   execute_rotate;
  logic [31:0]  execute_rotate_mask;
  logic [3:0]   execute_alu_select;
  logic [2:0]   execute_logic_operation;
  logic         execute_subtract, execute_minmax, execute_maximum;
  logic [9:0]   execute_if_true, execute_if_false;
  logic [4:0]   execute_index;
  logic [9:0]   execute_condition_bit;
  logic         execute_multiway;
  logic [9:0]   execute_pc_next;
  logic [3:0]   execute_depth;
  logic [10:0]  execute_counts;
  logic [31:0]  execute_result;
  logic         execute_port;
  logic [5:0]   execute_seq;
  logic [10:0]  execute_length;
  logic [31:0]  execute_stamp;
  logic         execute_lock_owned;
  logic         execute_early;

  // Let an instruction that waits for no answer and does not end the frame
  // for certain rejoin the ready mask from execute. Only the decoded side,
  // endcond and fault feed this flag, never the condition, so the pick loop
  // stays one cycle.
  logic [2:0] o_side;
  logic [1:0] o_endcond;
  logic       o_early;

  assign o_side = operand_word[F_SIDE +: 3];
  assign o_endcond = operand_word[F_ENDCOND +: 2];
  assign o_early = !operand_fault
                && (o_side == SIDE_NONE || o_side == SIDE_SWRITE
                    || (o_side == SIDE_END && (o_endcond == 2'd1 || o_endcond == 2'd2)));

  always_ff @(posedge clk) begin
    if (reset) begin
      execute_valid <= 1'b0;
      execute_context <= '0;
      execute_word <= '0;
      execute_fault <= 1'b0;
      execute_a <= '0;
      execute_b <= '0;
      execute_b_adder <= '0;
      execute_hash_index <= '0;
      execute_c <= '0;
      execute_rb <= '0;
      execute_extract <= '0;
      execute_a16 <= '0;
      execute_b16 <= '0;
      execute_rotate <= '0;
      execute_rotate_mask <= '0;
      execute_alu_select <= '0;
      execute_logic_operation <= '0;
      execute_subtract <= 1'b0;
      execute_minmax <= 1'b0;
      execute_maximum <= 1'b0;
      execute_if_true <= '0;
      execute_if_false <= '0;
      execute_index <= '0;
      execute_condition_bit <= '0;
      execute_multiway <= 1'b0;
      execute_pc_next <= '0;
      execute_depth <= '0;
      execute_counts <= '0;
      execute_result <= '0;
      execute_port <= 1'b0;
      execute_seq <= '0;
      execute_length <= '0;
      execute_stamp <= '0;
      execute_lock_owned <= 1'b0;
      execute_early <= 1'b0;
    end else begin
      execute_valid <= operand_valid;
      execute_context <= operand_context;
      execute_word <= operand_word;
      execute_fault <= operand_fault;
      execute_a <= o_a;
      execute_b <= o_b;
      execute_b_adder <= operand_b ^ {32{o_subtract}};
      execute_hash_index <= o_a ^ operand_b;
      execute_c <= o_c;
      execute_rb <= operand_rb;
      execute_extract <= o_extract;
      execute_a16 <= (o_chalf ? o_c[31:16] : o_c[15:0]) & o_cmask;
      execute_b16 <= (o_chalf ? operand_rb[31:16] : operand_rb[15:0]) & o_cmask;
      execute_rotate <= o_rotate;
      execute_rotate_mask <= o_rotate_mask;
      execute_alu_select <= o_alu_select;
      execute_logic_operation <= o_logic_operation;
      execute_subtract <= o_subtract;
      execute_minmax <= o_minmax;
      execute_maximum <= o_maximum;
      execute_if_true <= o_if_true;
      execute_if_false <= o_if_false;
      execute_index <= o_index;
      execute_condition_bit <= o_mcond ? (10'd1 << o_mw) : 10'd0;
      execute_multiway <= o_sop == SOP_MWAY;
      execute_pc_next <= operand_pc_next;
      execute_depth <= operand_depth;
      execute_counts <= operand_counts;
      execute_result <= operand_result;
      execute_port <= operand_port;
      execute_seq <= operand_seq;
      execute_length <= operand_length;
      execute_stamp <= operand_stamp;
      execute_lock_owned <= operand_lock_owned;
      execute_early <= o_early;
    end
  end

  // ------------------------------------------------------------------
  // Execute

  logic [2:0]  e_cop;
  logic [15:0] e_cval;
  logic [31:0] e_alu;
  logic        e_less;
  logic        e_condition;

  assign e_cop = execute_word[F_COP +: 3];
  assign e_cval = execute_word[F_CVAL +: 16];

  // The hash index is registered in the operand stage, because an XOR in
  // front of the distributed RAM read made execute 0.2 to 0.4 ns longer.
  logic [31:0] e_hash;

  engine_hash hash (
    .clk(clk),
    .reset(reset),
    .key_write(hash_key_write),
    .key_address(hash_key_address),
    .key_data(hash_key_data),
    .index(execute_hash_index),
    .result(e_hash)
  );

  engine_alu alu (
    .a(execute_a),
    .b(execute_b),
    .b_adder(execute_b_adder),
    .select(execute_alu_select),
    .logic_operation(execute_logic_operation),
    .subtract(execute_subtract),
    .rotate(execute_rotate),
    .rotate_mask(execute_rotate_mask),
    .hash(e_hash),
    .result(e_alu),
    .less(e_less)
  );

  always_comb
    case (e_cop)
      COP_EQ:  e_condition = execute_a16 == e_cval;
      COP_NE:  e_condition = execute_a16 != e_cval;
      COP_LT:  e_condition = execute_a16 < e_cval;
      COP_GE:  e_condition = execute_a16 >= e_cval;
      COP_EQB: e_condition = execute_a16 == execute_b16;
      COP_NEB: e_condition = execute_a16 != execute_b16;
      COP_GTU: e_condition = execute_c > execute_rb;
      default: e_condition = 1'b0;
    endcase

  // Work out the end and the lock table operation for either outcome of
  // the condition, so that write back only picks one.
  logic       e_end_if_true, e_end_if_false;
  logic       e_operation_if_true, e_operation_if_false;
  logic [1:0] e_code_if_true, e_code_if_false;
  logic       e_side_operation;
  logic [1:0] e_side_code;
  logic [2:0] e_side;
  logic [1:0] e_endcond;

  assign e_side = execute_word[F_SIDE +: 3];
  assign e_endcond = execute_word[F_ENDCOND +: 2];
  assign e_end_if_true = execute_fault || (e_side == SIDE_END && e_endcond != 2'd2);
  assign e_end_if_false = execute_fault || (e_side == SIDE_END && e_endcond != 2'd1);

  always_comb begin
    e_side_operation = 1'b1;
    e_side_code = LOCK_FRAME_END;
    case (e_side)
      SIDE_FLOCK:  e_side_code = LOCK_FLOCK;
      SIDE_SREAD:  e_side_code = LOCK_SREAD;
      SIDE_SWRITE: e_side_code = LOCK_SWRITE;
      default:     e_side_operation = 1'b0;
    endcase
  end

  assign e_operation_if_true = e_end_if_true ? execute_lock_owned : e_side_operation;
  assign e_operation_if_false = e_end_if_false ? execute_lock_owned : e_side_operation;
  assign e_code_if_true = e_end_if_true ? LOCK_FRAME_END : e_side_code;
  assign e_code_if_false = e_end_if_false ? LOCK_FRAME_END : e_side_code;

  logic         writeback_valid;
  logic [3:0]   writeback_context;
  logic         writeback_fault;
  logic         writeback_end_if_true, writeback_end_if_false;
  logic         writeback_operation_if_true, writeback_operation_if_false;
  logic [1:0]   writeback_code_if_true, writeback_code_if_false;
  logic         writeback_condition;
  logic [31:0]  writeback_alu, writeback_extract, writeback_rb;
  logic [31:0]  writeback_a, writeback_b;
  logic         writeback_pick_a, writeback_minmax;
  logic [9:0]   writeback_if_true, writeback_if_false;
  logic [9:0]   writeback_pc_next;
  logic [2:0]   writeback_depth;
  logic [10:0]  writeback_counts;
  logic [2:0]   writeback_sop, writeback_side, writeback_table;
  logic         writeback_lookup, writeback_police;
  logic [4:0]   writeback_rd;
  logic         writeback_setf, writeback_verdict, writeback_rulesel;
  logic [1:0]   writeback_keysel;
  logic [11:0]  writeback_cval_rule;
  logic [31:0]  writeback_result;
  logic         writeback_port;
  logic [5:0]   writeback_seq;
  logic [10:0]  writeback_length;
  logic [31:0]  writeback_stamp;
  logic         writeback_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
      writeback_context <= '0;
      writeback_fault <= 1'b0;
      writeback_end_if_true <= 1'b0;
      writeback_end_if_false <= 1'b0;
      writeback_operation_if_true <= 1'b0;
      writeback_operation_if_false <= 1'b0;
      writeback_code_if_true <= '0;
      writeback_code_if_false <= '0;
      writeback_condition <= 1'b0;
      writeback_alu <= '0;
      writeback_a <= '0;
      writeback_b <= '0;
      writeback_pick_a <= 1'b0;
      writeback_minmax <= 1'b0;
      writeback_extract <= '0;
      writeback_rb <= '0;
      writeback_if_true <= '0;
      writeback_if_false <= '0;
      writeback_pc_next <= '0;
      writeback_depth <= '0;
      writeback_counts <= '0;
      writeback_sop <= '0;
      writeback_side <= '0;
      writeback_lookup <= 1'b0;
      writeback_police <= 1'b0;
      writeback_table <= '0;
      writeback_rd <= '0;
      writeback_setf <= 1'b0;
      writeback_verdict <= 1'b0;
      writeback_rulesel <= 1'b0;
      writeback_keysel <= '0;
      writeback_cval_rule <= '0;
      writeback_result <= '0;
      writeback_port <= 1'b0;
      writeback_seq <= '0;
      writeback_length <= '0;
      writeback_stamp <= '0;
      writeback_early <= 1'b0;
    end else begin
      writeback_valid <= execute_valid;
      writeback_context <= execute_context;
      writeback_fault <= execute_fault;
      writeback_end_if_true <= e_end_if_true;
      writeback_end_if_false <= e_end_if_false;
      writeback_operation_if_true <= e_operation_if_true;
      writeback_operation_if_false <= e_operation_if_false;
      writeback_code_if_true <= e_code_if_true;
      writeback_code_if_false <= e_code_if_false;
      writeback_condition <= e_condition;
      writeback_alu <= e_alu;
      writeback_a <= execute_a;
      writeback_b <= execute_b;
      writeback_pick_a <= e_less ^ execute_maximum;
      writeback_minmax <= execute_minmax;
      writeback_extract <= execute_extract;
      writeback_rb <= execute_rb;
      writeback_if_true <= execute_if_true | (execute_multiway ? {5'd0, execute_index} | execute_condition_bit : 10'd0);
      writeback_if_false <= execute_if_false | (execute_multiway ? {5'd0, execute_index} : 10'd0);
      writeback_pc_next <= execute_pc_next;
      writeback_depth <= execute_depth[2:0];
      writeback_counts <= execute_counts;
      writeback_sop <= execute_word[F_SOP +: 3];
      writeback_side <= execute_word[F_SIDE +: 3];
      writeback_lookup <= e_side == SIDE_TABLE || e_side == SIDE_POLICE;
      writeback_police <= e_side == SIDE_POLICE;
      writeback_table <= execute_word[F_TABLE +: 3];
      writeback_rd <= execute_word[F_RD +: 5];
      writeback_setf <= execute_word[F_SETF];
      writeback_verdict <= execute_word[F_VERDICT];
      writeback_rulesel <= execute_word[F_RULESEL];
      writeback_keysel <= execute_word[F_KEYSEL +: 2];
      writeback_cval_rule <= execute_word[F_CVAL +: 12];
      writeback_result <= execute_result;
      writeback_port <= execute_port;
      writeback_seq <= execute_seq;
      writeback_length <= execute_length;
      writeback_stamp <= execute_stamp;
      writeback_early <= execute_early;
    end
  end

  // ------------------------------------------------------------------
  // Write back

  logic        w_end;
  logic [9:0]  w_next_pc;
  logic [31:0] w_result;
  logic [31:0] w_side_value;

  assign w_result = !writeback_minmax ? writeback_alu : writeback_pick_a ? writeback_a : writeback_b;
  assign w_end = writeback_condition ? writeback_end_if_true : writeback_end_if_false;
  assign w_next_pc = writeback_condition ? writeback_if_true : writeback_if_false;
  assign w_side_value = (writeback_keysel == 2'd1) ? writeback_extract
                      : (writeback_keysel == 2'd2) ? writeback_rb
                      : (writeback_keysel == 2'd3) ? writeback_result : w_result;

  logic        operation_queue_full;
  logic        w_operation;
  logic [1:0]  w_operation_code;
  logic        w_commit;
  logic        w_finish;
  logic        w_continue;
  logic [11:0] w_rule;
  logic [1:0]  w_verdict;

  // Leave an instruction uncommitted when the lock table queue is full.
  // Its context goes back to the ready mask and issues it again.
  assign w_operation = writeback_condition ? writeback_operation_if_true : writeback_operation_if_false;
  assign w_operation_code = writeback_condition ? writeback_code_if_true : writeback_code_if_false;
  assign w_commit = writeback_valid && !(w_operation && operation_queue_full);
  assign w_finish = w_commit && w_end;
  assign w_continue = w_commit && !w_end;

  assign w_rule = writeback_fault ? RULE_FAULT
                : writeback_rulesel ? w_side_value[11:0] : writeback_cval_rule;
  assign w_verdict = writeback_fault ? VERDICT_FAULT
                   : writeback_verdict ? VERDICT_DROP : VERDICT_FORWARD;

  // write the register file
  assign register_write = w_continue && writeback_rd != 5'd0 && writeback_rd != 5'd31;
  assign register_write_address = {writeback_context, writeback_rd};
  assign register_write_data = w_result;

  // write the program counter, counts, L4 base and return stack
  always_ff @(posedge clk) begin
    if (w_continue) begin
      program_counters[writeback_context] <= w_next_pc;
      counts[writeback_context] <= writeback_counts;
    end
    if (w_continue && writeback_rd == 5'd31)
      l4_bases[writeback_context] <= w_result[6:0];
    if (w_continue && writeback_sop == SOP_CALL)
      stack[{writeback_context, writeback_depth}] <= writeback_pc_next;
  end

  // Queue the verdicts with the frame length, which dispatch counts against
  // the rule. Every slot has at most one verdict between here and dispatch,
  // so the sixteen entries never fill.
  logic        verdict_queued;

  // offer nothing while in reset
  assign verdict_valid = verdict_queued && !reset;

  engine_queue #(.WIDTH(36), .DEPTH_LOG2(4)) verdict_queue (
    .clk(clk),
    .reset(reset),
    .push(w_finish),
    .push_data({writeback_length, w_rule, w_verdict, writeback_seq, writeback_port, writeback_context}),
    .full(),
    .level(),
    .out_valid(verdict_queued),
    .out_data(verdict_data),
    .out_ready(verdict_ready)
  );

  logic table_request_queued;

  assign table_request_valid = table_request_queued && !reset;

  // Queue the table and policer requests. A context waits for its own
  // answer, so the sixteen entries never fill. A policer request carries
  // the whole key, of which the policer unit uses bits 3:0.
  engine_queue #(.WIDTH(74), .DEPTH_LOG2(4)) table_queue (
    .clk(clk),
    .reset(reset),
    .push(w_continue && writeback_lookup),
    .push_data({writeback_police, writeback_length, writeback_stamp, writeback_seq,
                w_side_value[15:0], writeback_table, writeback_port, writeback_context}),
    .full(),
    .level(),
    .out_valid(table_request_queued),
    .out_data({table_request_police, table_request_length, table_request_stamp, table_request_seq,
               table_request_key, table_request_table, table_request_port, table_request_context}),
    .out_ready(table_request_ready)
  );

  // remember a frame end for the address stage
  always_ff @(posedge clk)
    if (reset) begin
      finished_valid <= 1'b0;
      finished_context <= '0;
    end else begin
      finished_valid <= w_finish && writeback_early;
      finished_context <= writeback_context;
    end

  always_ff @(posedge clk)
    if (reset)
      fault_count <= '0;
    else if (w_finish && writeback_fault)
      fault_count <= fault_count + 16'd1;

  assign trace_end_valid = w_finish;
  assign trace_end_port = writeback_port;
  assign trace_end_seq = writeback_seq;
  assign trace_end_verdict = w_verdict;
  assign trace_end_rule = w_rule;

  // ------------------------------------------------------------------
  // Lock table and SRAM requests

  logic        operation_valid, operation_ready;
  logic [1:0]  operation_code;
  logic [3:0]  operation_context;
  logic [31:0] operation_value;
  logic        queued_valid;
  logic [37:0] queued_operation;
  logic        w_operation_sent;
  logic        w_operation_direct;

  // Hand the operation of write back straight to the lock table when the
  // queue is empty. This saves a cycle of every lock hand-off and keeps
  // the operations in write-back order.
  assign w_operation_sent = w_commit && w_operation;
  assign w_operation_direct = w_operation_sent && !queued_valid && operation_ready;

  engine_queue #(.WIDTH(38), .DEPTH_LOG2(2)) operation_queue (
    .clk(clk),
    .reset(reset),
    .push(w_operation_sent && !w_operation_direct),
    .push_data({w_operation_code, writeback_context, w_side_value}),
    .full(operation_queue_full),
    .level(),
    .out_valid(queued_valid),
    .out_data(queued_operation),
    .out_ready(operation_ready)
  );

  assign operation_valid = queued_valid || w_operation_sent;
  assign {operation_code, operation_context, operation_value} =
    queued_valid ? queued_operation : {w_operation_code, writeback_context, w_side_value};

  // register the responses where they enter
  logic        table_response_ok;
  logic [3:0]  table_response_context_q;
  logic [31:0] table_response_data_q;
  logic        fill_valid, fill_locked;
  logic [4:0]  fill_requester;
  logic [31:0] fill_data;
  logic        fill_error;
  logic        host_waiting_lock, host_waiting_read;
  logic        response_for_host;

  assign response_for_host = sram_response_tag[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_response_ok <= 1'b0;
      table_response_context_q <= '0;
      table_response_data_q <= '0;
      fill_valid <= 1'b0;
      fill_locked <= 1'b0;
      fill_requester <= '0;
      fill_data <= '0;
      fill_error <= 1'b0;
    end else begin
      table_response_ok <= table_response_valid && waiting_table[table_response_context];
      table_response_context_q <= table_response_context;
      table_response_data_q <= table_response_data;
      fill_valid <= sram_response_valid
                 && (response_for_host ? host_waiting_lock || host_waiting_read
                     : waiting_sram[sram_response_tag[3:0]] || waiting_lock[sram_response_tag[3:0]]);
      fill_locked <= response_for_host ? host_waiting_lock : waiting_lock[sram_response_tag[3:0]];
      fill_requester <= sram_response_tag;
      fill_data <= sram_response_data;
      fill_error <= sram_response_error;
    end
  end

  logic        sram_request_held;
  logic        sram_host_table;
  logic [15:0] sram_index;
  logic        grant_valid;
  logic [4:0]  grant_requester;
  logic        wake_valid;
  logic [4:0]  wake_requester;
  logic        answer_valid, answer_failed;
  logic [4:0]  answer_requester;
  logic [31:0] answer_data;
  logic        answer_context;
  logic        wake_context;

  // hold one host operation, which the lock table takes ahead of the queue
  logic        host_operation_valid;
  logic [1:0]  host_operation;
  logic [31:0] host_value;
  logic        host_take;
  logic        host_taken;

  assign host_lock_ready = !reset && !host_operation_valid;
  assign host_taken = host_take && host_operation_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_operation_valid <= 1'b0;
      host_operation <= '0;
      host_value <= '0;
      host_waiting_lock <= 1'b0;
      host_waiting_read <= 1'b0;
    end else begin
      if (host_lock_valid && host_lock_ready) begin
        host_operation_valid <= 1'b1;
        host_operation <= host_lock_operation;
        host_value <= host_lock_value;
      end else if (host_taken)
        host_operation_valid <= 1'b0;

      if (host_taken && host_operation == LOCK_FLOCK)
        host_waiting_lock <= 1'b1;
      if (host_taken && host_operation == LOCK_SREAD)
        host_waiting_read <= 1'b1;
      if (answer_valid && answer_requester[4]) begin
        host_waiting_lock <= 1'b0;
        host_waiting_read <= 1'b0;
      end
    end
  end

  lock_table locks (
    .clk(clk),
    .reset(reset),
    .operation_valid(operation_valid),
    .operation_ready(operation_ready),
    .operation(operation_code),
    .operation_context(operation_context),
    .operation_value(operation_value),
    .host_valid(host_operation_valid),
    .host_ready(host_take),
    .host_operation(host_operation),
    .host_value(host_value),
    .fill_valid(fill_valid),
    .fill_locked(fill_locked),
    .fill_requester(fill_requester),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .sram_valid(sram_request_held),
    .sram_ready(sram_request_ready),
    .sram_write(sram_request_write),
    .sram_host_table(sram_host_table),
    .sram_index(sram_index),
    .sram_data(sram_request_data),
    .sram_tag(sram_request_tag),
    .grant_valid(grant_valid),
    .grant_requester(grant_requester),
    .wake_valid(wake_valid),
    .wake_requester(wake_requester),
    .answer_valid(answer_valid),
    .answer_requester(answer_requester),
    .answer_failed(answer_failed),
    .answer_data(answer_data)
  );

  assign sram_request_valid = sram_request_held && !reset;
  assign sram_request_address = {sram_host_table, sram_index};

  // answer the host
  assign host_lock_answer_valid = answer_valid && answer_requester[4] && !reset;
  assign host_lock_answer_error = answer_failed;
  assign host_lock_answer_data = answer_data;
  assign host_lock_write_done = sram_request_valid && sram_request_ready && sram_request_write
                             && sram_request_tag[4];

  // trace grants, with port and sequence number 0 for the host
  logic [6:0] grant_identity;

  assign grant_identity = identities[grant_requester[3:0]];
  assign trace_grant_valid = grant_valid;
  assign trace_grant_host = grant_requester[4];
  assign trace_grant_port = grant_requester[4] ? 1'b0 : grant_identity[0];
  assign trace_grant_seq = grant_requester[4] ? 6'd0 : grant_identity[6:1];

  // ------------------------------------------------------------------
  // Lookup results

  assign answer_context = answer_valid && !answer_requester[4];
  assign wake_context = wake_valid && !wake_requester[4];

  always_ff @(posedge clk) begin
    if (table_response_ok)
      table_results[table_response_context_q] <= table_response_data_q;
    if (answer_context && !answer_failed)
      memory_results[answer_requester[3:0]] <= answer_data;
  end

  // ------------------------------------------------------------------
  // Context flags

  // Collect the ready bit's sets and clears as masks. A context is never set
  // and cleared in the same cycle, so the bit needs no priority between
  // them, and the pick and the wake-up reach it through one OR. Write back
  // sets no ready bit for an early instruction. An early SWRITE or END that
  // is not committed leaves its state unchanged, so the new pick issues it
  // again.
  logic [15:0] ready_set, ready_clear;

  always_comb
    for (int c = 0; c < 16; c++) begin
      ready_set[c] = install_slot[c]
                  || (execute_valid && execute_early && execute_context == 4'(c))
                  || (table_response_ok && table_response_context_q == 4'(c))
                  || (wake_context && wake_requester[3:0] == 4'(c))
                  || (writeback_valid && writeback_context == 4'(c) && !writeback_early
                      && (!w_commit || (!w_finish && writeback_side != SIDE_TABLE
                                        && writeback_side != SIDE_POLICE
                                        && writeback_side != SIDE_SREAD
                                        && writeback_side != SIDE_FLOCK)));
      ready_clear[c] = pick_grant[c] || (writeback_valid && writeback_context == 4'(c) && w_finish);
    end

  always_ff @(posedge clk)
    if (reset)
      ready <= '0;
    else
      ready <= (ready & ~ready_clear) | ready_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      fresh <= '0;
      flag <= '0;
      fault_pending <= '0;
      lock_owned <= '0;
      waiting_table <= '0;
      waiting_sram <= '0;
      waiting_lock <= '0;
      l4_written <= '0;
      for (int c = 0; c < 16; c++)
        result_source[c] <= RESULT_ZERO;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (install_slot[c]) begin
          busy[c] <= 1'b1;
          fresh[c] <= 1'b1;
          flag[c] <= 1'b0;
          result_source[c] <= RESULT_ZERO;
          fault_pending[c] <= 1'b0;
          lock_owned[c] <= 1'b0;
          waiting_table[c] <= 1'b0;
          waiting_sram[c] <= 1'b0;
          waiting_lock[c] <= 1'b0;
          l4_written[c] <= 1'b0;
        end

        // Rejoin from execute, so the context can be picked in its own write
        // back cycle. Its state is written at the end of that cycle, before
        // the address stage of the new pick reads it. Fresh is cleared here
        // because the pick reads it in that same cycle.
        if (execute_valid && execute_early && execute_context == 4'(c))
          fresh[c] <= 1'b0;

        if (writeback_valid && writeback_context == 4'(c) && w_commit) begin
          if (w_finish) begin
            busy[c] <= 1'b0;
            lock_owned[c] <= 1'b0;
          end else begin
            fresh[c] <= 1'b0;
            if (writeback_setf)
              flag[c] <= writeback_condition;
            if (writeback_rd == 5'd31)
              l4_written[c] <= 1'b1;
            case (writeback_side)
              SIDE_TABLE, SIDE_POLICE: waiting_table[c] <= 1'b1;
              SIDE_SREAD: waiting_sram[c] <= 1'b1;
              SIDE_FLOCK: begin
                waiting_lock[c] <= 1'b1;
                lock_owned[c] <= 1'b1;
              end
              SIDE_SWRITE: lock_owned[c] <= 1'b0;
              default: ;
            endcase
          end
        end

        if (table_response_ok && table_response_context_q == 4'(c)) begin
          waiting_table[c] <= 1'b0;
          result_source[c] <= RESULT_TABLE;
        end

        if (answer_context && answer_requester[3:0] == 4'(c)) begin
          waiting_lock[c] <= 1'b0;
          waiting_sram[c] <= 1'b0;
          if (answer_failed)
            fault_pending[c] <= 1'b1;
          else
            result_source[c] <= RESULT_MEMORY;
        end
      end
    end
  end

endmodule

// Header dispatch and parse

module header_dispatch
  import kenema_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,

  input  logic             link_bypass,
  input  logic             engine_in_reset,
  input  logic             engine_idle,

  input  logic [1:0][12:0] commit_pointer,
  output logic [1:0]       dispatch_read,
  output logic [11:0]      dispatch_address,
  input  logic [1:0]       dispatch_grant,
  input  logic             fault_forward,
  input  logic [1:0][35:0] read_data,

  input  logic [1:0][5:0]  head_seq,
  output logic [1:0]       resolve_valid,
  output logic [5:0]       resolve_seq,
  output logic [1:0]       resolve_code,

  output logic             header_write,
  output logic [8:0]       header_address,
  output logic [31:0]      header_data,

  output logic             desc_valid,
  input  logic             desc_ready,
  output logic [DESC_WIDTH-1:0] desc_data,

  input  logic             verdict_valid,
  output logic             verdict_ready,
  input  logic [VERDICT_WIDTH-1:0] verdict_data,

  output logic             count_valid,
  output logic [11:0]      count_rule,
  output logic [10:0]      count_bytes,
  input  logic [4:0]       count_free,

  output logic [21:0]      stamp_count,

  input  logic [1:0]       stat_select,
  output logic [31:0]      stat_value
);

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] READ     = 2'd1;
  localparam logic [1:0] CLASSIFY = 2'd2;

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_ARP  = 16'h0806;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;

  function automatic logic is_tag(input logic [15:0] ether_type);
    return ether_type == 16'h8100 || ether_type == 16'h88A8;
  endfunction

  // Tag, ARP, IPv4 and IPv6 tests of a type field
  function automatic logic [3:0] word_type(input logic [15:0] ether_type);
    return {is_tag(ether_type), ether_type == TYPE_ARP, ether_type == TYPE_IPV4, ether_type == TYPE_IPV6};
  endfunction

  logic [1:0]  state;
  logic        port;
  logic        last_port;
  logic        bypass_frame;
  logic [3:0]  slot;

  logic [1:0][12:0] dispatch_pointer;
  logic [1:0][5:0]  next_seq;
  logic             start_ready;
  logic             start_port;
  logic             start;
  logic             engine_open;
  logic [3:0]       idle_count;
  logic [31:0]      cycle_count;

  logic [15:0] outstanding;
  logic        slot_port [0:15];
  logic [5:0]  slot_seq [0:15];
  logic [3:0]  free_slot;
  logic [3:0]  lowest_free;
  logic        slot_available;
  logic [1:0]  frame_waiting;
  logic        bypass_selected;
  logic [3:0]  lowest_outstanding;
  logic [3:0]  sweep_slot;
  logic [15:0] slot_mask;
  logic [15:0] slot_clear;

  logic [12:0] read_pointer;
  logic [5:0]  reads_issued;
  logic [5:0]  reads_after;
  logic [5:0]  read_limit;
  logic [5:0]  limit_next;
  logic        more_if_read;
  logic        more_if_idle;
  logic        ring_valid;
  logic [1:0]  read_issued;
  logic [1:0]  read_returning;
  logic [1:0][35:0] port_word;
  logic [1:0][3:0]  port_type;
  logic [3:0]  ring_type;
  logic [35:0] ring_word;
  logic [5:0]  return_count;
  logic        ring_first;
  logic        ring_in_frame;
  logic        ring_last;
  logic        words_done;
  logic        needs_pad;
  logic        padded;
  logic        copy_done;
  logic [5:0]  descriptor_slot_words;
  logic        desc_known;
  logic        desc_sized;
  logic [10:0] frame_length;
  logic [21:0] stamp_low;
  logic [8:0]  frame_words;
  logic [5:0]  ring_words;
  logic [5:0]  ring_limit;
  logic [10:0] descriptor_length;
  logic [8:0]  descriptor_words;
  logic [5:0]  descriptor_ring_words;
  logic [5:0]  slot_count;
  logic [15:0] previous_half;
  logic        descriptor_event;
  logic        bypass_resolve;
  logic        word_event;
  logic        pad_event;
  logic        slot_event;
  logic [31:0] slot_word;
  logic        abort;
  logic        desc_loaded;
  logic        commit;

  logic        type_tag;
  logic        type_arp;
  logic        type_ipv4;
  logic        type_ipv6;
  logic [1:0]  tags;
  logic [11:0] vlan_id;
  logic        l3_started;
  logic [4:0]  l3_count;
  logic        consume_tag;
  logic        in_l3;
  logic [4:0]  l3_word;
  logic [3:0]  ip_version;
  logic [3:0]  ihl_words;
  logic [3:0]  ihl_now;
  logic [15:0] ip_length;
  logic [7:0]  ip_proto;
  logic        fragment;
  logic [20:0] checksum;
  logic        checksum_add;
  logic [31:0] checksum_word;

  logic        checksum_ok;
  logic [6:0]  l3_offset;
  logic [6:0]  l3_base;
  logic [6:0]  ihl_bytes;
  logic        ipv4_valid;
  logic        ipv6_valid;
  logic        ipv4_header_ok;
  logic        ipv6_header_ok;
  logic        ipv4_fits;
  logic        ipv6_fits;
  logic [11:0] room_ipv4;
  logic [11:0] room_ipv6;
  logic [15:0] ipv4_payload;
  logic [15:0] payload;
  logic        short_tcp;
  logic        short_udp;
  logic        short_icmp;
  logic [6:0]  l4_offset;
  logic        l4_known;
  logic [3:0]  frame_class;
  logic [6:0]  l4_base;
  logic [31:0] stamp;

  logic [3:0]  verdict_slot;
  logic        verdict_port;
  logic [5:0]  verdict_seq;
  logic [1:0]  verdict_code;
  logic        verdict_accept;
  logic        verdict_match;
  logic        check_valid;
  logic [3:0]  check_slot;
  logic [15:0] check_mask;
  logic        check_port;
  logic [5:0]  check_seq;
  logic [1:0]  check_code;
  logic [11:0] check_rule;
  logic [10:0] check_length;
  logic        check_outstanding;
  logic        count_room;
  logic        table_port;
  logic [5:0]  table_seq;
  logic        sweep;

  logic [31:0] bypassed_frames;
  logic [31:0] faulted_frames;
  logic [31:0] stale_verdicts;

  // Free running stamp clock
  // cycle_ahead runs one count ahead of cycle_count, so the stamp can be
  // extended a cycle early against the count of the cycle that uses it.
  logic [31:0] cycle_ahead;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      cycle_count <= '0;
      cycle_ahead <= 32'd1;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      cycle_ahead <= cycle_ahead + 1'b1;
    end

  assign stamp_count = cycle_count[21:0];

  // Find free and outstanding slots
  always_comb begin
    lowest_free        = '0;
    lowest_outstanding = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!outstanding[i])
        lowest_free = 4'(i);
      if (outstanding[i])
        lowest_outstanding = 4'(i);
    end
  end

  // Ports with a frame to take
  // Dispatch waits a cycle in IDLE after each frame, so that a port's test
  // sees that frame's pointer, sequence number and slot. Every other change
  // only makes a port more ready.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      free_slot      <= '0;
      slot_available <= 1'b0;
    end else begin
      free_slot      <= lowest_free;
      slot_available <= !(&outstanding);
    end

  for (genvar d = 0; d < 2; d++) begin : waiting
    assign frame_waiting[d] = dispatch_pointer[d] != commit_pointer[d] &&
                              6'(next_seq[d] - head_seq[d]) < 6'd32;
  end

  // Register link_bypass beside dispatch
  // The synchronized bit is shared by every link and was placed far from
  // this one, at the head of the longest core_clk path. It is quasi-static,
  // so one more cycle of delay is harmless.
  always_ff @(posedge core_clk)
    if (core_reset)
      bypass_selected <= 1'b0;
    else
      bypass_selected <= link_bypass;

  // Choose the next frame a cycle ahead
  // start_ready is set when dispatch stays in IDLE and a port has a frame,
  // which is the test the start cycle used to make itself after its settling
  // cycle, and start_port is the round-robin pick among those ports. Only the
  // engine gate is left to the start cycle. The start enable feeds about a
  // hundred registers, and with the pointer tests in front of it it was among
  // the longest core_clk paths.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      start_ready <= 1'b0;
      start_port  <= 1'b0;
    end else begin
      start_ready <= state == IDLE && !start && frame_waiting != 2'b00;
      start_port  <= frame_waiting[!last_port] ? !last_port : last_port;
    end

  assign start = start_ready && (bypass_selected || (engine_open && slot_available));

  // Engine gate
  // After any reset the engine must report idle for 16 cycles, with every
  // slot swept, before the first descriptor. This covers the synchronizer skew
  // between its idle flag and a verdict still in the FIFO.
  always_ff @(posedge core_clk)
    if (core_reset || engine_in_reset) begin
      engine_open <= 1'b0;
      idle_count  <= '0;
    end else if (!engine_open) begin
      if (engine_idle && outstanding == '0) begin
        idle_count <= idle_count + 1'b1;
        if (idle_count == 4'd15)
          engine_open <= 1'b1;
      end else begin
        idle_count <= '0;
      end
    end

  assign abort = state != IDLE && !bypass_frame && (engine_in_reset || !engine_open);

  // Frame sizes in words, from the registered length
  // The limits test the length itself rather than the word count, so no
  // compare waits on an adder. A stored frame has at most 1,526 bytes, so
  // the sums never wrap.
  assign descriptor_length     = ring_word[10:0];
  assign descriptor_words      = 9'((frame_length + 11'd3) >> 2);
  assign descriptor_ring_words = frame_length > 11'd128 ? 6'd32 : 6'(descriptor_words);
  assign descriptor_slot_words = frame_length > 11'd125 ? 6'd32 : 6'((frame_length + 11'd5) >> 2);

  // Ring reads
  // Every stored frame has at least 16 data words, so 16 are read before the
  // descriptor has come back.
  assign limit_next = desc_sized && !bypass_frame ? ring_limit : read_limit;

  assign dispatch_address = read_pointer[11:0];

  // Flag the returning word
  // Ring words come from the block RAM output register two cycles after the
  // grant and are registered once more here, before the port is chosen.
  // Words 1 to 16 always belong to the frame.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      {read_returning, read_issued} <= '0;
      port_word     <= '0;
      port_type     <= '0;
      ring_valid    <= 1'b0;
      ring_first    <= 1'b0;
      ring_in_frame <= 1'b0;
      ring_last     <= 1'b0;
    end else begin
      {read_returning, read_issued} <= {read_issued, dispatch_grant};
      port_word     <= read_data;
      port_type     <= {word_type(read_data[1][31:16]), word_type(read_data[0][31:16])};
      ring_valid    <= state == READ && read_returning[port];
      ring_first    <= return_count == 6'd0;
      ring_in_frame <= return_count != 6'd0 && (return_count <= 6'd16 || return_count <= ring_words);
      ring_last     <= return_count == ring_words;
    end

  always_ff @(posedge core_clk)
    if (core_reset || state == IDLE)
      return_count <= '0;
    else if (state == READ && read_returning[port])
      return_count <= return_count + 1'b1;

  assign ring_word = port_word[port];
  assign ring_type = port_type[port];

  // Slot word stream
  // Slot word k carries frame bytes 4k-2 to 4k+1. A frame whose length is 0
  // or 3 modulo 4 needs one more slot word than ring words, and that word is
  // padded here.
  assign descriptor_event = state == READ && ring_valid && ring_first;
  assign bypass_resolve   = state == CLASSIFY && bypass_frame && !check_valid;
  assign word_event       = state == READ && ring_valid && ring_in_frame;
  assign pad_event        = state == READ && words_done && needs_pad && !padded;
  assign copy_done        = words_done && (!needs_pad || padded);
  assign slot_event       = word_event || pad_event;
  assign slot_word        = {previous_half, word_event ? ring_word[31:16] : 16'h0};

  always_ff @(posedge core_clk)
    if (core_reset) begin
      header_write   <= 1'b0;
      header_address <= '0;
      header_data    <= '0;
    end else begin
      header_write   <= slot_event;
      header_address <= {slot, slot_count[4:0]};
      header_data    <= slot_word;
    end

  // Parse while copying
  assign consume_tag = slot_count >= 6'd4 && !l3_started && type_tag && tags != 2'd2;
  assign in_l3       = slot_count >= 6'd4 && !consume_tag;
  assign l3_word     = l3_started ? l3_count : 5'd0;
  assign ihl_now     = l3_word == 5'd0 ? slot_word[27:24] : ihl_words;

  always_ff @(posedge core_clk)
    if (core_reset || state == IDLE) begin
      type_tag   <= 1'b0;
      type_arp   <= 1'b0;
      type_ipv4  <= 1'b0;
      type_ipv6  <= 1'b0;
      tags       <= '0;
      vlan_id    <= '0;
      l3_started <= 1'b0;
      l3_count   <= '0;
      ip_version <= '0;
      ihl_words  <= '0;
      ip_length  <= '0;
      ip_proto   <= '0;
      fragment   <= 1'b0;
    end else if (slot_event) begin
      // Take the type tests made on the ring word as it came in. A padding
      // slot word has zero there, which matches no type.
      if (slot_count == 6'd3 || consume_tag) begin
        type_tag  <= word_event && ring_type[3];
        type_arp  <= word_event && ring_type[2];
        type_ipv4 <= word_event && ring_type[1];
        type_ipv6 <= word_event && ring_type[0];
      end

      if (consume_tag) begin
        if (tags == 2'd0)
          vlan_id <= slot_word[27:16];
        tags <= tags + 1'b1;
      end

      if (in_l3) begin
        l3_started <= 1'b1;
        if (l3_word != 5'd31)
          l3_count <= l3_word + 1'b1;

        if (l3_word == 5'd0)
          ip_version <= slot_word[31:28];

        if (type_ipv4) begin
          if (l3_word == 5'd0) begin
            ihl_words <= slot_word[27:24];
            ip_length <= slot_word[15:0];
          end
          if (l3_word == 5'd1)
            fragment <= slot_word[13:0] != '0;
          if (l3_word == 5'd2)
            ip_proto <= slot_word[23:16];
        end

        if (type_ipv6 && l3_word == 5'd1) begin
          ip_length <= slot_word[31:16];
          ip_proto  <= slot_word[15:8];
        end
      end
    end

  // Add each IPv4 header word a cycle after its slot word
  // The sum used to wait on the slot word's enable, the IHL test and the parse
  // state in the same cycle. A header that fits its frame ends at least one
  // slot word before the last, because the FCS follows it, so the sum is
  // complete by the cycle ipv4_header_ok is sampled for the descriptor.
  always_ff @(posedge core_clk)
    if (core_reset || state == IDLE) begin
      checksum_add  <= 1'b0;
      checksum_word <= '0;
      checksum      <= '0;
    end else begin
      checksum_add  <= slot_event && in_l3 && type_ipv4 && l3_word < {1'b0, ihl_now};
      checksum_word <= slot_word;
      if (checksum_add)
        checksum <= checksum + 21'(checksum_word[31:16]) + 21'(checksum_word[15:0]);
    end

  // Summarize the parse
  // Most terms lag the parse by one cycle, which classify allows for. The
  // length checks lag by two, which is safe because the IP length is final by
  // slot word 7 and classify comes after slot word 16.
  // The sum folds to 0xFFFF exactly when its low half is the complement of
  // its carries, because the carries never exceed 31. No adder is needed.
  assign checksum_ok  = checksum[15:0] == ~{11'b0, checksum[20:16]};
  assign l3_offset    = 7'd14 + {3'b0, tags, 2'b00};
  assign l3_base      = l3_offset + 7'd2;
  assign ihl_bytes    = {1'b0, ihl_words, 2'b00};
  assign ipv4_payload = ip_length - {9'b0, ihl_bytes};

  always_ff @(posedge core_clk)
    if (core_reset) begin
      ipv4_header_ok <= '0;
      ipv6_header_ok <= '0;
      room_ipv4      <= '0;
      room_ipv6      <= '0;
      payload        <= '0;
      l4_offset      <= '0;
      ipv4_fits      <= '0;
      ipv6_fits      <= '0;
      short_tcp      <= '0;
      short_udp      <= '0;
      short_icmp     <= '0;
    end else begin
      ipv4_header_ok <= ip_version == 4'd4 && ihl_words >= 4'd5 &&
                        ip_length >= {9'b0, ihl_bytes} &&
                        l3_count >= {1'b0, ihl_words} &&
                        checksum_ok;
      ipv6_header_ok <= ip_version == 4'd6 && l3_count >= 5'd2;

      room_ipv4 <= {1'b0, frame_length} - {5'b0, l3_offset} - 12'd4;
      room_ipv6 <= {1'b0, frame_length} - {5'b0, l3_offset} - 12'd44;
      payload   <= type_ipv6 ? ip_length : ipv4_payload;
      l4_offset <= type_ipv6 ? l3_base + 7'd40 : l3_base + ihl_bytes;

      ipv4_fits  <= ip_length[15:11] == 5'd0 && !room_ipv4[11] && ip_length[10:0] <= room_ipv4[10:0];
      ipv6_fits  <= ip_length[15:11] == 5'd0 && !room_ipv6[11] && ip_length[10:0] <= room_ipv6[10:0];
      short_tcp  <= payload < 16'd20;
      short_udp  <= payload < 16'd8;
      short_icmp <= payload < 16'd4;
    end

  assign ipv4_valid = ipv4_header_ok && ipv4_fits;
  assign ipv6_valid = ipv6_header_ok && ipv6_fits;

  // Classify
  always_comb begin
    l4_known    = 1'b0;
    frame_class = CLASS_OTHER;

    if (type_tag) begin
      frame_class = CLASS_TAGS;
    end else if (type_arp) begin
      frame_class = CLASS_ARP;
    end else if (type_ipv4 || type_ipv6) begin
      if (type_ipv6 ? !ipv6_valid : !ipv4_valid) begin
        frame_class = CLASS_IP_BAD;
      end else if (type_ipv6 ? ip_proto == 8'd44 : fragment) begin
        frame_class = CLASS_IP_FRAG;
      end else begin
        l4_known = 1'b1;
        if (ip_proto == 8'd6)
          frame_class = short_tcp ? CLASS_L4_SHORT :
                        type_ipv6 ? CLASS_IPV6_TCP : CLASS_IPV4_TCP;
        else if (ip_proto == 8'd17)
          frame_class = short_udp ? CLASS_L4_SHORT :
                        type_ipv6 ? CLASS_IPV6_UDP : CLASS_IPV4_UDP;
        else if (ip_proto == (type_ipv6 ? 8'd58 : 8'd1))
          frame_class = short_icmp ? CLASS_L4_SHORT :
                        type_ipv6 ? CLASS_IPV6_ICMP : CLASS_IPV4_ICMP;
        else
          frame_class = type_ipv6 ? CLASS_IPV6_OTHER : CLASS_IPV4_OTHER;
      end
    end
  end

  assign l4_base = l4_known ? l4_offset : l3_base;

  // Extend the stamp
  // A frame is dispatched well within 2^21 cycles of its arrival, so a low
  // part above the clock's own low part belongs to the previous period. The
  // stamp is registered from cycle_ahead, which equals cycle_count in the
  // next cycle. stamp_low is set at the descriptor word and commit comes
  // later, so the stamp taken at commit is the one extended in that cycle.
  always_ff @(posedge core_clk)
    if (core_reset)
      stamp <= '0;
    else
      stamp <= stamp_low <= cycle_ahead[21:0] ? {cycle_ahead[31:22], stamp_low} :
                                                {cycle_ahead[31:22] - 1'b1, stamp_low};

  // Verdict intake
  // A verdict counts only if its slot is outstanding for the same port and
  // sequence number. Code 3 is a drop, and a fault is sent if fault_forward.
  assign verdict_slot  = verdict_data[VERDICT_SLOT_LSB +: 4];
  assign verdict_port  = verdict_data[VERDICT_PORT_BIT];
  assign verdict_seq   = verdict_data[VERDICT_SEQ_LSB +: 6];
  assign verdict_code  = verdict_data[VERDICT_CODE_LSB +: 2];

  // verdict_ready looks at no verdict field, so the verdict FIFO can feed
  // dispatch without a register between them. No verdict is taken in a bypass
  // CLASSIFY cycle, so the check stage is empty by the next cycle and the
  // bypass resolve waits at most one.
  assign verdict_ready  = !core_reset && !engine_in_reset && count_room &&
                          !(state == CLASSIFY && bypass_frame);
  assign verdict_accept = verdict_valid && verdict_ready;

  // Take a verdict only while its count has room
  // The free count is registered here and can read low but never high. Two
  // counts at most can be written after the sample, one from the verdict in
  // the check stage and one from the verdict taken now, so four free entries
  // leave room for both.
  always_ff @(posedge core_clk)
    if (core_reset) count_room <= 1'b0;
    else count_room <= count_free >= 5'd4;

  // Check the verdict over two cycles
  // The slot tables are read in the cycle the verdict is taken and compared in
  // the next. The entry read is still that slot's if the slot was outstanding
  // in both cycles, because a slot is written only while it is free.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      check_valid       <= 1'b0;
      check_slot        <= '0;
      check_mask        <= '0;
      check_port        <= 1'b0;
      check_seq         <= '0;
      check_code        <= '0;
      check_rule        <= '0;
      check_length      <= '0;
      check_outstanding <= 1'b0;
      table_port        <= 1'b0;
      table_seq         <= '0;
    end else begin
      check_valid       <= verdict_accept;
      check_slot        <= verdict_slot;
      check_mask        <= 16'b1 << verdict_slot;
      check_port        <= verdict_port;
      check_seq         <= verdict_seq;
      check_code        <= verdict_code;
      check_rule        <= verdict_data[VERDICT_RULE_LSB +: 12];
      check_length      <= verdict_data[VERDICT_LENGTH_LSB +: 11];
      check_outstanding <= outstanding[verdict_slot];
      table_port        <= slot_port[verdict_slot];
      table_seq         <= slot_seq[verdict_slot];
    end

  assign verdict_match = check_valid && engine_open && check_outstanding &&
                         (outstanding & check_mask) != '0 &&
                         table_port == check_port && table_seq == check_seq;

  // Count the verdict as it is applied
  // The count leaves at the edge that passes the result to egress, so a core
  // reset either takes both or neither.
  assign count_valid = verdict_match && !core_reset;
  assign count_rule  = check_rule;
  assign count_bytes = check_length;

  // Fault the frames of an engine in reset, one slot per cycle
  // The slot to sweep is looked up a cycle ahead, so a slot just swept is
  // seen again once and skipped because it is no longer outstanding.
  always_ff @(posedge core_clk)
    if (core_reset)
      sweep_slot <= '0;
    else
      sweep_slot <= lowest_outstanding;

  assign sweep = !engine_open && outstanding[sweep_slot] && !bypass_resolve;

  // Pass results to egress
  always_ff @(posedge core_clk)
    if (core_reset) begin
      resolve_valid <= '0;
      resolve_seq   <= '0;
      resolve_code  <= '0;
    end else begin
      resolve_valid <= '0;
      if (bypass_resolve) begin
        resolve_valid[port] <= 1'b1;
        resolve_seq         <= next_seq[port];
        resolve_code        <= VERDICT_FORWARD;
      end else if (verdict_match) begin
        resolve_valid[check_port] <= 1'b1;
        resolve_seq               <= check_seq;
        resolve_code              <= check_code == VERDICT_FORWARD ? VERDICT_FORWARD :
                                     check_code != VERDICT_FAULT   ? VERDICT_DROP :
                                     fault_forward ? VERDICT_FORWARD : VERDICT_FAULT;
      end else if (sweep) begin
        resolve_valid[slot_port[sweep_slot]] <= 1'b1;
        resolve_seq                          <= slot_seq[sweep_slot];
        resolve_code                         <= fault_forward ? VERDICT_FORWARD : VERDICT_FAULT;
      end
    end

  // Slot table
  always_comb begin
    slot_clear = '0;
    if (verdict_match)
      slot_clear = check_mask;
    else if (sweep)
      slot_clear[sweep_slot] = 1'b1;
  end

  always_ff @(posedge core_clk)
    if (core_reset)
      outstanding <= '0;
    else
      outstanding <= (outstanding & ~slot_clear) | (commit ? slot_mask : 16'b0);

  always_ff @(posedge core_clk)
    if (commit) begin
      slot_port[slot] <= port;
      slot_seq[slot]  <= next_seq[port];
    end

  // Descriptor towards the engine
  // A frame is committed when its descriptor is loaded, so the next frame can
  // be copied while this one waits for the FIFO. An engine reset drops a
  // loaded descriptor, and the sweep then faults its slot.
  // Commit waits for the output register to empty rather than load it in the
  // cycle the FIFO takes it. That keeps the FIFO's full flag out of the
  // commit fan-out, and it costs nothing while the FIFO has room, because the
  // register empties a cycle after it is loaded.
  assign commit     = state == CLASSIFY && !bypass_frame && !abort && !desc_loaded;
  assign desc_valid = desc_loaded && !engine_in_reset;

  always_ff @(posedge core_clk)
    if (core_reset || engine_in_reset)
      desc_loaded <= 1'b0;
    else if (commit)
      desc_loaded <= 1'b1;
    else if (desc_ready)
      desc_loaded <= 1'b0;

  // Dispatch sequence
  always_ff @(posedge core_clk)
    if (core_reset) begin
      state            <= IDLE;
      port             <= 1'b0;
      last_port        <= 1'b1;
      bypass_frame     <= 1'b0;
      slot             <= '0;
      slot_mask        <= '0;
      dispatch_pointer <= '0;
      next_seq         <= '0;
      read_pointer     <= '0;
      reads_issued     <= '0;
      reads_after      <= 6'd1;
      dispatch_read    <= '0;
      desc_known       <= 1'b0;
      desc_sized       <= 1'b0;
      words_done       <= 1'b0;
      needs_pad        <= 1'b0;
      padded           <= 1'b0;
      frame_length     <= '0;
      frame_words      <= '0;
      ring_words       <= '0;
      ring_limit       <= 6'd1;
      read_limit       <= '0;
      stamp_low        <= '0;
      slot_count       <= '0;
      previous_half    <= '0;
      desc_data        <= '0;
    end else if (state == IDLE) begin
      // Start before the abort test, which never holds in IDLE, so the
      // engine's reset state stays out of the start enables
      if (start) begin
        port          <= start_port;
        last_port     <= start_port;
        bypass_frame  <= bypass_selected;
        read_limit    <= bypass_selected ? 6'd1 : 6'd17;
        slot          <= free_slot;
        slot_mask     <= 16'b1 << free_slot;
        read_pointer  <= dispatch_pointer[start_port];
        reads_issued  <= '0;
        reads_after   <= 6'd1;
        dispatch_read <= 2'b01 << start_port;
        desc_known    <= 1'b0;
        desc_sized    <= 1'b0;
        words_done    <= 1'b0;
        padded        <= 1'b0;
        slot_count    <= '0;
        previous_half <= '0;
        state         <= READ;
      end
    end else if (abort) begin
      state      <= IDLE;
      dispatch_read <= '0;
    end else begin
      case (state)
        READ: begin
          if (dispatch_grant[port]) begin
            read_pointer <= read_pointer + 1'b1;
            reads_issued <= reads_issued + 1'b1;
            reads_after  <= reads_after + 1'b1;
          end

          read_limit <= limit_next;
          dispatch_read[port] <= dispatch_grant[port] ? more_if_read : more_if_idle;

          if (descriptor_event) begin
            frame_length <= descriptor_length;
            stamp_low    <= ring_word[32:11];
            desc_known   <= 1'b1;
          end

          if (word_event && ring_last)
            words_done <= 1'b1;

          // Size the frame a cycle after its descriptor, off the ring path
          if (desc_known) begin
            frame_words <= descriptor_words;
            ring_words  <= descriptor_ring_words;
            ring_limit  <= frame_length > 11'd128 ? 6'd33 : 6'((frame_length + 11'd7) >> 2);
            needs_pad   <= descriptor_slot_words != descriptor_ring_words;
            desc_sized  <= 1'b1;
          end

          if (pad_event)
            padded <= 1'b1;

          if (slot_event) begin
            slot_count    <= slot_count + 1'b1;
            previous_half <= ring_word[15:0];
          end

          if ((desc_sized && bypass_frame) || copy_done)
            state <= CLASSIFY;
        end

        CLASSIFY:
          if (bypass_resolve) begin
            dispatch_pointer[port] <= dispatch_pointer[port] + 13'd1 + 13'(frame_words);
            next_seq[port]         <= next_seq[port] + 1'b1;
            state                  <= IDLE;
          end else if (commit) begin
            desc_data[DESC_SLOT_LSB +: 4]     <= slot;
            desc_data[DESC_PORT_BIT]          <= port;
            desc_data[DESC_SEQ_LSB +: 6]      <= next_seq[port];
            desc_data[DESC_LENGTH_LSB +: 11]  <= frame_length;
            desc_data[DESC_STAMP_LSB +: 32]   <= stamp;
            desc_data[DESC_CLASS_LSB +: 5]    <= {tags != 2'd0, frame_class};
            desc_data[DESC_VID_LSB +: 12]     <= vlan_id;
            desc_data[DESC_PROTO_LSB +: 8]    <= l4_known ? ip_proto : 8'd0;
            desc_data[DESC_PAYLOAD_LSB +: 11] <= l4_known ? payload[10:0] : 11'd0;
            desc_data[DESC_L3_LSB +: 7]       <= l3_base;
            desc_data[DESC_L4_LSB +: 7]       <= l4_base;
            dispatch_pointer[port]            <= dispatch_pointer[port] + 13'd1 + 13'(frame_words);
            next_seq[port]                    <= next_seq[port] + 1'b1;
            state                             <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // Read requests
  // The request of each port is its own register, which keeps the port
  // select out of the ring's read port arbitration. It is cleared whenever
  // dispatch leaves READ, which keeps the state decode out of it too.
  // Compare registers only: reads_after is reads_issued + 1, and ring_limit
  // is ring_words + 1, both kept beside them so no adder sits in front of
  // the compare.
  assign more_if_read = reads_after < limit_next;
  assign more_if_idle = reads_issued < limit_next;

  // Counters
  // Faults and stale verdicts are counted a cycle after the check, so the
  // verdict match does not also drive the enables of two 32-bit counters.
  logic fault_seen;
  logic stale_seen;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      fault_seen      <= 1'b0;
      stale_seen      <= 1'b0;
      bypassed_frames <= '0;
      faulted_frames  <= '0;
      stale_verdicts  <= '0;
    end else begin
      fault_seen <= (verdict_match && check_code == VERDICT_FAULT) || sweep;
      stale_seen <= check_valid && !verdict_match;
      if (bypass_resolve)
        bypassed_frames <= bypassed_frames + 1'b1;
      if (fault_seen)
        faulted_frames <= faulted_frames + 1'b1;
      if (stale_seen)
        stale_verdicts <= stale_verdicts + 1'b1;
    end

  always_comb
    case (stat_select)
      2'd0:    stat_value = stale_verdicts;
      2'd1:    stat_value = faulted_frames;
      2'd2:    stat_value = bypassed_frames;
      default: stat_value = '0;
    endcase

`ifndef SYNTHESIS
  // Check the header sum and the stamp that the descriptor takes
  bit reset_seen;
  bit checksum_recent;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset) reset_seen <= 1'b1;
    checksum_recent <= checksum_add;
    if (reset_seen && !core_reset && commit && type_ipv4 && ipv4_fits && (checksum_add || checksum_recent))
      $error("header_dispatch: descriptor of slot %0d took the header sum before its last word", slot);
    if (reset_seen && !core_reset && commit &&
        stamp != (stamp_low <= cycle_count[21:0] ? {cycle_count[31:22], stamp_low} :
                                                   {cycle_count[31:22] - 1'b1, stamp_low}))
      $error("header_dispatch: stamp %0h of slot %0d is not extended from this cycle", stamp, slot);
  end
`endif

endmodule

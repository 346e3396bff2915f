// Link datapath testbench

module port_tb;
  import kenema_pkg::*;

  localparam int MAX_FRAMES = 8192;
  localparam int MAX_BYTES  = 1536;

  logic core_clk   = 1'b0;
  logic core_reset = 1'b1;

  always #4 core_clk = ~core_clk;

  logic link_bypass     = 1'b0;
  logic engine_in_reset = 1'b0;
  logic engine_idle     = 1'b0;

  logic [1:0]       frame_word_valid = '0;
  logic [1:0][31:0] frame_word       = '0;
  logic [1:0]       frame_end        = '0;
  logic [1:0][2:0]  frame_status     = '0;
  logic [1:0][10:0] frame_length     = '0;
  logic [1:0]       frame_length_agrees = '0;

  logic [1:0][12:0] release_pointer;

  logic             header_write;
  logic [8:0]       header_address;
  logic [31:0]      header_data;
  logic             desc_valid;
  logic             desc_ready = 1'b0;
  logic [DESC_WIDTH-1:0] desc_data;
  logic             verdict_valid = 1'b0;
  logic             verdict_ready;
  logic [VERDICT_WIDTH-1:0] verdict_data = '0;

  logic [1:0]       push_valid;
  logic [1:0][31:0] push_word;
  logic [1:0]       push_last;
  logic [1:0][1:0]  push_bytes;
  logic [1:0]       push_ready    = '0;
  logic [1:0]       gap_short;
  logic [1:0]       tx_frame_done = '0;

  logic [1:0]       stat_select = '0;
  logic [1:0][31:0] buffer_stat;
  logic [31:0]      dispatch_stat;

  // Link under test
  // The testbench names the transmit side after the ingress port whose frames
  // it carries, which is the other port of the pair.
  port_pair pair (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .link_bypass      (link_bypass),
    .fault_forward    (1'b0),
    .engine_in_reset  (engine_in_reset),
    .engine_idle      (engine_idle),
    .frame_word_valid (frame_word_valid),
    .frame_word       (frame_word),
    .frame_end        (frame_end),
    .frame_status     (frame_status),
    .frame_length     (frame_length),
    .frame_length_agrees(frame_length_agrees),
    .header_write     (header_write),
    .header_address   (header_address),
    .header_data      (header_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .verdict_valid    (verdict_valid),
    .verdict_ready    (verdict_ready),
    .verdict_data     (verdict_data),
    .count_valid      (),
    .count_rule       (),
    .count_bytes      (),
    .count_free       (5'd16),
    .push_valid       ({push_valid[0], push_valid[1]}),
    .push_word        ({push_word[0], push_word[1]}),
    .push_last        ({push_last[0], push_last[1]}),
    .push_bytes       ({push_bytes[0], push_bytes[1]}),
    .push_ready       ({push_ready[0], push_ready[1]}),
    .gap_short        ({gap_short[0], gap_short[1]}),
    .tx_frame_done    ({tx_frame_done[0], tx_frame_done[1]}),
    .frame_waiting    (),
    .frame_released   (),
    .stat_select      (stat_select),
    .buffer_stat      (buffer_stat),
    .dispatch_stat    (dispatch_stat)
  );

  assign release_pointer = {pair.port[1].egress.release_pointer, pair.port[0].egress.release_pointer};

  // Cycle count, as the stamp clocks count it
  longint cycle = 0;

  always @(posedge core_clk)
    if (core_reset)
      cycle <= 0;
    else
      cycle <= cycle + 1;

  // Frame store
  byte unsigned frame_byte [MAX_FRAMES][MAX_BYTES];
  int  frame_len     [MAX_FRAMES];
  int  frame_port    [MAX_FRAMES];
  int  mac_status   [MAX_FRAMES];
  int  frame_words_sent [MAX_FRAMES];
  int  verdict_code  [MAX_FRAMES];
  int  verdict_delay [MAX_FRAMES];
  bit  verdict_hold  [MAX_FRAMES];
  bit  parse_known   [MAX_FRAMES];
  int  expect_class  [MAX_FRAMES];
  int  expect_vid    [MAX_FRAMES];
  int  expect_proto  [MAX_FRAMES];
  int  expect_payload [MAX_FRAMES];
  int  expect_l3     [MAX_FRAMES];
  int  expect_l4     [MAX_FRAMES];

  // Observations
  bit     stored        [MAX_FRAMES];
  bit     overflowed    [MAX_FRAMES];
  longint stamp_of      [MAX_FRAMES];
  bit     dispatched    [MAX_FRAMES];
  longint dispatch_cycle [MAX_FRAMES];
  int     given_code    [MAX_FRAMES];
  longint verdict_cycle [MAX_FRAMES];
  bit     reset_faulted [MAX_FRAMES];
  bit     transmitted   [MAX_FRAMES];
  longint tx_cycle      [MAX_FRAMES];
  bit     discarded     [MAX_FRAMES];

  int next_id = 1;
  int test_first_id;
  int errors = 0;
  int test_errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors - test_errors <= 12)
      $display("  ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Build frames
  function automatic int new_frame(input int port, input int length);
    int id;
    id = next_id++;
    frame_len[id]        = length;
    frame_port[id]       = port;
    mac_status[id]      = STATUS_GOOD;
    frame_words_sent[id] = (length + 3) / 4;
    verdict_code[id]     = VERDICT_FORWARD;
    verdict_delay[id]    = 0;
    verdict_hold[id]     = 1'b0;
    parse_known[id]      = 1'b0;
    stored[id]           = 1'b0;
    overflowed[id]       = 1'b0;
    dispatched[id]       = 1'b0;
    given_code[id]       = -1;
    reset_faulted[id]    = 1'b0;
    transmitted[id]      = 1'b0;
    discarded[id]        = 1'b0;
    for (int i = 0; i < length; i++)
      frame_byte[id][i] = 8'(i * 13 + id * 7 + 5);
    frame_byte[id][0] = 8'h02;
    frame_byte[id][1] = 8'h00;
    frame_byte[id][2] = 8'h5E;
    frame_byte[id][3] = 8'h10;
    frame_byte[id][4] = 8'h00;
    frame_byte[id][5] = 8'h01;
    frame_byte[id][6] = 8'(id >> 8);
    frame_byte[id][7] = 8'(id);
    frame_byte[id][12] = 8'h88;
    frame_byte[id][13] = 8'hB5;
    return id;
  endfunction

  function automatic void put8(input int id, input int at, input int value);
    frame_byte[id][at] = 8'(value);
  endfunction

  function automatic void put16(input int id, input int at, input int value);
    frame_byte[id][at]     = 8'(value >> 8);
    frame_byte[id][at + 1] = 8'(value);
  endfunction

  function automatic void ipv4(input int id, input int l3, input int ihl, input int total,
                               input int proto, input int fragment, input bit good);
    int sum;
    put8(id, l3, 8'h40 | (ihl / 4));
    put8(id, l3 + 1, 0);
    put16(id, l3 + 2, total);
    put16(id, l3 + 4, id);
    put16(id, l3 + 6, fragment);
    put8(id, l3 + 8, 64);
    put8(id, l3 + 9, proto);
    put16(id, l3 + 10, 0);
    put16(id, l3 + 12, 16'h0A00);
    put16(id, l3 + 14, 16'h0001 + id);
    put16(id, l3 + 16, 16'hC0A8);
    put16(id, l3 + 18, 16'hFF00 + id);
    for (int i = 20; i < ihl; i++)
      put8(id, l3 + i, i == ihl - 1 ? 0 : 1);
    sum = 0;
    for (int i = 0; i < ihl; i += 2)
      sum += {frame_byte[id][l3 + i], frame_byte[id][l3 + i + 1]};
    while (sum > 16'hFFFF)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    put16(id, l3 + 10, (~sum & 16'hFFFF) ^ (good ? 0 : 16'h0100));
  endfunction

  function automatic void ipv6(input int id, input int l3, input int length, input int next);
    put8(id, l3, 8'h60);
    put8(id, l3 + 1, 0);
    put16(id, l3 + 2, 0);
    put16(id, l3 + 4, length);
    put8(id, l3 + 6, next);
    put8(id, l3 + 7, 64);
  endfunction

  function automatic void expect_parse(input int id, input int frame_class, input int vid,
                                       input int proto, input int payload,
                                       input int l3, input int l4);
    parse_known[id]    = 1'b1;
    expect_class[id]   = frame_class;
    expect_vid[id]     = vid;
    expect_proto[id]   = proto;
    expect_payload[id] = payload;
    expect_l3[id]      = l3;
    expect_l4[id]      = l4;
  endfunction

  // Directed frames with hand-derived descriptor fields
  localparam int CASES = 46;

  function automatic int make_case(input int port, input int kind);
    int id;
    case (kind)
      // IPv4 TCP, UDP with options, ICMP, other protocol
      0: begin id = new_frame(port, 78);  put16(id, 12, 16'h0800); ipv4(id, 14, 20, 60, 6, 0, 1);      expect_parse(id, 2, 0, 6, 40, 16, 36); end
      1: begin id = new_frame(port, 64);  put16(id, 12, 16'h0800); ipv4(id, 14, 24, 36, 17, 0, 1);     expect_parse(id, 3, 0, 17, 12, 16, 40); end
      2: begin id = new_frame(port, 64);  put16(id, 12, 16'h0800); ipv4(id, 14, 20, 28, 1, 0, 1);      expect_parse(id, 4, 0, 1, 8, 16, 36); end
      3: begin id = new_frame(port, 100); put16(id, 12, 16'h0800); ipv4(id, 14, 20, 50, 47, 0, 1);     expect_parse(id, 5, 0, 47, 30, 16, 36); end
      // IPv4 checksum, fragments, don't-fragment
      4: begin id = new_frame(port, 78);  put16(id, 12, 16'h0800); ipv4(id, 14, 20, 60, 6, 0, 0);      expect_parse(id, 10, 0, 0, 0, 16, 16); end
      5: begin id = new_frame(port, 64);  put16(id, 12, 16'h0800); ipv4(id, 14, 20, 36, 17, 16'h2000, 1); expect_parse(id, 11, 0, 0, 0, 16, 16); end
      6: begin id = new_frame(port, 64);  put16(id, 12, 16'h0800); ipv4(id, 14, 20, 36, 17, 16'h00B9, 1); expect_parse(id, 11, 0, 0, 0, 16, 16); end
      7: begin id = new_frame(port, 64);  put16(id, 12, 16'h0800); ipv4(id, 14, 20, 36, 17, 16'h4000, 1); expect_parse(id, 3, 0, 17, 16, 16, 36); end
      // IPv4 lengths and version
      8: begin id = new_frame(port, 64);  put16(id, 12, 16'h0800); ipv4(id, 14, 20, 47, 17, 0, 1);     expect_parse(id, 10, 0, 0, 0, 16, 16); end
      9: begin id = new_frame(port, 64);  put16(id, 12, 16'h0800); ipv4(id, 14, 20, 46, 17, 0, 1);     expect_parse(id, 3, 0, 17, 26, 16, 36); end
      10: begin id = new_frame(port, 64); put16(id, 12, 16'h0800); ipv4(id, 14, 16, 36, 17, 0, 1);     expect_parse(id, 10, 0, 0, 0, 16, 16); end
      11: begin id = new_frame(port, 64); put16(id, 12, 16'h0800); ipv4(id, 14, 20, 36, 17, 0, 1);
                put8(id, 14, 8'h65); ipv4_fix(id, 14, 20);                                              expect_parse(id, 10, 0, 0, 0, 16, 16); end
      12: begin id = new_frame(port, 64); put16(id, 12, 16'h0800); ipv4(id, 14, 24, 20, 17, 0, 1);     expect_parse(id, 10, 0, 0, 0, 16, 16); end
      // IPv4 short layer 4 and its boundary
      13: begin id = new_frame(port, 64); put16(id, 12, 16'h0800); ipv4(id, 14, 20, 30, 6, 0, 1);      expect_parse(id, 12, 0, 6, 10, 16, 36); end
      14: begin id = new_frame(port, 64); put16(id, 12, 16'h0800); ipv4(id, 14, 20, 27, 17, 0, 1);     expect_parse(id, 12, 0, 17, 7, 16, 36); end
      15: begin id = new_frame(port, 64); put16(id, 12, 16'h0800); ipv4(id, 14, 20, 23, 1, 0, 1);      expect_parse(id, 12, 0, 1, 3, 16, 36); end
      16: begin id = new_frame(port, 64); put16(id, 12, 16'h0800); ipv4(id, 14, 20, 40, 6, 0, 1);      expect_parse(id, 2, 0, 6, 20, 16, 36); end
      // Tags
      17: begin id = new_frame(port, 64); put16(id, 12, 16'h8100); put16(id, 14, 16'h6123); put16(id, 16, 16'h0800);
                ipv4(id, 18, 20, 40, 17, 0, 1);                                                        expect_parse(id, 19, 16'h123, 17, 20, 20, 40); end
      18: begin id = new_frame(port, 90); put16(id, 12, 16'h88A8); put16(id, 14, 16'h00AB); put16(id, 16, 16'h8100);
                put16(id, 18, 16'h2456); put16(id, 20, 16'h86DD); ipv6(id, 22, 24, 6);                 expect_parse(id, 22, 16'h0AB, 6, 24, 24, 64); end
      19: begin id = new_frame(port, 64); put16(id, 12, 16'h8100); put16(id, 14, 16'hE00F); put16(id, 16, 16'h8100);
                put16(id, 18, 16'h0001); put16(id, 20, 16'h88A8); put16(id, 22, 16'h0002); put16(id, 24, 16'h0800);
                                                                                                       expect_parse(id, 29, 16'h00F, 0, 0, 24, 24); end
      20: begin id = new_frame(port, 74); put16(id, 12, 16'h88A8); put16(id, 14, 16'h0C01); put16(id, 16, 16'h8100);
                put16(id, 18, 16'h0002); put16(id, 20, 16'h0800); ipv4(id, 22, 28, 48, 6, 0, 1);        expect_parse(id, 18, 16'hC01, 6, 20, 24, 52); end
      // IPv6
      21: begin id = new_frame(port, 74); put16(id, 12, 16'h86DD); ipv6(id, 14, 16, 17);                expect_parse(id, 7, 0, 17, 16, 16, 56); end
      22: begin id = new_frame(port, 66); put16(id, 12, 16'h86DD); ipv6(id, 14, 8, 58);                 expect_parse(id, 8, 0, 58, 8, 16, 56); end
      23: begin id = new_frame(port, 70); put16(id, 12, 16'h86DD); ipv6(id, 14, 8, 1);                  expect_parse(id, 9, 0, 1, 8, 16, 56); end
      24: begin id = new_frame(port, 98); put16(id, 12, 16'h86DD); ipv6(id, 14, 40, 0);                 expect_parse(id, 9, 0, 0, 40, 16, 56); end
      25: begin id = new_frame(port, 74); put16(id, 12, 16'h86DD); ipv6(id, 14, 16, 44);                expect_parse(id, 11, 0, 0, 0, 16, 16); end
      26: begin id = new_frame(port, 74); put16(id, 12, 16'h86DD); ipv6(id, 14, 17, 17);                expect_parse(id, 10, 0, 0, 0, 16, 16); end
      27: begin id = new_frame(port, 74); put16(id, 12, 16'h86DD); ipv6(id, 14, 16, 17); put8(id, 14, 8'h40);
                                                                                                       expect_parse(id, 10, 0, 0, 0, 16, 16); end
      28: begin id = new_frame(port, 80); put16(id, 12, 16'h86DD); ipv6(id, 14, 19, 6);                 expect_parse(id, 12, 0, 6, 19, 16, 56); end
      // ARP and other types
      29: begin id = new_frame(port, 64); put16(id, 12, 16'h0806);                                      expect_parse(id, 1, 0, 0, 0, 16, 16); end
      30: begin id = new_frame(port, 64); put16(id, 12, 16'h8100); put16(id, 14, 16'h0FFF); put16(id, 16, 16'h0806);
                                                                                                       expect_parse(id, 17, 16'hFFF, 0, 0, 20, 20); end
      31: begin id = new_frame(port, 64); put16(id, 12, 16'h88B8);                                      expect_parse(id, 0, 0, 0, 0, 16, 16); end
      32: begin id = new_frame(port, 64); put16(id, 12, 16'h88A8); put16(id, 14, 16'h0007); put16(id, 16, 16'h88B8);
                                                                                                       expect_parse(id, 16, 7, 0, 0, 20, 20); end
      // Longest IPv4 header, IPv4 with protocol 58, maximum length
      33: begin id = new_frame(port, 86); put16(id, 12, 16'h0800); ipv4(id, 14, 60, 68, 17, 0, 1);     expect_parse(id, 3, 0, 17, 8, 16, 76); end
      34: begin id = new_frame(port, 64); put16(id, 12, 16'h0800); ipv4(id, 14, 20, 28, 58, 0, 1);     expect_parse(id, 5, 0, 58, 8, 16, 36); end
      35: begin id = new_frame(port, 1526); put16(id, 12, 16'h0800); ipv4(id, 14, 20, 1508, 17, 0, 1); expect_parse(id, 3, 0, 17, 1488, 16, 36); end
      36: begin id = new_frame(port, 1526); put16(id, 12, 16'h88B8);                                    expect_parse(id, 0, 0, 0, 0, 16, 16); end
      // Lengths around the copy limits
      37: begin id = new_frame(port, 65);  put16(id, 12, 16'h88B8); expect_parse(id, 0, 0, 0, 0, 16, 16); end
      38: begin id = new_frame(port, 66);  put16(id, 12, 16'h88B8); expect_parse(id, 0, 0, 0, 0, 16, 16); end
      39: begin id = new_frame(port, 67);  put16(id, 12, 16'h88B8); expect_parse(id, 0, 0, 0, 0, 16, 16); end
      40: begin id = new_frame(port, 124); put16(id, 12, 16'h88B8); expect_parse(id, 0, 0, 0, 0, 16, 16); end
      41: begin id = new_frame(port, 125); put16(id, 12, 16'h88B8); expect_parse(id, 0, 0, 0, 0, 16, 16); end
      42: begin id = new_frame(port, 126); put16(id, 12, 16'h88B8); expect_parse(id, 0, 0, 0, 0, 16, 16); end
      43: begin id = new_frame(port, 127); put16(id, 12, 16'h88B8); expect_parse(id, 0, 0, 0, 0, 16, 16); end
      // Longest IPv4 header with nothing between it and the FCS
      44: begin id = new_frame(port, 78); put16(id, 12, 16'h0800); ipv4(id, 14, 60, 60, 17, 0, 1);     expect_parse(id, 12, 0, 17, 0, 16, 76); end
      default: begin id = new_frame(port, 64); put16(id, 12, 16'h0806); expect_parse(id, 1, 0, 0, 0, 16, 16); end
    endcase
    return id;
  endfunction

  // Recompute an IPv4 checksum after a header byte was changed
  function automatic void ipv4_fix(input int id, input int l3, input int ihl);
    int sum;
    put16(id, l3 + 10, 0);
    sum = 0;
    for (int i = 0; i < ihl; i += 2)
      sum += {frame_byte[id][l3 + i], frame_byte[id][l3 + i + 1]};
    while (sum > 16'hFFFF)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    put16(id, l3 + 10, ~sum & 16'hFFFF);
  endfunction

  function automatic logic [31:0] frame_ring_word(input int id, input int k);
    logic [31:0] value;
    for (int b = 0; b < 4; b++)
      value[31 - 8 * b -: 8] = 4 * k + b < frame_len[id] ? frame_byte[id][4 * k + b] : 8'h00;
    return value;
  endfunction

  function automatic logic [31:0] frame_slot_word(input int id, input int k);
    logic [31:0] value;
    int at;
    for (int b = 0; b < 4; b++) begin
      at = 4 * k + b - 2;
      value[31 - 8 * b -: 8] = at >= 0 && at < frame_len[id] ? frame_byte[id][at] : 8'h00;
    end
    return value;
  endfunction

  // MAC stream sources
  // Length test as the MAC makes it, on 9-bit word counts
  function automatic bit length_agrees(input logic [10:0] length, input int words);
    logic [8:0] written;
    logic [8:0] earlier;
    written = 9'(words);
    earlier = words == 0 ? 9'd0 : 9'(words - 1);
    return length[1:0] != 2'b00 ? length[10:2] == earlier : length[10:2] == written;
  endfunction

  // Mode 0 sends a word every cycle, mode 1 paces frames as the wire does
  // (a word every 4 cycles and L + 20 cycles a frame), mode 2 is random.
  int  source_mode = 0;
  int  source_fast_every = 0;
  bit  source_hold = 1'b1;
  int  send_queue [2][$];
  int  end_id [2];
  bit  source_busy [2];

  for (genvar d = 0; d < 2; d++) begin : source
    int     state;
    int     id;
    int     word;
    int     wait_cycles;
    int     spacing;
    longint start_cycle;
    int     sent_frames;

    always @(posedge core_clk) begin
      frame_word_valid[d] <= 1'b0;
      frame_end[d]        <= 1'b0;

      if (source_hold) begin
        state          = 0;
        wait_cycles    = 0;
        source_busy[d] = 1'b0;
      end else begin
        case (state)
          0: if (wait_cycles > 0) begin
               wait_cycles--;
             end else if (send_queue[d].size() != 0) begin
               id             = send_queue[d].pop_front();
               source_busy[d] = 1'b1;
               word           = 0;
               start_cycle    = cycle;
               spacing        = source_mode == 1 ? 4 : source_mode == 2 ? $urandom_range(1, 5) : 1;
               wait_cycles    = source_mode == 1 ? 7 : 0;
               state          = 1;
               if (wait_cycles == 0) begin
                 frame_word_valid[d] <= 1'b1;
                 frame_word[d]       <= frame_ring_word(id, 0);
                 word        = 1;
                 wait_cycles = spacing - 1;
                 if (word == frame_words_sent[id])
                   state = 2;
               end
             end

          1: if (wait_cycles > 0) begin
               wait_cycles--;
             end else begin
               frame_word_valid[d] <= 1'b1;
               frame_word[d]       <= frame_ring_word(id, word);
               word++;
               wait_cycles = spacing - 1;
               if (word == frame_words_sent[id])
                 state = 2;
             end

          2: if (wait_cycles > 0) begin
               wait_cycles--;
             end else begin
               frame_end[d]    <= 1'b1;
               frame_status[d] <= 3'(mac_status[id]);
               frame_length[d] <= 11'(frame_len[id] > 2047 ? 2047 : frame_len[id]);
               frame_length_agrees[d] <= length_agrees(11'(frame_len[id] > 2047 ? 2047 : frame_len[id]),
                                                       frame_words_sent[id]);
               end_id[d]       <= id;
               source_busy[d]   = 1'b0;
               sent_frames++;
               if (source_mode == 1) begin
                 wait_cycles = int'(start_cycle + frame_len[id] + 20 - cycle) - 1;
                 if (source_fast_every != 0 && sent_frames % source_fast_every == 0)
                   wait_cycles--;
                 if (wait_cycles < 0)
                   wait_cycles = 0;
               end else begin
                 wait_cycles = source_mode == 2 ? $urandom_range(0, 30) : 0;
               end
               state = 0;
             end

          default: state = 0;
        endcase
      end
    end
  end

  // Ring model, sampled where the buffer samples
  logic [12:0] model_commit [2];
  int  store_count [2];
  int  stored_ids [2][$];
  int  taken_count [2];
  int  taken_index [2][64];
  int  overflow_expected [2];

  for (genvar d = 0; d < 2; d++) begin : ring_model
    bit          open;
    bit          fits;
    logic [12:0] position;
    int          id;

    always @(posedge core_clk)
      if (core_reset) begin
        open                 = 1'b0;
        model_commit[d]      = '0;
        store_count[d]       = 0;
        taken_count[d]       = 0;
        stored_ids[d].delete();
        overflow_expected[d] = 0;
      end else begin
        if (frame_word_valid[d]) begin
          if (!open) begin
            open     = 1'b1;
            fits     = 1'b1;
            position = model_commit[d] + 13'd1;
          end
          if (fits && 13'(position - release_pointer[d]) < 13'd4096)
            position = position + 13'd1;
          else
            fits = 1'b0;
        end

        if (frame_end[d]) begin
          id = end_id[d];
          stamp_of[id] = cycle;
          if (open && frame_status[d] == STATUS_GOOD) begin
            if (fits) begin
              stored[id]      = 1'b1;
              model_commit[d] = position;
              stored_ids[d].push_back(id);
              store_count[d]++;
            end else begin
              overflowed[id] = 1'b1;
              overflow_expected[d]++;
            end
          end
          open = 1'b0;
        end

        // Number the frames that dispatch takes, bypassed ones included
        if ((pair.dispatch.commit || pair.dispatch.bypass_resolve) && pair.dispatch.port == 1'(d)) begin
          if (pair.dispatch.next_seq[d] != 6'(taken_count[d]))
            fail($sformatf("port %0d frame %0d taken with sequence number %0d", d, taken_count[d],
                           pair.dispatch.next_seq[d]));
          taken_index[d][pair.dispatch.next_seq[d]] = taken_count[d];
          taken_count[d]++;
        end
      end
  end

  // Header RAM copy
  logic [31:0] header_ram [0:511];

  always @(posedge core_clk)
    if (header_write)
      header_ram[header_address] = header_data;

  // Engine model
  // Verdicts leave in random order once their delay has passed. A frame held
  // by the test waits until release_holds is called. Id 0 marks a verdict
  // that the test made up and expects to be discarded.
  int     pending_id [$];
  longint pending_time [$];
  logic [VERDICT_WIDTH-1:0] pending_data [$];
  int     presented_id;
  bit     presenting = 1'b0;
  int     engine_slot [16];
  int     desc_stall_percent = 10;
  bit     engine_hold_busy = 1'b0;
  bit     engine_keeps_on_core_reset = 1'b0;
  int     stale_injected = 0;
  int     descriptors_taken = 0;
  longint max_dispatch_latency = 0;

  function automatic logic [VERDICT_WIDTH-1:0] verdict_word(input int slot, input int port,
                                                            input int seq, input int code);
    logic [VERDICT_WIDTH-1:0] value;
    value = '0;
    value[VERDICT_SLOT_LSB +: 4]  = 4'(slot);
    value[VERDICT_PORT_BIT]       = 1'(port);
    value[VERDICT_SEQ_LSB +: 6]   = 6'(seq);
    value[VERDICT_CODE_LSB +: 2]  = 2'(code);
    value[VERDICT_RULE_LSB +: 12] = code == VERDICT_FAULT ? RULE_FAULT : 12'(16 + seq);
    return value;
  endfunction

  // Find the frame of a descriptor
  // The sequence number is looked up where dispatch gave it out, because a
  // run of more than 64 bypassed frames between two descriptors is possible.
  function automatic int take_frame(input int port, input int seq);
    int index;
    index = taken_index[port][seq & 63];
    if (index >= stored_ids[port].size()) begin
      fail($sformatf("descriptor for port %0d seq %0d is ahead of the stored frames", port, seq));
      return 0;
    end
    return stored_ids[port][index];
  endfunction

  task automatic check_descriptor(input logic [DESC_WIDTH-1:0] data);
    int slot;
    int port;
    int seq;
    int id;
    int words;
    slot = int'(data[DESC_SLOT_LSB +: 4]);
    port = int'(data[DESC_PORT_BIT]);
    seq  = int'(data[DESC_SEQ_LSB +: 6]);
    id   = take_frame(port, seq);
    if (id == 0)
      return;

    if (id < test_first_id || !stored[id] || frame_port[id] != port || dispatched[id]) begin
      fail($sformatf("descriptor for port %0d seq %0d matches no stored frame", port, seq));
      return;
    end
    if (engine_slot[slot] != 0)
      fail($sformatf("slot %0d handed out while it holds frame %0d", slot, engine_slot[slot]));
    engine_slot[slot]  = id;
    dispatched[id]     = 1'b1;
    descriptors_taken++;
    dispatch_cycle[id] = cycle;
    if (cycle - stamp_of[id] > max_dispatch_latency)
      max_dispatch_latency = cycle - stamp_of[id];

    if (int'(data[DESC_LENGTH_LSB +: 11]) != frame_len[id])
      fail($sformatf("frame %0d length %0d, expected %0d", id, data[DESC_LENGTH_LSB +: 11], frame_len[id]));
    if (data[DESC_STAMP_LSB +: 32] != 32'(stamp_of[id]))
      fail($sformatf("frame %0d stamp %0d, expected %0d", id, data[DESC_STAMP_LSB +: 32], stamp_of[id]));

    if (parse_known[id] &&
        (int'(data[DESC_CLASS_LSB +: 5]) != expect_class[id] ||
         int'(data[DESC_VID_LSB +: 12]) != expect_vid[id] ||
         int'(data[DESC_PROTO_LSB +: 8]) != expect_proto[id] ||
         int'(data[DESC_PAYLOAD_LSB +: 11]) != expect_payload[id] ||
         int'(data[DESC_L3_LSB +: 7]) != expect_l3[id] ||
         int'(data[DESC_L4_LSB +: 7]) != expect_l4[id]))
      fail($sformatf("frame %0d parse class %0d vid %0h proto %0d payload %0d l3 %0d l4 %0d, expected %0d %0h %0d %0d %0d %0d",
                     id, data[DESC_CLASS_LSB +: 5], data[DESC_VID_LSB +: 12],
                     data[DESC_PROTO_LSB +: 8], data[DESC_PAYLOAD_LSB +: 11],
                     data[DESC_L3_LSB +: 7], data[DESC_L4_LSB +: 7],
                     expect_class[id], expect_vid[id], expect_proto[id],
                     expect_payload[id], expect_l3[id], expect_l4[id]));

    words = frame_len[id] > 125 ? 32 : (frame_len[id] + 5) / 4;
    for (int k = 0; k < words; k++)
      if (header_ram[slot * 32 + k] !== frame_slot_word(id, k)) begin
        fail($sformatf("frame %0d slot %0d word %0d is %08h, expected %08h",
                       id, slot, k, header_ram[slot * 32 + k], frame_slot_word(id, k)));
        break;
      end

    pending_id.push_back(id);
    pending_time.push_back(cycle + verdict_delay[id]);
    pending_data.push_back(verdict_word(slot, port, seq, verdict_code[id]));
  endtask

  // Drop the engine's work
  // An engine reset faults every frame the engine holds but keeps the
  // verdicts that the test made up, so that one can arrive in the first
  // cycle after the reset.
  function automatic void forget_engine_work(input bit faulted);
    for (int i = pending_id.size() - 1; i >= 0; i--)
      if (pending_id[i] > 0 || !faulted) begin
        if (faulted && pending_id[i] > 0)
          reset_faulted[pending_id[i]] = 1'b1;
        pending_id.delete(i);
        pending_time.delete(i);
        pending_data.delete(i);
      end
    if (presenting && (presented_id > 0 || !faulted)) begin
      if (faulted && presented_id > 0)
        reset_faulted[presented_id] = 1'b1;
      presenting = 1'b0;
    end
    for (int s = 0; s < 16; s++)
      engine_slot[s] = 0;
  endfunction

  // Keep the engine's work across a core reset, as stale verdicts
  function automatic void keep_as_stale();
    foreach (pending_id[i]) begin
      pending_id[i]   = 0;
      pending_time[i] = 0;
      stale_injected++;
    end
    if (presenting) begin
      presented_id = 0;
      stale_injected++;
    end
    for (int s = 0; s < 16; s++)
      engine_slot[s] = 0;
  endfunction

  // A descriptor still loaded when the engine is reset belongs to a frame
  // that dispatch has committed, and that frame is faulted.
  always @(posedge core_clk) begin
    int pick;
    int eligible [$];
    int id;

    if (core_reset && !engine_keeps_on_core_reset) begin
      forget_engine_work(1'b0);
      verdict_valid <= 1'b0;
    end else if (engine_in_reset) begin
      forget_engine_work(1'b1);
      if (!presenting && pending_id.size() != 0) begin
        presented_id = 0;
        verdict_data <= pending_data[0];
        pending_id.delete(0);
        pending_time.delete(0);
        pending_data.delete(0);
        presenting = 1'b1;
      end
      verdict_valid <= presenting;
      if (pair.dispatch.desc_loaded) begin
        id = take_frame(int'(desc_data[DESC_PORT_BIT]), int'(desc_data[DESC_SEQ_LSB +: 6]));
        dispatched[id]    = 1'b1;
        reset_faulted[id] = 1'b1;
      end
    end else begin

      if (verdict_valid && verdict_ready) begin
        if (presented_id > 0) begin
          given_code[presented_id]    = int'(verdict_data[VERDICT_CODE_LSB +: 2]);
          verdict_cycle[presented_id] = cycle;
          engine_slot[verdict_data[VERDICT_SLOT_LSB +: 4]] = 0;
        end
        presenting = 1'b0;
      end

      if (desc_valid && desc_ready && !core_reset)
        check_descriptor(desc_data);

      if (!presenting) begin
        eligible.delete();
        foreach (pending_id[i])
          if (pending_time[i] <= cycle && (pending_id[i] == 0 || !verdict_hold[pending_id[i]]))
            eligible.push_back(i);
        if (eligible.size() != 0) begin
          pick = eligible[$urandom_range(0, eligible.size() - 1)];
          presented_id = pending_id[pick];
          verdict_data <= pending_data[pick];
          pending_id.delete(pick);
          pending_time.delete(pick);
          pending_data.delete(pick);
          presenting = 1'b1;
        end
      end
      verdict_valid <= presenting;
    end

    desc_ready  <= $urandom_range(0, 99) >= desc_stall_percent;
    engine_idle <= pending_id.size() == 0 && !presenting && !engine_hold_busy;
  end

  function automatic void inject_verdict(input int slot, input int port, input int seq, input int code);
    pending_id.push_back(0);
    pending_time.push_back(0);
    pending_data.push_back(verdict_word(slot, port, seq, code));
    stale_injected++;
  endfunction

  function automatic void release_holds();
    for (int id = test_first_id; id < next_id; id++)
      verdict_hold[id] = 1'b0;
  endfunction

  // Transmit sinks
  // Each sink works as the transmit side does on the wire: a 32-word
  // prefetch queue, start on the last word or on 12 words, a byte a cycle,
  // and a gap of 12 or 8 bytes after gap_short.
  bit     sink_stall [2];
  bit     sink_active [2];
  int     short_gaps [2];
  int     long_gaps [2];
  int     last_tx_id [2];
  longint max_release_latency = 0;
  longint max_latency = 0;

  for (genvar d = 0; d < 2; d++) begin : sink
    logic [34:0]  queue [$];
    int           state;
    int           count;
    int           word_bytes;
    int           byte_index;
    bit           last_word;
    logic [31:0]  word;
    byte unsigned received [MAX_BYTES];
    int           received_length;
    longint       start_cycle;
    longint       idle_cycle;

    function automatic bit sending();
      return state != 0;
    endfunction

    function automatic bit can_start();
      if (queue.size() >= 12)
        return 1'b1;
      foreach (queue[i])
        if (queue[i][32])
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic void finish_frame();
      int     id;
      int     previous_id;
      longint ready_cycle;
      id = {received[6], received[7]};
      previous_id = last_tx_id[d];
      if (received_length < 14 || id < test_first_id || id >= next_id) begin
        fail($sformatf("egress %0d sent an unknown frame of %0d bytes", d, received_length));
        return;
      end
      if (frame_port[id] != d)
        fail($sformatf("frame %0d of port %0d left through egress %0d", id, frame_port[id], d));
      if (id <= last_tx_id[d])
        fail($sformatf("egress %0d sent frame %0d after frame %0d", d, id, last_tx_id[d]));
      last_tx_id[d] = id;
      if (transmitted[id])
        fail($sformatf("frame %0d sent twice", id));
      transmitted[id] = 1'b1;
      tx_cycle[id]    = start_cycle;
      if (!stored[id])
        fail($sformatf("frame %0d sent but never stored", id));
      if (dispatched[id] && (given_code[id] != VERDICT_FORWARD || reset_faulted[id]))
        fail($sformatf("frame %0d sent with verdict %0d", id, given_code[id]));
      // Measure egress from the moment the frame was free to go, when its
      // verdict and those of the frames before it were in and the wire was
      // idle.
      ready_cycle = idle_cycle;
      for (int k = previous_id + 1; k <= id; k++)
        if (frame_port[k] == d && stored[k] && !discarded[k])
          ready_cycle = dispatched[k] && verdict_cycle[k] > ready_cycle ? verdict_cycle[k] :
                        !dispatched[k] && stamp_of[k] > ready_cycle ? stamp_of[k] : ready_cycle;
      if (start_cycle - ready_cycle > max_release_latency)
        max_release_latency = start_cycle - ready_cycle;
      if (start_cycle - stamp_of[id] > max_latency)
        max_latency = start_cycle - stamp_of[id];
      if (received_length != frame_len[id]) begin
        fail($sformatf("frame %0d sent with %0d bytes, expected %0d", id, received_length, frame_len[id]));
        return;
      end
      for (int i = 0; i < received_length; i++)
        if (received[i] != frame_byte[id][i]) begin
          fail($sformatf("frame %0d byte %0d is %02h, expected %02h", id, i, received[i], frame_byte[id][i]));
          break;
        end
    endfunction

    always @(posedge core_clk) begin
      tx_frame_done[d] <= 1'b0;

      if (core_reset) begin
        queue.delete();
        state      = 0;
        count      = 0;
        idle_cycle = 0;
      end else begin
        if (push_valid[d] && push_ready[d])
          queue.push_back({push_bytes[d], push_last[d], push_word[d]});

        case (state)
          0: if (count > 0) begin
               count--;
               if (count == 0)
                 idle_cycle = cycle;
             end else if (can_start()) begin
               start_cycle     = cycle;
               received_length = 0;
               byte_index      = 0;
               word_bytes      = 0;
               count           = 6;
               state           = 1;
             end

          1: if (count > 0)
               count--;
             else
               state = 2;

          2: begin
               if (byte_index == word_bytes) begin
                 if (queue.size() == 0) begin
                   fail($sformatf("egress %0d underrun after %0d bytes", d, received_length));
                   state = 0;
                 end else begin
                   last_word  = queue[0][32];
                   word       = queue[0][31:0];
                   word_bytes = last_word && queue[0][34:33] != 2'd0 ? int'(queue[0][34:33]) : 4;
                   byte_index = 0;
                   void'(queue.pop_front());
                 end
               end
               if (state == 2) begin
                 received[received_length] = word[31 - 8 * byte_index -: 8];
                 received_length++;
                 byte_index++;
                 if (byte_index == word_bytes && last_word) begin
                   finish_frame();
                   tx_frame_done[d] <= 1'b1;
                   if (gap_short[d]) begin
                     short_gaps[d]++;
                     count = 8;
                   end else begin
                     long_gaps[d]++;
                     count = 12;
                   end
                   state = 0;
                 end
               end
             end

          default: state = 0;
        endcase
      end

      sink_active[d] = state != 0 || count != 0 || queue.size() != 0;
      push_ready[d] <= queue.size() < 32 && !sink_stall[d];
    end
  end

  // Quiet detection
  int quiet_cycles = 0;

  always @(posedge core_clk)
    if (core_reset || desc_valid || header_write || verdict_valid || (push_valid & push_ready) != '0 ||
        frame_word_valid != '0 || frame_end != '0 || source_busy[0] || source_busy[1] ||
        send_queue[0].size() != 0 || send_queue[1].size() != 0 ||
        sink_active[0] || sink_active[1])
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;

  // Test control
  // Every change of a control input is made at the falling edge.
  int    tests_passed = 0;
  int    tests_failed = 0;
  string test_name;

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = errors;
    $display("test %0d: %s", tests_passed + tests_failed + 1, name);
    @(negedge core_clk);
    core_reset  = 1'b1;
    source_hold = 1'b1;
    link_bypass = 1'b0;
    engine_in_reset = 1'b0;
    engine_hold_busy = 1'b0;
    engine_keeps_on_core_reset = 1'b0;
    desc_stall_percent = 10;
    source_mode = 0;
    source_fast_every = 0;
    stale_injected = 0;
    descriptors_taken = 0;
    max_dispatch_latency = 0;
    max_release_latency = 0;
    max_latency = 0;
    test_first_id = next_id;
    for (int d = 0; d < 2; d++) begin
      send_queue[d].delete();
      sink_stall[d] = 1'b0;
      short_gaps[d] = 0;
      long_gaps[d]  = 0;
      last_tx_id[d] = next_id - 1;
    end
    repeat (8) @(negedge core_clk);
    core_reset  = 1'b0;
    source_hold = 1'b0;
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      tests_passed++;
      $display("  pass");
    end else begin
      tests_failed++;
      $display("  FAIL, %0d errors", errors - test_errors);
    end
  endtask

  // Wait for the link to stay quiet, counting only time after the call so
  // that work which starts late is not missed.
  task automatic wait_quiet(input int needed);
    int     limit;
    longint start;
    limit = 400000;
    start = cycle;
    while ((quiet_cycles < needed || cycle - start < needed) && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail("link never went quiet");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int unit_stat(input int unit);
    return unit == 2 ? int'(dispatch_stat) : int'(buffer_stat[unit]);
  endfunction

  task automatic read_stat(input int unit, input int select, output int value);
    @(negedge core_clk);
    stat_select = 2'(select);
    @(negedge core_clk);
    value = unit_stat(unit);
  endtask

  task automatic expect_stat(input int unit, input int select, input int expected, input string what);
    int value;
    read_stat(unit, select, value);
    if (value != expected)
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  task automatic expect_count(input int value, input int expected, input string what);
    if (value != expected)
      fail($sformatf("%s: %0d, expected %0d", what, value, expected));
  endtask

  // Check every frame of the test against its fate
  task automatic check_outcomes();
    int dispatch_count;
    int bypass_count;
    int fault_count;
    int sent_count;
    dispatch_count = 0;
    bypass_count   = 0;
    fault_count    = 0;
    sent_count     = 0;

    for (int id = test_first_id; id < next_id; id++) begin
      if (discarded[id])
        continue;
      sent_count += transmitted[id];
      if (!stored[id]) begin
        if (dispatched[id] || transmitted[id])
          fail($sformatf("frame %0d was not stored but went on", id));
      end else if (dispatched[id]) begin
        dispatch_count++;
        if (reset_faulted[id]) begin
          fault_count++;
        end else if (given_code[id] < 0) begin
          fail($sformatf("frame %0d never got a verdict", id));
        end else if (given_code[id] == VERDICT_FAULT) begin
          fault_count++;
        end
        if (transmitted[id] != (given_code[id] == VERDICT_FORWARD && !reset_faulted[id]))
          fail($sformatf("frame %0d verdict %0d but sent %0d", id, given_code[id], transmitted[id]));
      end else begin
        bypass_count++;
        if (!transmitted[id])
          fail($sformatf("frame %0d was neither dispatched nor sent", id));
      end
    end

    expect_stat(0, 0, overflow_expected[0], "port 0 overflow drops");
    expect_stat(1, 0, overflow_expected[1], "port 1 overflow drops");
    expect_stat(0, 1, 0, "port 0 ring words in use");
    expect_stat(1, 1, 0, "port 1 ring words in use");
    expect_stat(2, 0, stale_injected, "stale verdicts");
    expect_stat(2, 1, fault_count, "faulted frames");
    expect_stat(2, 2, bypass_count, "bypassed frames");
    expect_stat(2, 3, 0, "unused statistic");
    $display("  %0d frames, %0d sent, %0d dispatched, %0d bypassed, %0d faulted, %0d overflow, %0d stale",
             next_id - test_first_id, sent_count, dispatch_count, bypass_count, fault_count,
             overflow_expected[0] + overflow_expected[1], stale_injected);
  endtask

  function automatic void queue_frame(input int id);
    send_queue[frame_port[id]].push_back(id);
  endfunction

  function automatic int random_case(input int port);
    int id;
    id = make_case(port, $urandom_range(0, CASES - 1));
    return id;
  endfunction

  // Frames of 64 bytes only, for line rate
  function automatic int short_case(input int port);
    int kinds [21] = '{1, 2, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 19, 29, 30, 31, 32, 34};
    return make_case(port, kinds[$urandom_range(0, 20)]);
  endfunction

  initial begin
    int seed;
    int id;
    int value;
    int slot;
    int held [$];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("port datapath testbench, seed %0d", seed);

    // Every parse class on both ports
    begin_test("parse of every frame class");
    for (int d = 0; d < 2; d++)
      for (int kind = 0; kind < CASES; kind++) begin
        id = make_case(d, kind);
        verdict_delay[id] = $urandom_range(0, 60);
        queue_frame(id);
      end
    wait_quiet(3000);
    check_outcomes();
    end_test();

    // Out-of-order verdicts
    begin_test("verdicts out of order, released in order");
    source_mode = 2;
    desc_stall_percent = 30;
    for (int n = 0; n < 400; n++) begin
      id = random_case(n % 2);
      verdict_code[id]  = $urandom_range(0, 9) < 7 ? VERDICT_FORWARD : VERDICT_DROP;
      verdict_delay[id] = $urandom_range(0, 3000);
      queue_frame(id);
    end
    wait_quiet(5000);
    check_outcomes();
    end_test();

    // Drops and faults from the engine
    begin_test("drop and fault verdicts");
    for (int n = 0; n < 200; n++) begin
      id = random_case($urandom_range(0, 1));
      verdict_code[id]  = $urandom_range(0, 2);
      verdict_delay[id] = $urandom_range(0, 400);
      queue_frame(id);
    end
    wait_quiet(3000);
    check_outcomes();
    end_test();

    // Bypass switched with frames in flight
    begin_test("bypass switching with frames in flight");
    source_mode = 2;
    for (int n = 0; n < 600; n++) begin
      id = random_case(n % 2);
      verdict_code[id]  = $urandom_range(0, 3) == 0 ? VERDICT_DROP : VERDICT_FORWARD;
      verdict_delay[id] = $urandom_range(200, 2000);
      queue_frame(id);
    end
    while (send_queue[0].size() != 0 || send_queue[1].size() != 0) begin
      wait_cycles($urandom_range(300, 3000));
      link_bypass = !link_bypass;
    end
    link_bypass = 1'b0;
    wait_quiet(5000);
    check_outcomes();
    end_test();

    // Ring overflow
    // A frame of 1,526 bytes takes 383 ring words, so ten fit in 4,096 and
    // the eleventh and twelfth are dropped while every verdict is held.
    begin_test("ring overflow");
    for (int n = 0; n < 12; n++) begin
      id = make_case(0, 36);
      verdict_hold[id] = 1'b1;
      queue_frame(id);
    end
    for (int n = 0; n < 6; n++) begin
      id = make_case(1, 0);
      mac_status[id] = n % 2 == 0 ? STATUS_FCS_ERROR : STATUS_RUNT;
      queue_frame(id);
    end
    wait_quiet(2000);
    if (overflow_expected[0] != 2)
      fail($sformatf("ring model dropped %0d frames, expected 2", overflow_expected[0]));
    expect_stat(0, 0, 2, "port 0 overflow drops while held");
    expect_stat(0, 1, 3830, "port 0 ring words in use while held");
    release_holds();
    wait_quiet(2000);
    for (int n = 0; n < 4; n++)
      queue_frame(make_case(0, 35));
    wait_quiet(2000);
    check_outcomes();
    end_test();

    // Window of 32 frames, in bypass
    begin_test("32-frame window in bypass");
    link_bypass   = 1'b1;
    sink_stall[0] = 1'b1;
    for (int n = 0; n < 40; n++)
      queue_frame(make_case(0, 31));
    wait_quiet(2000);
    expect_stat(2, 2, 32, "bypassed frames with egress stopped");
    sink_stall[0] = 1'b0;
    wait_quiet(2000);
    check_outcomes();
    end_test();

    // Window of 32 frames, through the engine
    begin_test("32-frame window through the engine");
    sink_stall[1] = 1'b1;
    for (int n = 0; n < 40; n++)
      queue_frame(make_case(1, 29));
    wait_quiet(2000);
    expect_count(descriptors_taken, 32, "descriptors with egress stopped");
    sink_stall[1] = 1'b0;
    wait_quiet(2000);
    check_outcomes();
    end_test();

    // Free slot list
    begin_test("sixteen slots");
    for (int n = 0; n < 24; n++) begin
      id = make_case(n % 2, 2);
      verdict_hold[id] = 1'b1;
      queue_frame(id);
    end
    wait_quiet(2000);
    expect_count(descriptors_taken, 16, "descriptors with every verdict held");
    release_holds();
    wait_quiet(2000);
    check_outcomes();
    end_test();

    // Engine reset
    begin_test("engine reset with frames in flight");
    for (int n = 0; n < 12; n++) begin
      id = random_case(n % 2);
      verdict_hold[id] = 1'b1;
      queue_frame(id);
    end
    wait_quiet(1000);
    for (int n = 0; n < 30; n++) begin
      id = random_case(n % 2);
      verdict_delay[id] = $urandom_range(0, 300);
      queue_frame(id);
    end
    wait_cycles(40);
    engine_in_reset = 1'b1;
    wait_cycles(200);
    inject_verdict(3, 1, 7, VERDICT_FORWARD);
    wait_cycles(1);
    engine_in_reset = 1'b0;
    wait_quiet(3000);
    for (int s = 0; s < 16; s++)
      inject_verdict(s, 0, 0, VERDICT_FORWARD);
    wait_quiet(1000);
    check_outcomes();
    end_test();

    // Engine reset while a descriptor waits for the FIFO
    // The first frame is committed with its descriptor loaded and is faulted.
    // The second is still in classify, so it is dispatched again afterwards.
    begin_test("engine reset with a descriptor waiting");
    desc_stall_percent = 100;
    for (int n = 0; n < 2; n++)
      queue_frame(make_case(0, 2));
    wait_cycles(300);
    if (!pair.dispatch.desc_loaded)
      fail("no descriptor is waiting");
    engine_in_reset = 1'b1;
    wait_cycles(20);
    engine_in_reset = 1'b0;
    desc_stall_percent = 10;
    wait_quiet(1000);
    if (!reset_faulted[test_first_id] || reset_faulted[test_first_id + 1] || !transmitted[test_first_id + 1])
      fail("the waiting descriptor was not faulted alone");
    check_outcomes();
    end_test();

    // Stale and mismatched verdicts
    begin_test("stale verdicts");
    for (int n = 0; n < 6; n++) begin
      id = make_case(n % 2, 0);
      verdict_hold[id] = 1'b1;
      queue_frame(id);
    end
    wait_quiet(1000);
    @(negedge core_clk);
    slot = -1;
    for (int s = 0; s < 16; s++)
      if (engine_slot[s] != 0 && slot < 0)
        slot = s;
    id = engine_slot[slot];
    inject_verdict(slot, frame_port[id], (store_count[frame_port[id]] + 5) % 64, VERDICT_FORWARD);
    inject_verdict(slot, 1 - frame_port[id], 0, VERDICT_DROP);
    inject_verdict(15, 0, 0, VERDICT_DROP);
    wait_quiet(500);
    expect_stat(2, 0, 3, "stale verdicts before release");
    release_holds();
    wait_quiet(1000);
    check_outcomes();
    end_test();

    // Core reset in mid-traffic
    // The engine keeps its work through the reset and answers late, so every
    // verdict after the reset is stale and dispatch must wait for idle.
    begin_test("core reset in mid-traffic");
    source_mode = 2;
    for (int n = 0; n < 200; n++) begin
      id = random_case(n % 2);
      verdict_delay[id] = $urandom_range(100, 800);
      verdict_hold[id]  = n % 4 == 0;
      queue_frame(id);
    end
    wait_cycles(3000);
    engine_keeps_on_core_reset = 1'b1;
    engine_hold_busy = 1'b1;
    source_hold = 1'b1;
    core_reset  = 1'b1;
    keep_as_stale();
    for (int n = test_first_id; n < next_id; n++)
      discarded[n] = 1'b1;
    for (int d = 0; d < 2; d++)
      send_queue[d].delete();
    test_first_id = next_id;
    for (int d = 0; d < 2; d++)
      last_tx_id[d] = next_id - 1;
    inject_verdict(0, 0, 0, VERDICT_FORWARD);
    for (int n = 0; n < 20; n++)
      queue_frame(random_case(n % 2));
    wait_cycles(10);
    source_hold = 1'b0;
    @(negedge core_clk);
    core_reset = 1'b0;
    wait_cycles(300);
    if (dispatched[test_first_id] || dispatched[test_first_id + 1])
      fail("dispatch did not wait for the engine to report idle");
    engine_hold_busy = 1'b0;
    engine_keeps_on_core_reset = 1'b0;
    wait_quiet(3000);
    check_outcomes();
    end_test();

    // Frames that the MAC marks bad
    begin_test("bad and aborted frames");
    for (int n = 0; n < 60; n++) begin
      id = random_case(n % 2);
      case (n % 6)
        1: mac_status[id] = STATUS_FCS_ERROR;
        2: mac_status[id] = STATUS_RUNT;
        3: mac_status[id] = STATUS_PHY_ERROR;
        4: begin
             mac_status[id] = STATUS_ABORTED;
             frame_words_sent[id] = 1 + n % (frame_words_sent[id] - 1);
           end
        default: ;
      endcase
      queue_frame(id);
    end
    wait_quiet(3000);
    check_outcomes();
    end_test();

    // Dispatch reading hard while egress sends a long frame
    // Sixteen frames of 200 bytes wait for the engine while a bypassed frame
    // of 1,526 bytes goes out, and are then copied back to back from the same
    // ring. The transmit side must not run dry.
    begin_test("dispatch burst during a long transmit");
    link_bypass = 1'b1;
    queue_frame(make_case(0, 36));
    wait_cycles(450);
    link_bypass     = 1'b0;
    engine_in_reset = 1'b1;
    for (int n = 0; n < 16; n++) begin
      id = new_frame(0, 200);
      queue_frame(id);
    end
    wait_cycles(900);
    if (!sink[0].sending())
      fail("the long frame is not on the wire");
    engine_in_reset = 1'b0;
    wait_quiet(2000);
    check_outcomes();
    end_test();

    // Gap rule
    // The burst arrives four times faster than the wire, so four or more
    // frames wait behind each of the first four, and three, two, one and
    // none behind the others.
    begin_test("short gap while frames wait");
    link_bypass = 1'b1;
    queue_frame(make_case(0, 31));
    wait_quiet(500);
    if (long_gaps[0] != 1 || short_gaps[0] != 0)
      fail($sformatf("a lone frame left %0d long and %0d short gaps", long_gaps[0], short_gaps[0]));
    for (int n = 0; n < 8; n++)
      queue_frame(make_case(0, 31));
    wait_quiet(2000);
    $display("  %0d short and %0d long gaps", short_gaps[0], long_gaps[0]);
    if (short_gaps[0] != 4 || long_gaps[0] != 5)
      fail("a burst of eight frames must leave four short gaps and then long ones");
    check_outcomes();
    end_test();

    // Stamp across the 22-bit wrap
    // Frames end shortly before the ring stamp wraps and are dispatched after
    // it, so dispatch must take the upper stamp bits from the previous period.
    begin_test("arrival stamp across the 22-bit wrap");
    while (cycle < 64'd4194304 - 3000)
      @(negedge core_clk);
    engine_in_reset = 1'b1;
    for (int n = 0; n < 10; n++)
      queue_frame(random_case(n % 2));
    while (cycle < 64'd4194304 + 200)
      @(negedge core_clk);
    engine_in_reset = 1'b0;
    wait_quiet(1000);
    check_outcomes();
    end_test();

    // Line rate
    // Ingress runs one frame in 40 a byte faster than egress. Over 3,000
    // frames that builds less than one frame of backlog, so no gap is short.
    begin_test("minimum-size frames at line rate");
    source_mode = 1;
    source_fast_every = 40;
    desc_stall_percent = 0;
    for (int n = 0; n < 3000; n++) begin
      id = short_case(n % 2);
      verdict_delay[id] = $urandom_range(100, 250);
      queue_frame(id);
    end
    wait_quiet(3000);
    $display("  latency in cycles: frame end to descriptor %0d, free to go to first byte %0d, frame end to first byte %0d",
             max_dispatch_latency, max_release_latency, max_latency);
    $display("  short gaps %0d and %0d", short_gaps[0], short_gaps[1]);
    if (overflow_expected[0] + overflow_expected[1] != 0)
      fail("frames dropped at line rate");
    if (max_dispatch_latency > 84)
      fail("dispatch took more than 84 cycles");
    if (max_release_latency > 36)
      fail("egress took more than 36 cycles to start a frame");
    check_outcomes();
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule

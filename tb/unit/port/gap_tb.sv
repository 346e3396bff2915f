// Transmit gap testbench

module gap_tb;
  import kenema_pkg::*;

  localparam int MAX_FRAMES = 1024;
  localparam int MAX_BYTES  = 256;
  localparam int SHORT_GAP  = 8;
  localparam int LONG_GAP   = 12;
  localparam int BACKLOG    = 4;

  // A verdict needs about seven cycles from the verdict port to the gap
  // choice as seen at the pins. If a forward verdict is taken this close to
  // the end of a frame, either gap is accepted and reported as undecided.
  localparam int WINDOW_BEFORE = 12;
  localparam int WINDOW_AFTER  = 4;

  // A frame whose verdict came later than this before the end of the frame
  // ahead of it may not be in the transmit queue in time, so its gap is only
  // checked against the minimum.
  localparam int READY_MARGIN = 48;

  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  logic core_clk     = 1'b0;
  logic tx_shift_clk = 1'b0;
  logic core_reset   = 1'b1;

  always #4 core_clk = ~core_clk;

  // TXC runs 90 degrees behind core_clk, as on the board
  initial begin
    #2;
    forever #4 tx_shift_clk = ~tx_shift_clk;
  end

  logic engine_idle = 1'b0;

  logic [1:0]       frame_word_valid = '0;
  logic [1:0][31:0] frame_word       = '0;
  logic [1:0]       frame_end        = '0;
  logic [1:0][2:0]  frame_status     = '0;
  logic [1:0][10:0] frame_length     = '0;

  logic             header_write;
  logic [8:0]       header_address;
  logic [31:0]      header_data;
  logic             desc_valid;
  logic             desc_ready = 1'b1;
  logic [DESC_WIDTH-1:0] desc_data;
  logic             verdict_valid = 1'b0;
  logic             verdict_ready;
  logic [VERDICT_WIDTH-1:0] verdict_data = '0;

  logic [1:0]       push_valid;
  logic [1:0][31:0] push_word;
  logic [1:0]       push_last;
  logic [1:0][1:0]  push_bytes;
  logic [1:0]       push_ready;
  logic [1:0]       gap_short;
  logic [1:0]       tx_frame_done;

  logic [1:0][3:0]  rgmii_txd;
  logic [1:0]       rgmii_tx_ctl;
  logic [1:0]       rgmii_txc;

  // Link with its two transmitters
  // Transmit port k carries the frames received on port k xor 1.
  port_pair pair (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .link_bypass      (1'b0),
    .fault_forward    (1'b0),
    .engine_in_reset  (1'b0),
    .engine_idle      (engine_idle),
    .frame_word_valid (frame_word_valid),
    .frame_word       (frame_word),
    .frame_end        (frame_end),
    .frame_status     (frame_status),
    .frame_length     (frame_length),
    // the source sends exactly the words its length needs
    .frame_length_agrees(2'b11),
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
    .push_valid       (push_valid),
    .push_word        (push_word),
    .push_last        (push_last),
    .push_bytes       (push_bytes),
    .push_ready       (push_ready),
    .gap_short        (gap_short),
    .tx_frame_done    (tx_frame_done),
    .frame_waiting    (),
    .frame_released   (),
    .stat_select      (2'd0),
    .buffer_stat      (),
    .dispatch_stat    ()
  );

  for (genvar k = 0; k < 2; k++) begin : transmit
    mac_transmit mac_tx (
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .tx_shift_clk   (tx_shift_clk),
      .push_valid     (push_valid[k]),
      .push_word      (push_word[k]),
      .push_last      (push_last[k]),
      .push_bytes     (push_bytes[k]),
      .push_ready     (push_ready[k]),
      .gap_short      (gap_short[k]),
      .rgmii_txd      (rgmii_txd[k]),
      .rgmii_tx_ctl   (rgmii_tx_ctl[k]),
      .rgmii_txc      (rgmii_txc[k]),
      .tx_frame_done  (tx_frame_done[k]),
      .tx_frame_bytes (),
      .tx_underrun    ()
    );
  end

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Frame store
  byte unsigned frame_byte [MAX_FRAMES][MAX_BYTES];
  int     frame_len     [MAX_FRAMES];
  int     frame_port    [MAX_FRAMES];
  int     verdict_code  [MAX_FRAMES];
  bit     verdict_hold  [MAX_FRAMES];
  int     verdict_delay [MAX_FRAMES];
  int     idle_before   [MAX_FRAMES];
  bit     verdict_given [MAX_FRAMES];
  longint verdict_cycle [MAX_FRAMES];
  int     seen_count    [MAX_FRAMES];

  int next_id = 1;
  int case_first_id;
  int errors = 0;
  int case_errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors - case_errors <= 20)
      $display("  ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Ethernet FCS, sent low byte first
  function automatic logic [31:0] frame_crc(input int id, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(frame_byte[id][i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Build a frame with its id in the source address and a good FCS
  function automatic int new_frame(input int port, input int length, input int code);
    int id;
    logic [31:0] fcs;
    id = next_id++;
    frame_len[id]     = length;
    frame_port[id]    = port;
    verdict_code[id]  = code;
    verdict_hold[id]  = 1'b1;
    verdict_delay[id] = 0;
    idle_before[id]   = 0;
    verdict_given[id] = 1'b0;
    verdict_cycle[id] = HELD;
    seen_count[id]    = 0;
    for (int i = 0; i < length - 4; i++)
      frame_byte[id][i] = 8'(i * 29 + id * 3 + 1);
    frame_byte[id][0]  = 8'h02;
    frame_byte[id][1]  = 8'h00;
    frame_byte[id][2]  = 8'h5E;
    frame_byte[id][3]  = 8'h10;
    frame_byte[id][4]  = 8'h00;
    frame_byte[id][5]  = 8'h02;
    frame_byte[id][6]  = 8'(id >> 8);
    frame_byte[id][7]  = 8'(id);
    frame_byte[id][12] = 8'h88;
    frame_byte[id][13] = 8'hB5;
    fcs = frame_crc(id, length - 4);
    for (int b = 0; b < 4; b++)
      frame_byte[id][length - 4 + b] = fcs[8 * b +: 8];
    return id;
  endfunction

  function automatic logic [31:0] ring_word(input int id, input int k);
    logic [31:0] value;
    for (int b = 0; b < 4; b++)
      value[31 - 8 * b -: 8] = 4 * k + b < frame_len[id] ? frame_byte[id][4 * k + b] : 8'h00;
    return value;
  endfunction

  // Receive side, a word every cycle after the frame's idle time
  int send_queue [2][$];
  int arrival [2][$];
  bit source_busy [2];

  for (genvar d = 0; d < 2; d++) begin : source
    int id;
    int word;
    int idle;

    always @(posedge core_clk) begin
      frame_word_valid[d] <= 1'b0;
      frame_end[d]        <= 1'b0;

      if (core_reset) begin
        source_busy[d] = 1'b0;
      end else if (source_busy[d]) begin
        if (idle > 0) begin
          idle--;
        end else if (word < (frame_len[id] + 3) / 4) begin
          frame_word_valid[d] <= 1'b1;
          frame_word[d]       <= ring_word(id, word);
          word++;
        end else begin
          frame_end[d]      <= 1'b1;
          frame_status[d]   <= STATUS_GOOD;
          frame_length[d]   <= 11'(frame_len[id]);
          arrival[d].push_back(id);
          source_busy[d]     = 1'b0;
        end
      end else if (send_queue[d].size() != 0) begin
        id             = send_queue[d].pop_front();
        idle           = idle_before[id];
        word           = 0;
        source_busy[d] = 1'b1;
      end
    end
  end

  // Engine model
  // Every verdict is held until the test releases it or its delay has run
  // out. Released verdicts are offered one a cycle in random order.
  int     pending_id [$];
  int     pending_slot [$];
  int     pending_seq [$];
  longint pending_time [$];
  bit     presenting = 1'b0;
  int     presented_id;
  int     descriptors_taken = 0;
  int     port_taken [2];

  // Forward verdicts per receive port, by the cycle they were taken
  longint forward_cycles [2][$];

  function automatic logic [VERDICT_WIDTH-1:0] verdict_word(input int slot, input int port,
                                                            input int seq, input int code);
    logic [VERDICT_WIDTH-1:0] value;
    value = '0;
    value[VERDICT_SLOT_LSB +: 4]  = 4'(slot);
    value[VERDICT_PORT_BIT]       = 1'(port);
    value[VERDICT_SEQ_LSB +: 6]   = 6'(seq);
    value[VERDICT_CODE_LSB +: 2]  = 2'(code);
    value[VERDICT_RULE_LSB +: 12] = 12'(16 + seq);
    return value;
  endfunction

  always @(posedge core_clk) begin
    int eligible [$];
    int pick;
    int port;
    int seq;
    int id;

    if (core_reset) begin
      pending_id.delete();
      pending_slot.delete();
      pending_seq.delete();
      pending_time.delete();
      presenting = 1'b0;
    end else begin
      // Record the verdict that egress takes
      if (verdict_valid && verdict_ready && presenting) begin
        verdict_given[presented_id] = 1'b1;
        verdict_cycle[presented_id] = cycle;
        if (verdict_code[presented_id] == VERDICT_FORWARD)
          forward_cycles[frame_port[presented_id]].push_back(cycle);
        presenting = 1'b0;
      end

      // Match the descriptor to its frame
      if (desc_valid && desc_ready) begin
        port = int'(desc_data[DESC_PORT_BIT]);
        seq  = int'(desc_data[DESC_SEQ_LSB +: 6]);
        id   = port_taken[port] < arrival[port].size() ? arrival[port][port_taken[port]] : 0;
        if (id == 0 || seq != port_taken[port] % 64 ||
            int'(desc_data[DESC_LENGTH_LSB +: 11]) != frame_len[id]) begin
          fail($sformatf("descriptor for port %0d seq %0d matches no frame", port, seq));
        end else begin
          port_taken[port]++;
          descriptors_taken++;
          pending_id.push_back(id);
          pending_slot.push_back(int'(desc_data[DESC_SLOT_LSB +: 4]));
          pending_seq.push_back(seq);
          pending_time.push_back(verdict_hold[id] ? HELD : cycle + verdict_delay[id]);
        end
      end

      // Offer one released verdict
      if (!presenting) begin
        eligible.delete();
        foreach (pending_id[i])
          if (pending_time[i] <= cycle)
            eligible.push_back(i);
        if (eligible.size() != 0) begin
          pick = eligible[$urandom_range(0, eligible.size() - 1)];
          presented_id = pending_id[pick];
          verdict_data <= verdict_word(pending_slot[pick], frame_port[presented_id], pending_seq[pick],
                                       verdict_code[presented_id]);
          pending_id.delete(pick);
          pending_slot.delete(pick);
          pending_seq.delete(pick);
          pending_time.delete(pick);
          presenting = 1'b1;
        end
      end
    end

    verdict_valid <= presenting;
    engine_idle   <= pending_id.size() == 0 && !presenting;
  end

  function automatic void release_holds();
    foreach (pending_time[i])
      if (pending_time[i] == HELD)
        pending_time[i] = cycle;
    for (int id = case_first_id; id < next_id; id++)
      verdict_hold[id] = 1'b0;
  endfunction

  function automatic int forwards_until(input int port, input longint limit);
    int count;
    count = 0;
    foreach (forward_cycles[port][i])
      if (forward_cycles[port][i] <= limit)
        count++;
    return count;
  endfunction

  // Gap counts of the running case
  int exact_gaps;
  int short_gaps;
  int long_gaps;
  int undecided_gaps;
  int late_gaps;

  // Monitors at the RGMII transmit pins
  // A byte is the low nibble at the rising edge of TXC and the high nibble at
  // the falling edge, with TX_CTL low in both halves between frames.
  for (genvar k = 0; k < 2; k++) begin : pins
    logic [3:0]   low_nibble;
    logic         low_ctl;
    bit           active;
    byte unsigned bytes [$];
    int           idle_bytes;
    int           started;
    int           frames_seen;
    int           previous_id;
    bit           gap_open;
    longint       end_cycle;
    int           started_at_end;
    int           gap_bytes;

    always @(posedge rgmii_txc[k]) begin
      low_nibble = rgmii_txd[k];
      low_ctl    = rgmii_tx_ctl[k];
    end

    // Check the gap in front of frame id against the waiting count at the
    // end of the frame before it
    function automatic void check_gap(input int id);
      int     port;
      int     waiting_low;
      int     waiting_high;
      int     expected_low;
      int     expected_high;
      longint ready_cycle;

      port          = k ^ 1;
      waiting_low   = forwards_until(port, end_cycle - WINDOW_BEFORE) - started_at_end;
      waiting_high  = forwards_until(port, end_cycle + WINDOW_AFTER) - started_at_end;
      expected_low  = waiting_low >= BACKLOG ? SHORT_GAP : LONG_GAP;
      expected_high = waiting_high >= BACKLOG ? SHORT_GAP : LONG_GAP;

      // Egress can start frame id only once it and every frame before it
      // have their verdicts.
      ready_cycle = 0;
      for (int other = previous_id + 1; other <= id; other++)
        if (frame_port[other] == port && verdict_cycle[other] > ready_cycle)
          ready_cycle = verdict_cycle[other];

      if (ready_cycle > end_cycle - READY_MARGIN) begin
        late_gaps++;
        $display("  port %0d gap before frame %0d: %0d bytes, verdict in %0d cycles %s the frame ahead ended, at least %0d expected",
                 k, id, gap_bytes, ready_cycle > end_cycle ? ready_cycle - end_cycle : end_cycle - ready_cycle,
                 ready_cycle > end_cycle ? "after" : "before", expected_high);
        if (gap_bytes < expected_high)
          fail($sformatf("port %0d gap before frame %0d is %0d bytes, below %0d", k, id, gap_bytes, expected_high));
      end else if (expected_low != expected_high) begin
        undecided_gaps++;
        $display("  port %0d gap before frame %0d: %0d bytes, %0d to %0d waiting, undecided",
                 k, id, gap_bytes, waiting_low, waiting_high);
        if (gap_bytes != SHORT_GAP && gap_bytes != LONG_GAP)
          fail($sformatf("port %0d gap before frame %0d is %0d bytes", k, id, gap_bytes));
      end else begin
        exact_gaps++;
        $display("  port %0d gap before frame %0d: %0d bytes, %0d waiting, expected %0d",
                 k, id, gap_bytes, waiting_low, expected_low);
        if (gap_bytes != expected_low)
          fail($sformatf("port %0d gap before frame %0d is %0d bytes with %0d waiting, expected %0d",
                         k, id, gap_bytes, waiting_low, expected_low));
      end
      if (gap_bytes == SHORT_GAP)
        short_gaps++;
      else
        long_gaps++;
    endfunction

    // Check a frame that has just ended on the wire
    function automatic void frame_ended();
      int id;
      int length;

      if (bytes.size() < 8 + 16) begin
        fail($sformatf("port %0d sent %0d bytes, too short to carry a frame", k, bytes.size()));
        return;
      end
      for (int i = 0; i < 7; i++)
        if (bytes[i] != 8'h55)
          fail($sformatf("port %0d preamble byte %0d is %02h", k, i, bytes[i]));
      if (bytes[7] != 8'hD5)
        fail($sformatf("port %0d SFD is %02h", k, bytes[7]));

      id     = {bytes[14], bytes[15]};
      length = bytes.size() - 8;
      if (id < case_first_id || id >= next_id) begin
        fail($sformatf("port %0d sent an unknown frame of %0d bytes", k, length));
        return;
      end
      seen_count[id]++;
      frames_seen++;
      if (frame_port[id] != (k ^ 1))
        fail($sformatf("frame %0d of port %0d left through port %0d", id, frame_port[id], k));
      if (verdict_code[id] != VERDICT_FORWARD)
        fail($sformatf("frame %0d sent with verdict %0d", id, verdict_code[id]));
      if (id <= previous_id)
        fail($sformatf("port %0d sent frame %0d after frame %0d", k, id, previous_id));
      if (length != frame_len[id])
        fail($sformatf("frame %0d sent with %0d bytes, expected %0d", id, length, frame_len[id]));
      else
        for (int i = 0; i < length; i++)
          if (bytes[8 + i] != frame_byte[id][i]) begin
            fail($sformatf("frame %0d byte %0d is %02h, expected %02h", id, i, bytes[8 + i],
                           frame_byte[id][i]));
            break;
          end

      if (gap_open)
        check_gap(id);

      previous_id    = id;
      gap_open       = 1'b1;
      end_cycle      = cycle;
      started_at_end = started;
    endfunction

    always @(negedge rgmii_txc[k]) begin
      if (core_reset) begin
        active      = 1'b0;
        gap_open    = 1'b0;
        idle_bytes  = 0;
        started     = 0;
        frames_seen = 0;
        previous_id = case_first_id - 1;
        bytes.delete();
      end else begin
        if (rgmii_tx_ctl[k] != low_ctl)
          fail($sformatf("port %0d TX_CTL differs between the halves of a byte", k));

        if (low_ctl) begin
          if (!active) begin
            started++;
            gap_bytes = idle_bytes;
            bytes.delete();
          end
          active = 1'b1;
          bytes.push_back({rgmii_txd[k], low_nibble});
        end else begin
          if (active) begin
            frame_ended();
            idle_bytes = 0;
          end
          active = 1'b0;
          idle_bytes++;
        end
      end
    end
  end

  // Quiet once nothing moves in the link or on the pins
  int quiet_cycles = 0;

  always @(posedge core_clk)
    if (core_reset || frame_word_valid != '0 || source_busy[0] || source_busy[1] ||
        send_queue[0].size() != 0 || send_queue[1].size() != 0 || presenting ||
        desc_valid || push_valid != '0 || rgmii_tx_ctl != '0 || pins[0].active || pins[1].active)
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;

  // Test control
  // Every control input changes at the falling edge.
  int    cases_passed = 0;
  int    cases_failed = 0;

  task automatic begin_case(input string name);
    case_errors = errors;
    $display("case %0d: %s", cases_passed + cases_failed + 1, name);
    @(negedge core_clk);
    core_reset    = 1'b1;
    case_first_id = next_id;
    for (int d = 0; d < 2; d++) begin
      send_queue[d].delete();
      arrival[d].delete();
      forward_cycles[d].delete();
      port_taken[d] = 0;
    end
    descriptors_taken = 0;
    exact_gaps        = 0;
    short_gaps        = 0;
    long_gaps         = 0;
    undecided_gaps    = 0;
    late_gaps         = 0;
    repeat (8) @(negedge core_clk);
    core_reset = 1'b0;
  endtask

  task automatic wait_quiet(input int needed);
    int limit;
    limit = 200000;
    while (quiet_cycles < needed && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail("link never went quiet");
  endtask

  task automatic wait_descriptors(input int count);
    int limit;
    limit = 20000;
    while (descriptors_taken < count && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("%0d descriptors taken, expected %0d", descriptors_taken, count));
  endtask

  // Hold every verdict until all frames are dispatched, then release them
  // together so that each arrives before the first frame has left.
  task automatic send_held(input int port, input int count);
    for (int id = next_id - count; id < next_id; id++)
      send_queue[port].push_back(id);
    wait_descriptors(descriptors_taken + count);
    release_holds();
  endtask

  // Every forwarded frame once, no other frame, and the gap counts
  task automatic end_case(input bit all_exact, input int short_expected, input int long_expected);
    int forwarded;
    forwarded = 0;
    for (int id = case_first_id; id < next_id; id++) begin
      if (!verdict_given[id])
        fail($sformatf("frame %0d never got its verdict", id));
      if (verdict_code[id] == VERDICT_FORWARD) begin
        forwarded++;
        if (seen_count[id] != 1)
          fail($sformatf("forwarded frame %0d seen %0d times at the pins", id, seen_count[id]));
      end else if (seen_count[id] != 0) begin
        fail($sformatf("frame %0d with verdict %0d seen at the pins", id, verdict_code[id]));
      end
    end
    if (pins[0].frames_seen + pins[1].frames_seen != forwarded)
      fail($sformatf("%0d frames at the pins, %0d forwarded",
                     pins[0].frames_seen + pins[1].frames_seen, forwarded));
    if (all_exact && undecided_gaps + late_gaps != 0)
      fail($sformatf("%0d gaps could not be judged exactly", undecided_gaps + late_gaps));
    if (short_expected >= 0 && (short_gaps != short_expected || long_gaps != long_expected))
      fail($sformatf("%0d short and %0d long gaps, expected %0d and %0d",
                     short_gaps, long_gaps, short_expected, long_expected));
    $display("  %0d frames, %0d forwarded, %0d gaps judged exactly (%0d short, %0d long), %0d undecided, %0d behind a late verdict",
             next_id - case_first_id, forwarded, exact_gaps, short_gaps, long_gaps,
             undecided_gaps, late_gaps);
    if (errors == case_errors) begin
      cases_passed++;
      $display("  pass");
    end else begin
      cases_failed++;
      $display("  FAIL, %0d errors", errors - case_errors);
    end
  endtask

  initial begin
    int seed;
    int id;
    int length;
    int code;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("transmit gap testbench, seed %0d", seed);

    // One frame and nothing after it
    begin_case("lone frame");
    id = new_frame(0, 64, VERDICT_FORWARD);
    send_held(0, 1);
    wait_quiet(2000);
    if (pins[1].frames_seen != 1 || pins[0].frames_seen != 0)
      fail($sformatf("ports 0 and 1 sent %0d and %0d frames, expected 0 and 1",
                     pins[0].frames_seen, pins[1].frames_seen));
    end_case(1'b1, 0, 0);

    // Bursts of two, three and four frames
    // At most three frames wait behind the first, so every gap is long.
    begin_case("bursts of two to four frames");
    for (int size = 2; size <= 4; size++) begin
      for (int n = 0; n < size; n++)
        id = new_frame(0, $urandom_range(0, 1) == 0 ? 64 : $urandom_range(64, 200), VERDICT_FORWARD);
      send_held(0, size);
      wait_quiet(500);

      // Take the idle line between bursts as no gap
      pins[1].gap_open = 1'b0;
    end
    end_case(1'b1, 0, 6);

    // Backlog of twelve
    // Eleven wait behind the first, so the first eight gaps are short and
    // the three after them long.
    begin_case("backlog of twelve minimum-size frames");
    for (int n = 0; n < 12; n++)
      id = new_frame(0, 64, VERDICT_FORWARD);
    send_held(0, 12);
    wait_quiet(500);
    end_case(1'b1, 8, 3);

    // Backlog of sixteen through the other port, lengths mixed
    begin_case("backlog of sixteen frames of mixed length");
    for (int n = 0; n < 16; n++)
      id = new_frame(1, $urandom_range(64, 200), VERDICT_FORWARD);
    send_held(1, 16);
    wait_quiet(500);
    end_case(1'b1, 12, 3);

    // Drops in the backlog
    // Ten of sixteen frames are forwarded. The four dropped frames at the
    // tail would make every gap short if they were counted as waiting.
    begin_case("drop and fault verdicts in the backlog");
    for (int n = 0; n < 16; n++) begin
      code = n inside {3, 8, 12, 13, 14, 15} ? (n == 8 ? VERDICT_FAULT : VERDICT_DROP) : VERDICT_FORWARD;
      id   = new_frame(0, 64, code);
    end
    send_held(0, 16);
    wait_quiet(500);
    end_case(1'b1, 6, 3);

    // Verdicts at random times on both ports
    // Each frame arrives up to 12 cycles sooner than it leaves with a long
    // gap, so the backlog wanders between none and about six. Gaps whose count
    // changes near the end of a frame accept either value, and a frame whose
    // verdict came late is only held to the minimum gap.
    begin_case("verdicts at random times on both ports");
    for (int n = 0; n < 400; n++) begin
      code   = $urandom_range(0, 15) == 0 ? VERDICT_DROP : VERDICT_FORWARD;
      length = $urandom_range(0, 3) == 0 ? $urandom_range(65, 128) : 64;
      id     = new_frame(n % 2, length, code);
      verdict_hold[id]  = 1'b0;
      verdict_delay[id] = $urandom_range(0, 300);
      idle_before[id]   = length + 20 - ((length + 3) / 4 + 2) - $urandom_range(0, 12);
      send_queue[n % 2].push_back(id);
    end
    wait_quiet(1000);
    end_case(1'b0, -1, -1);

    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("transmit gap testbench timed out");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $finish;
  end

endmodule

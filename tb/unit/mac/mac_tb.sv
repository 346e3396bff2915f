// MAC unit testbench

`timescale 1ns / 1ps

/* verilator lint_off INITIALDLY */

module mac_tb;

  import kenema_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endfunction

  // Clocks: the receive clock runs 100 ppm fast, TXC is core_clk 90 degrees late
  real  rx_half = 4.0 / 1.0001;
  bit   rx_running = 1'b1;
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_shift_clk = 1'b0;

  always begin
    #(rx_half);
    rx_clk = rx_running ? !rx_clk : 1'b0;
  end

  always #4.0 core_clk = !core_clk;

  initial begin
    #2.0;
    forever #4.0 tx_shift_clk = !tx_shift_clk;
  end

  logic rx_reset = 1'b1;
  logic core_reset = 1'b1;
  logic rx_clock_present = 1'b0;

  // Devices
  logic [ 3:0] rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic        frame_word_valid;
  logic [31:0] frame_word;
  logic        frame_end;
  logic [ 2:0] frame_status;
  logic [10:0] frame_length;
  logic        frame_length_agrees;
  logic        fifo_drop;

  mac_receive receive (
      .rx_clk          (rx_clk),
      .rx_reset        (rx_reset),
      .rgmii_rxd       (rgmii_rxd),
      .rgmii_rx_ctl    (rgmii_rx_ctl),
      .core_clk        (core_clk),
      .core_reset      (core_reset),
      .rx_clock_present(rx_clock_present),
      .frame_word_valid(frame_word_valid),
      .frame_word      (frame_word),
      .frame_end       (frame_end),
      .frame_status    (frame_status),
      .frame_length    (frame_length),
      .frame_length_agrees(frame_length_agrees),
      .fifo_drop       (fifo_drop)
  );

  logic        push_valid = 1'b0;
  logic [31:0] push_word = '0;
  logic        push_last = 1'b0;
  logic [ 1:0] push_bytes = '0;
  logic        push_ready;
  logic        gap_short = 1'b0;
  logic [ 3:0] rgmii_txd;
  logic        rgmii_tx_ctl;
  logic        rgmii_txc;
  logic        tx_frame_done;
  logic [10:0] tx_frame_bytes;
  logic        tx_underrun;

  mac_transmit transmit (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .tx_shift_clk  (tx_shift_clk),
      .push_valid    (push_valid),
      .push_word     (push_word),
      .push_last     (push_last),
      .push_bytes    (push_bytes),
      .push_ready    (push_ready),
      .gap_short     (gap_short),
      .rgmii_txd     (rgmii_txd),
      .rgmii_tx_ctl  (rgmii_tx_ctl),
      .rgmii_txc     (rgmii_txc),
      .tx_frame_done (tx_frame_done),
      .tx_frame_bytes(tx_frame_bytes),
      .tx_underrun   (tx_underrun)
  );

  logic [ 3:0] stat_select = '0;
  logic [31:0] stat_value;

  mac_counters counters (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .frame_end     (frame_end),
      .frame_status  (frame_status),
      .frame_length  (frame_length),
      .fifo_drop     (fifo_drop),
      .tx_frame_done (tx_frame_done),
      .tx_frame_bytes(tx_frame_bytes),
      .stat_select   (stat_select),
      .stat_value    (stat_value)
  );

  // Frame bytes and FCS
  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc;
    crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void random_frame(ref byte unsigned frame[$], input int length, input bit good_fcs);
    logic [31:0] fcs;
    frame.delete();
    for (int i = 0; i < length - 4; i++) frame.push_back(byte'($urandom));
    fcs = crc32(frame);
    if (!good_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i+:8]);
  endfunction

  // Receive pin driver: one symbol per rx_clk cycle
  typedef struct packed {
    logic       valid;
    logic       error;
    logic [7:0] data;
  } symbol_t;

  symbol_t line[$];
  symbol_t current = '0;
  realtime last_byte_time = 0.0;
  realtime latency_max = 0.0;

  always @(negedge rx_clk) begin
    if (current.valid) last_byte_time = $realtime;
    current      = line.size() != 0 ? line.pop_front() : symbol_t'(0);
    rgmii_rxd    <= current.data[3:0];
    rgmii_rx_ctl <= current.valid;
  end

  always @(posedge rx_clk) begin
    rgmii_rxd    <= current.data[7:4];
    rgmii_rx_ctl <= current.valid ^ current.error;
  end

  // Expected stream at the core side
  typedef struct {
    logic [2:0]  status;
    int          length;
    logic [31:0] words[$];
    bit          may_vanish;
    string       name;
  } expected_t;

  expected_t expected[$];
  int        sent_by_status[8];
  longint    good_bytes = 0;

  function automatic logic [2:0] status_for(int length, bit error, bit good_fcs);
    if (error) return STATUS_PHY_ERROR;
    if (length > 1526) return STATUS_OVERSIZE;
    if (length < 64) return STATUS_RUNT;
    if (!good_fcs) return STATUS_FCS_ERROR;
    return STATUS_GOOD;
  endfunction

  task automatic send_frame(input byte unsigned frame[$], input string name, input bit good_fcs = 1,
                            input int error_at = -1, input int preamble = 7, input int gap = 12,
                            input bit may_vanish = 0);
    expected_t entry;
    int        words;
    logic [31:0] word;
    for (int i = 0; i < preamble; i++) line.push_back('{1'b1, 1'b0, 8'h55});
    line.push_back('{1'b1, 1'b0, 8'hD5});
    foreach (frame[i]) line.push_back('{1'b1, i == error_at, frame[i]});
    for (int i = 0; i < gap; i++) line.push_back('0);

    entry.status     = status_for(frame.size(), error_at >= 0, good_fcs);
    entry.length     = frame.size() > 2047 ? 2047 : frame.size();
    entry.may_vanish = may_vanish;
    entry.name       = name;
    words            = (frame.size() + 3) / 4;
    if (words > 382) words = 382;
    for (int w = 0; w < words; w++) begin
      for (int b = 0; b < 4; b++) word[31-8*b-:8] = 4 * w + b < frame.size() ? frame[4*w+b] : 8'h00;
      entry.words.push_back(word);
    end
    expected.push_back(entry);
    if (!may_vanish) begin
      sent_by_status[entry.status]++;
      if (entry.status == STATUS_GOOD) good_bytes += frame.size();
    end
  endtask

  // A frame cut before its SFD is reported with no data words
  task automatic send_bad_preamble(input byte unsigned preamble[$], input int payload, input string name);
    expected_t entry;
    foreach (preamble[i]) line.push_back('{1'b1, 1'b0, preamble[i]});
    for (int i = 0; i < payload; i++) line.push_back('{1'b1, 1'b0, 8'(i)});
    for (int i = 0; i < 12; i++) line.push_back('0);
    entry.status     = STATUS_PHY_ERROR;
    entry.length     = 0;
    entry.may_vanish = 0;
    entry.name       = name;
    expected.push_back(entry);
    sent_by_status[STATUS_PHY_ERROR]++;
  endtask

  task automatic wait_line_idle();
    while (line.size() != 0) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
  endtask

  // Length test as the packet buffer made it, on 9-bit word counts
  function automatic bit length_agrees(input logic [10:0] length, input int words);
    logic [8:0] written;
    logic [8:0] earlier;
    written = 9'(words);
    earlier = words == 0 ? 9'd0 : 9'(words - 1);
    return length[1:0] != 2'b00 ? length[10:2] == earlier : length[10:2] == written;
  endfunction

  // Core-side checker
  logic [31:0] got_words[$];
  int          frames_checked = 0;
  int          aborted_seen = 0;
  bit          expect_abort = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset) got_words.delete();
    if (!core_reset && frame_word_valid) got_words.push_back(frame_word);
    if (!core_reset && frame_end) begin
      if (frame_status == STATUS_ABORTED) begin
        check(expect_abort, "aborted frame only after a lost receive clock");
        aborted_seen++;
        got_words.delete();
        // The aborted frame is the one in flight, which may no longer complete
        if (expected.size() != 0 && expected[0].may_vanish) void'(expected.pop_front());
      end else begin
        bit matched;
        check(frame_length_agrees == length_agrees(frame_length, got_words.size()),
              $sformatf("length test of %0d bytes in %0d words", frame_length, got_words.size()));
        matched = 1'b0;
        while (!matched && expected.size() != 0) begin
          expected_t entry;
          entry = expected.pop_front();
          if (entry.status == frame_status && entry.length == frame_length &&
              entry.words.size() == got_words.size()) begin
            bit same;
            same = 1'b1;
            foreach (got_words[i]) if (got_words[i] != entry.words[i]) same = 1'b0;
            check(same, $sformatf("%s: data words", entry.name));
            matched = 1'b1;
          end else if (!entry.may_vanish) begin
            check(1'b0, $sformatf("%s: status %0d length %0d with %0d words, got %0d, %0d, %0d",
                                  entry.name, entry.status, entry.length, entry.words.size(),
                                  frame_status, frame_length, got_words.size()));
            matched = 1'b1;
          end
        end
        if (!matched) check(1'b0, "frame_end with nothing expected");
        else passed++;
        if (!expect_abort && $realtime - last_byte_time > latency_max && $realtime - last_byte_time < 400.0)
          latency_max = $realtime - last_byte_time;
        frames_checked++;
        got_words.delete();
      end
    end
  end

  // Transmit capture at the TXC edges
  byte unsigned wire_byte;
  logic         wire_valid;
  logic [3:0]   low_nibble;
  logic         low_ctl;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_ctl    = rgmii_tx_ctl;
  end

  byte unsigned tx_sent[$][$];
  byte unsigned wire_frame[$];
  int           wire_gap = 0;
  int           gaps[$];
  int           tx_frames_seen = 0;
  longint       tx_bytes_sent = 0;
  bit           wire_active = 1'b0;
  bit           expect_cut = 1'b0;

  always @(negedge rgmii_txc) begin
    check(rgmii_tx_ctl == low_ctl, "TX_CTL equal in both halves");
    wire_valid = low_ctl;
    wire_byte  = {rgmii_txd, low_nibble};
    if (wire_valid) begin
      if (!wire_active) gaps.push_back(wire_gap);
      wire_active = 1'b1;
      wire_frame.push_back(wire_byte);
    end else begin
      if (wire_active) begin
        byte unsigned sent[$];
        bit same;
        check(wire_frame.size() > 8, "frame longer than its preamble");
        for (int i = 0; i < 7; i++) check(wire_frame[i] == 8'h55, "preamble byte");
        check(wire_frame[7] == 8'hD5, "SFD");
        for (int i = 0; i < 8; i++) void'(wire_frame.pop_front());
        if (tx_sent.size() != 0) begin
          sent = tx_sent.pop_front();
          same = expect_cut ? wire_frame.size() < sent.size() : sent.size() == wire_frame.size();
          foreach (wire_frame[i]) if (i < sent.size() && sent[i] != wire_frame[i]) same = 1'b0;
          check(same, $sformatf("frame %0d sent as pushed, FCS included (%0d bytes, %0d on the wire)",
                                tx_frames_seen, sent.size(), wire_frame.size()));
        end else check(1'b0, "frame on the wire that was never pushed");
        tx_frames_seen++;
        wire_frame.delete();
        wire_gap = 0;
      end
      wire_active = 1'b0;
      wire_gap++;
    end
  end

  always @(posedge core_clk) if (!core_reset && tx_frame_done) tx_bytes_sent += tx_frame_bytes;

  // Push a frame into the transmitter, optionally slowly
  task automatic push_frame(input byte unsigned frame[$], input int spacing = 0);
    int words;
    words = (frame.size() + 3) / 4;
    tx_sent.push_back(frame);
    for (int w = 0; w < words; w++) begin
      @(negedge core_clk);
      push_valid = 1'b1;
      for (int b = 0; b < 4; b++) push_word[31-8*b-:8] = 4 * w + b < frame.size() ? frame[4*w+b] : 8'h00;
      push_last  = w == words - 1;
      push_bytes = 2'(frame.size() % 4);
      @(posedge core_clk);
      while (!push_ready) @(posedge core_clk);
      if (spacing > 0) begin
        @(negedge core_clk);
        push_valid = 1'b0;
        repeat (spacing) @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    push_valid = 1'b0;
    push_last  = 1'b0;
  endtask

  // Lost receive clock, as the clock monitor reports it
  task automatic lose_rx_clock(input real stopped_ns);
    rx_running = 1'b0;
    #2050;
    @(posedge core_clk);
    rx_clock_present <= 1'b0;
    #(stopped_ns - 2050.0);
    rx_running = 1'b1;
    repeat (2) @(posedge rx_clk);
    rx_reset <= 1'b1;
    repeat (192) @(posedge rx_clk);
    @(posedge core_clk);
    rx_clock_present <= 1'b1;
    repeat (19) @(posedge rx_clk);
    rx_reset <= 1'b0;
  endtask

  function automatic bit tx_idle();
    return tx_sent.size() == 0 && !wire_active;
  endfunction

  string test = "all";

  initial begin
    byte unsigned frame[$];
    int           lengths[$];
    void'($value$plusargs("test=%s", test));
    $display("mac_tb: test %s", test);

    // Power-up
    #50;
    @(posedge core_clk) core_reset <= 1'b0;
    repeat (10) @(posedge rx_clk);
    @(posedge core_clk) rx_clock_present <= 1'b1;
    repeat (19) @(posedge rx_clk);
    rx_reset <= 1'b0;
    repeat (100) @(posedge core_clk);

    if (test == "underrun") begin
      // A frame pushed slower than it is sent runs dry and is cut short
      expect_cut = 1'b1;
      random_frame(frame, 200, 1);
      push_frame(frame, 8);
      repeat (400) @(posedge core_clk);
      check(tx_underrun, "underrun flagged");
      check(tx_frames_seen == 1, "cut frame seen once");
      @(negedge core_clk) stat_select = 4'd8;
      #1 check(stat_value == 0, "a cut frame is not counted as sent");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end else begin

    // Receive: good frames of every size class
    $display("mac_tb: receive, good frames");
    lengths = '{64, 65, 66, 67, 100, 512, 1000, 1514, 1518, 1522, 1526};
    foreach (lengths[i]) begin
      random_frame(frame, lengths[i], 1);
      send_frame(frame, $sformatf("good %0d", lengths[i]));
    end
    for (int i = 0; i < 40; i++) begin
      random_frame(frame, 64 + $urandom_range(1462), 1);
      send_frame(frame, "good random");
    end
    wait_line_idle();

    $display("mac_tb: receive, errors");
    random_frame(frame, 64, 0);
    send_frame(frame, "bad FCS 64", 0);
    random_frame(frame, 1200, 0);
    send_frame(frame, "bad FCS 1200", 0);
    random_frame(frame, 63, 1);
    send_frame(frame, "runt 63");
    random_frame(frame, 20, 0);
    send_frame(frame, "runt 20");
    random_frame(frame, 1527, 1);
    send_frame(frame, "oversize 1527");
    random_frame(frame, 1600, 1);
    send_frame(frame, "oversize 1600");
    random_frame(frame, 2100, 1);
    send_frame(frame, "oversize 2100, length saturates");
    random_frame(frame, 300, 1);
    send_frame(frame, "RX_ER at byte 150", 1, 150);
    random_frame(frame, 40, 1);
    send_frame(frame, "RX_ER in a runt", 1, 3);
    send_bad_preamble('{8'h55, 8'h55, 8'h54, 8'h55, 8'hD5}, 80, "bad preamble byte");
    send_bad_preamble('{8'hD5}, 80, "SFD with no preamble");
    send_bad_preamble('{8'h55, 8'h55, 8'h55}, 0, "preamble with no SFD");
    random_frame(frame, 100, 1);
    send_frame(frame, "good after errors");
    wait_line_idle();

    $display("mac_tb: receive, back-to-back frames with an 8-byte gap");
    for (int i = 0; i < 60; i++) begin
      random_frame(frame, i < 30 ? 64 : 64 + $urandom_range(200), 1);
      send_frame(frame, "back-to-back", 1, -1, 7, 8);
    end
    wait_line_idle();
    check(expected.size() == 0, $sformatf("every frame reached the core side (%0d left)", expected.size()));

    // Counters against what was sent
    $display("mac_tb: receive counters");
    begin
      int want[10];
      want = '{sent_by_status[STATUS_GOOD], int'(good_bytes), sent_by_status[STATUS_FCS_ERROR],
               sent_by_status[STATUS_RUNT], sent_by_status[STATUS_OVERSIZE],
               sent_by_status[STATUS_PHY_ERROR], 0, 0, 0, 0};
      for (int i = 0; i < 10; i++) begin
        @(negedge core_clk) stat_select = 4'(i);
        #1 check(stat_value == 32'(want[i]), $sformatf("counter %0d is %0d, expected %0d", i, stat_value,
                                                       want[i]));
      end
    end

    // Lost receive clock in the middle of a frame
    $display("mac_tb: receive clock lost mid-frame");
    random_frame(frame, 1500, 1);
    send_frame(frame, "cut by a lost clock", 1, -1, 7, 12, 1);
    while (line.size() >= 700) @(posedge core_clk);
    expect_abort = 1'b1;
    lose_rx_clock(3000.0);
    line.delete();
    repeat (50) @(posedge core_clk);
    check(aborted_seen == 1, "the open frame ends as aborted");
    expect_abort = 1'b0;
    for (int i = 0; i < 5; i++) begin
      random_frame(frame, 64 + $urandom_range(1000), 1);
      send_frame(frame, "good after the clock returns");
    end
    wait_line_idle();
    check(expected.size() == 0, "frames after the lost clock arrive");
    @(negedge core_clk) stat_select = 4'd6;
    #1 check(stat_value == 1, "rx_aborted counts the frame");

    // Core reset in mid-frame, then frames that fill the FIFO while core is held
    $display("mac_tb: core reset with traffic");
    random_frame(frame, 1000, 1);
    send_frame(frame, "cut by a core reset", 1, -1, 7, 12, 1);
    while (line.size() >= 600) @(posedge core_clk);
    @(posedge core_clk) core_reset <= 1'b1;
    for (int i = 0; i < 6; i++) begin
      random_frame(frame, 1500, 1);
      send_frame(frame, "sent while core is in reset", 1, -1, 7, 12, 1);
    end
    while (line.size() >= 100) @(posedge core_clk);
    @(posedge core_clk) core_reset <= 1'b0;
    for (int i = 0; i < 10; i++) begin
      random_frame(frame, 64 + $urandom_range(400), 1);
      send_frame(frame, "good after the core reset");
    end
    wait_line_idle();
    check(expected.size() == 0, "frames after the core reset arrive intact");
    @(negedge core_clk) stat_select = 4'd7;
    #1 check(stat_value != 0, $sformatf("rx_fifo_drops counts frames met at a closed FIFO (%0d)", stat_value));

    // Transmit
    $display("mac_tb: transmit with a 12-byte gap");
    gap_short = 1'b0;
    gaps.delete();
    for (int i = 0; i < 20; i++) begin
      random_frame(frame, 64 + $urandom_range(300), 1);
      push_frame(frame);
    end
    while (!tx_idle()) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
    for (int i = 1; i < gaps.size(); i++) check(gaps[i] == 12, $sformatf("gap %0d bytes", gaps[i]));

    $display("mac_tb: transmit with an 8-byte gap");
    gap_short = 1'b1;
    gaps.delete();
    for (int i = 0; i < 20; i++) begin
      random_frame(frame, 64 + $urandom_range(300), 1);
      push_frame(frame);
    end
    while (!tx_idle()) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
    for (int i = 1; i < gaps.size(); i++) check(gaps[i] == 8, $sformatf("short gap %0d bytes", gaps[i]));
    gap_short = 1'b0;

    $display("mac_tb: transmit sizes, slow pushes within the start rule");
    lengths = '{60, 61, 62, 63, 64, 65, 66, 67, 1518, 1522, 1526};
    foreach (lengths[i]) begin
      random_frame(frame, lengths[i], i % 2 == 0);
      push_frame(frame, i % 3);
    end
    while (!tx_idle()) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
    check(!tx_underrun, "no underrun");
    check(tx_sent.size() == 0, "every pushed frame was sent");

    // Transmit counters
    @(negedge core_clk) stat_select = 4'd8;
    #1 check(stat_value == 32'(tx_frames_seen), $sformatf("tx_frames %0d, seen %0d", stat_value, tx_frames_seen));
    @(negedge core_clk) stat_select = 4'd9;
    #1 check(stat_value == 32'(tx_bytes_sent), $sformatf("tx_bytes %0d, summed %0d", stat_value, tx_bytes_sent));

    $display("mac_tb: %0d frames checked at the core side, %0d sent on the wire", frames_checked,
             tx_frames_seen);
    $display("mac_tb: last frame byte at the pins to frame_end, at most %0.1f ns", latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
    end
  end

  initial begin
    #20ms;
    $display("mac_tb: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

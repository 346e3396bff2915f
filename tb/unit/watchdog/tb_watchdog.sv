// Watchdog and ageing monitor testbench

`timescale 1ns / 1ps

module tb_watchdog;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  // Clocks, the oscillator at its nominal 2.42 MHz unless +osc_percent moves it
  real osc_half = 206.5;
  logic osc_clk = 1'b0;
  logic engine_clk = 1'b0;
  logic core_clk = 1'b0;

  always #(osc_half) osc_clk = ~osc_clk;
  always #6.25 engine_clk = ~engine_clk;
  always #4 core_clk = ~core_clk;

  longint osc_cycle = 0;

  always @(posedge osc_clk) osc_cycle <= osc_cycle + 1;

  logic osc_reset = 1'b1;
  logic engine_reset = 1'b1;
  logic core_reset = 1'b1;

  // Watchdog in osc_clk
  logic            pll_locked = 1'b1;
  logic            ref_present = 1'b1;
  logic [3:0]      link_enable = '0;
  logic [3:0]      engine_stalled;
  logic [3:0][1:0] direction_stalled;
  logic [3:0]      engine_stalled_osc;
  logic [3:0][1:0] direction_stalled_osc;
  logic            age_toggle;
  logic [3:0]      relay_drive;
  logic            fault_n;
  logic [3:0][3:0] trip_cause;
  logic            trip;

  watchdog dut (
      .clk                  (osc_clk),
      .reset                (osc_reset),
      .pll_locked_osc       (pll_locked),
      .ref_clock_present_osc(ref_present),
      .engine_stalled       (engine_stalled_osc),
      .direction_stalled    (direction_stalled_osc),
      .link_enable          (link_enable),
      .age_toggle           (age_toggle),
      .relay_drive          (relay_drive),
      .fault_n              (fault_n),
      .trip_cause           (trip_cause),
      .trip                 (trip)
  );

  // Crossings as the top level makes them
  logic age_toggle_engine;
  logic age_toggle_core;

  sync_bit toggle_to_engine (
      .clk(engine_clk),
      .d  (age_toggle),
      .q  (age_toggle_engine)
  );

  sync_bit toggle_to_core (
      .clk(core_clk),
      .d  (age_toggle),
      .q  (age_toggle_core)
  );

  sync_bit #(.WIDTH(12)) stalls_to_osc (
      .clk(osc_clk),
      .d  ({engine_stalled, direction_stalled}),
      .q  ({engine_stalled_osc, direction_stalled_osc})
  );

  // Ageing monitors, one per engine and one per link
  logic [3:0][15:0] context_busy = '0;
  logic [3:0][15:0] context_start = '0;
  logic [3:0][1:0]  frame_waiting = '0;
  logic [3:0][1:0]  frame_released = '0;

  for (genvar link = 0; link < 4; link++) begin : slices
    stall_monitor engine_monitor (
        .clk           (engine_clk),
        .reset         (engine_reset),
        .age_toggle    (age_toggle_engine),
        .context_busy  (context_busy[link]),
        .context_start (context_start[link]),
        .engine_stalled(engine_stalled[link])
    );

    direction_monitor link_monitor (
        .clk              (core_clk),
        .reset            (core_reset),
        .age_toggle       (age_toggle_core),
        .frame_waiting    (frame_waiting[link]),
        .frame_released   (frame_released[link]),
        .direction_stalled(direction_stalled[link])
    );
  end

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
    end
  endtask

  task automatic finish_test();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "watchdog: failed");
    $finish;
  endtask

  // Tick period and detection limits, in osc_clk cycles
  localparam int TICK_CYCLES = 1024;
  localparam int STALL_EARLIEST = 2048;
  localparam int STALL_LATEST = 3076;

  // A condition already in osc_clk is registered at the next edge
  localparam int REACTION_CYCLES = 1;

  // Relay and trip watch, one record per relay fall
  bit      relay_energized[4];
  realtime relay_fell[4];
  realtime relay_rose[4];
  realtime fault_fell = -1.0;
  int      relay_falls[4];

  always @(posedge osc_clk) begin
    #1;
    for (int link = 0; link < 4; link++) begin
      if (relay_drive[link] === 1'b0 && relay_energized[link]) begin
        relay_fell[link] = $realtime;
        relay_falls[link]++;
      end
      if (relay_drive[link] === 1'b1 && !relay_energized[link]) relay_rose[link] = $realtime;
      relay_energized[link] = relay_drive[link] === 1'b1;
    end
  end

  // Tick edges
  realtime osc_released = 0.0;
  realtime tick_times[$];
  logic    toggle_previous = 1'b0;

  always @(posedge osc_clk) begin
    #1;
    if (!osc_reset && age_toggle !== toggle_previous) tick_times.push_back($realtime);
    toggle_previous = age_toggle;
  end

  function automatic realtime osc_period();
    return 2.0 * osc_half;
  endfunction

  function automatic realtime tick_period();
    return TICK_CYCLES * osc_period();
  endfunction

  task automatic osc_cycles(input int cycles);
    repeat (cycles) @(posedge osc_clk);
  endtask

  task automatic wait_time(input realtime span);
    #(span);
  endtask

  // Clear every trip the way the host does
  task automatic host_clear(input logic [3:0] links);
    @(negedge osc_clk);
    link_enable = link_enable & ~links;
    osc_cycles(8);
    @(negedge osc_clk);
    link_enable = link_enable | links;
    osc_cycles(8);
  endtask

  task automatic expect_relays(input logic [3:0] expected, input string what);
    check(relay_drive === expected, $sformatf("%s: relay_drive %b, expected %b (causes %h)", what,
                                              relay_drive, expected, trip_cause));
  endtask

  // Relays of the given links must have dropped within the window after the
  // cause, and no other relay may have dropped
  task automatic expect_drop(input logic [3:0] links, input realtime cause, input realtime earliest,
                             input realtime latest, input int falls_before[4], input string what);
    for (int link = 0; link < 4; link++) begin
      if (links[link]) begin
        check(relay_falls[link] == falls_before[link] + 1,
              $sformatf("%s: relay %0d fell %0d times", what, link, relay_falls[link] - falls_before[link]));
        check(relay_fell[link] - cause >= earliest && relay_fell[link] - cause <= latest,
              $sformatf("%s: relay %0d fell %0.1f us after the cause, expected %0.1f to %0.1f us",
                        what, link, (relay_fell[link] - cause) / 1000.0, earliest / 1000.0,
                        latest / 1000.0));
      end else begin
        check(relay_falls[link] == falls_before[link] && relay_drive[link] === 1'b1,
              $sformatf("%s: relay %0d fell, which the cause does not concern", what, link));
      end
    end
  endtask

  // Background activity that must never trip: every context of every engine
  // starts a new frame within 1.9 ticks, and both directions of every link
  // release a frame within 1.9 ticks
  bit          background = 1'b0;
  logic [3:0]  quiet_engines = '0;
  logic [3:0]  quiet_links = '0;

  always @(negedge engine_clk) begin
    if (background) begin
      for (int link = 0; link < 4; link++) begin
        if (!quiet_engines[link]) begin
          context_start[link] <= '0;
          for (int number = 0; number < 16; number++) begin
            if ($urandom_range(0, 99999) < 20) begin
              context_start[link][number] <= 1'b1;
              context_busy[link][number] <= 1'b1;
            end else if (context_busy[link][number] && $urandom_range(0, 99999) < 5) begin
              context_busy[link][number] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (background) begin
      for (int link = 0; link < 4; link++) begin
        if (!quiet_links[link]) begin
          frame_released[link] <= '0;
          for (int port = 0; port < 2; port++) begin
            frame_waiting[link][port] <= 1'b1;
            if ($urandom_range(0, 99999) < 20) frame_released[link][port] <= 1'b1;
          end
        end
      end
    end
  end

  // Longest gap between starts of one busy context, and between releases of
  // one waiting direction, so that the no-trip claim is checked
  realtime last_start[4][16];
  realtime longest_start_gap = 0.0;
  realtime last_release[4][2];
  realtime longest_release_gap = 0.0;

  always @(posedge engine_clk) begin
    for (int link = 0; link < 4; link++)
      for (int number = 0; number < 16; number++)
        if (background && !quiet_engines[link]) begin
          if (context_start[link][number] || !context_busy[link][number])
            last_start[link][number] = $realtime;
          else if ($realtime - last_start[link][number] > longest_start_gap)
            longest_start_gap = $realtime - last_start[link][number];
        end else last_start[link][number] = $realtime;
  end

  always @(posedge core_clk) begin
    for (int link = 0; link < 4; link++)
      for (int port = 0; port < 2; port++)
        if (background && !quiet_links[link]) begin
          if (frame_released[link][port] || !frame_waiting[link][port])
            last_release[link][port] = $realtime;
          else if ($realtime - last_release[link][port] > longest_release_gap)
            longest_release_gap = $realtime - last_release[link][port];
        end else last_release[link][port] = $realtime;
  end

  initial begin
    #200ms;
    check(1'b0, "timeout");
    finish_test();
  end

  initial begin
    int percent;
    int falls_before[4];
    realtime cause;
    realtime low_limit;
    realtime high_limit;
    realtime rose_before;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    percent = 0;
    if ($value$plusargs("osc_percent=%d", percent)) osc_half = 206.5 * 100.0 / (100.0 + percent);
    $display("watchdog: seed %0d, osc_clk %0.1f ns (%0d %%)", seed, osc_period(), percent);

    // Reset
    $display("watchdog: reset");
    link_enable = 4'hf;
    osc_cycles(4);
    check(relay_drive === 4'h0 && fault_n === 1'b0, $sformatf(
          "in reset relay_drive %b fault_n %b, expected 0000 and 0", relay_drive, fault_n));
    @(negedge osc_clk);
    link_enable = '0;
    osc_reset = 1'b0;
    osc_released = $realtime;
    @(negedge engine_clk);
    engine_reset = 1'b0;
    @(negedge core_clk);
    core_reset = 1'b0;
    osc_cycles(10);
    expect_relays(4'h0, "links not enabled");
    check(fault_n === 1'b1 && trip === 1'b0 && trip_cause === '0,
          $sformatf("after reset fault_n %b trip %b causes %h", fault_n, trip, trip_cause));

    // Links in, one at a time
    $display("watchdog: link enable");
    for (int link = 0; link < 4; link++) begin
      @(negedge osc_clk);
      link_enable[link] = 1'b1;
      osc_cycles(REACTION_CYCLES + 1);
      expect_relays(4'((1 << (link + 1)) - 1), $sformatf("link %0d enabled", link));
    end

    // Tick period
    $display("watchdog: age tick period");
    wait (tick_times.size() > 0);
    check(tick_times[0] - osc_released > (TICK_CYCLES - 1) * osc_period()
          && tick_times[0] - osc_released < (TICK_CYCLES + 1) * osc_period(),
          $sformatf("first tick %0.1f us after osc_reset fell, expected %0.1f us",
                    (tick_times[0] - osc_released) / 1000.0, tick_period() / 1000.0));
    wait (tick_times.size() >= 6);
    for (int index = 1; index < 6; index++)
      check(tick_times[index] - tick_times[index - 1] > (TICK_CYCLES - 0.5) * osc_period() &&
            tick_times[index] - tick_times[index - 1] < (TICK_CYCLES + 0.5) * osc_period(),
            $sformatf("tick %0d after %0.1f us, expected %0.1f us", index,
                      (tick_times[index] - tick_times[index - 1]) / 1000.0,
                      tick_period() / 1000.0));

    // Background traffic alone never trips
    $display("watchdog: busy contexts that start new frames, released directions, 12 ticks");
    background = 1'b1;
    wait_time(12 * tick_period());
    expect_relays(4'hf, "background traffic");
    check(trip === 1'b0 && fault_n === 1'b1, "trip on background traffic");
    $display("watchdog: longest start gap %0.2f ticks, longest release gap %0.2f ticks",
             longest_start_gap / tick_period(), longest_release_gap / tick_period());

    // ref_clk lost drops every link
    $display("watchdog: ref_clk lost");
    falls_before = relay_falls;
    @(negedge osc_clk);
    ref_present = 1'b0;
    cause = $realtime;
    osc_cycles(REACTION_CYCLES + 2);
    expect_drop(4'hf, cause, 0.0, REACTION_CYCLES * osc_period(), falls_before, "ref_clk lost");
    check(trip === 1'b1 && fault_n === 1'b0, $sformatf("ref_clk lost: trip %b fault_n %b", trip, fault_n));
    for (int link = 0; link < 4; link++)
      check(trip_cause[link] == 4'b0001, $sformatf("ref_clk lost: link %0d cause %b", link,
                                                   trip_cause[link]));

    // Sticky until the host clears it
    @(negedge osc_clk);
    ref_present = 1'b1;
    osc_cycles(50);
    expect_relays(4'h0, "ref_clk back, trip not cleared");
    check(fault_n === 1'b0, "fault_n released before the host cleared the trip");

    // A low enable alone keeps the trip and its causes
    @(negedge osc_clk);
    link_enable = 4'b0011;
    osc_cycles(20);
    check(trip_cause === {4{4'b0001}} && trip === 1'b1 && fault_n === 1'b0,
          $sformatf("links 2 and 3 disabled: causes %h trip %b fault_n %b", trip_cause, trip,
                    fault_n));

    // Enable rising clears the trip of its own link only
    @(negedge osc_clk);
    link_enable = 4'b1111;
    osc_cycles(8);
    expect_relays(4'b1100, "links 2 and 3 cleared");
    check(fault_n === 1'b0 && trip === 1'b1, "fault_n released with trips still latched");
    host_clear(4'b0011);
    expect_relays(4'hf, "every link cleared");
    check(fault_n === 1'b1 && trip === 1'b0 && trip_cause === '0,
          $sformatf("after the clear fault_n %b trip %b causes %h", fault_n, trip, trip_cause));

    // PLL lock lost drops every link
    $display("watchdog: PLL lock lost");
    falls_before = relay_falls;
    @(negedge osc_clk);
    pll_locked = 1'b0;
    cause = $realtime;
    osc_cycles(REACTION_CYCLES + 2);
    expect_drop(4'hf, cause, 0.0, REACTION_CYCLES * osc_period(), falls_before, "PLL lock lost");
    for (int link = 0; link < 4; link++)
      check(trip_cause[link] == 4'b0010, $sformatf("PLL lock lost: link %0d cause %b", link,
                                                   trip_cause[link]));

    // A clear while the cause persists does not bring the link in
    host_clear(4'b0100);
    expect_relays(4'h0, "clear while the PLL is still unlocked");
    @(negedge osc_clk);
    pll_locked = 1'b1;
    osc_cycles(50);
    expect_relays(4'h0, "PLL locked again, trip not cleared");
    host_clear(4'hf);
    expect_relays(4'hf, "PLL trip cleared");
    check(fault_n === 1'b1, "fault_n low after the PLL trip was cleared");

    // Stalled context on each engine drops its own link
    for (int link = 0; link < 4; link++) begin
      int number;
      number = $urandom_range(0, 15);
      $display("watchdog: engine %0d context %0d held on one frame", link, number);
      falls_before = relay_falls;
      @(negedge engine_clk);
      quiet_engines[link] = 1'b1;
      context_busy[link] = '0;
      context_busy[link][number] = 1'b1;
      context_start[link][number] = 1'b1;
      cause = $realtime + 6.25;
      @(negedge engine_clk);
      context_start[link][number] = 1'b0;
      wait_time(STALL_EARLIEST * osc_period() - 20.0);
      expect_relays(4'hf, $sformatf("engine %0d just before the shortest hold that can trip", link));
      wait_time((STALL_LATEST - STALL_EARLIEST + 2) * osc_period());
      low_limit = STALL_EARLIEST * osc_period();
      high_limit = STALL_LATEST * osc_period();
      expect_drop(4'(1 << link), cause, low_limit, high_limit, falls_before,
                  $sformatf("engine %0d stalled", link));
      check(trip_cause[link] == 4'b0100, $sformatf("engine %0d stalled: cause %b", link,
                                                   trip_cause[link]));
      check(trip === 1'b1 && fault_n === 1'b0, "engine stall: trip or fault_n");

      // Frame ends, trip stays until cleared
      @(negedge engine_clk);
      context_busy[link] = '0;
      repeat (4) @(negedge engine_clk);
      quiet_engines[link] = 1'b0;
      osc_cycles(100);
      expect_relays(4'hf & ~4'(1 << link), "stall over, trip not cleared");
      host_clear(4'(1 << link));
      expect_relays(4'hf, $sformatf("engine %0d trip cleared", link));
    end

    // Two contexts: one keeps starting frames, the other is stuck
    $display("watchdog: one context stuck while another keeps starting frames");
    falls_before = relay_falls;
    @(negedge engine_clk);
    quiet_engines[2] = 1'b1;
    context_busy[2] = 16'h0011;
    context_start[2] = 16'h0011;
    cause = $realtime + 6.25;
    fork
      begin
        repeat (16) begin
          @(negedge engine_clk);
          context_start[2][0] = 1'b1;
          @(negedge engine_clk);
          context_start[2][0] = 1'b0;
          wait_time(0.25 * tick_period());
        end
      end
      begin
        @(negedge engine_clk);
        context_start[2][4] = 1'b0;
      end
    join
    expect_drop(4'b0100, cause, STALL_EARLIEST * osc_period(), STALL_LATEST * osc_period(),
                falls_before, "context 4 stuck");
    @(negedge engine_clk);
    context_busy[2] = '0;
    repeat (4) @(negedge engine_clk);
    quiet_engines[2] = 1'b0;
    host_clear(4'b0100);

    // A context that is busy for just under two ticks never trips
    $display("watchdog: contexts held for 1.9 ticks, 6 times");
    falls_before = relay_falls;
    @(negedge engine_clk);
    quiet_engines[1] = 1'b1;
    context_busy[1] = '0;
    for (int round = 0; round < 6; round++) begin
      @(negedge engine_clk);
      context_busy[1][round] = 1'b1;
      context_start[1][round] = 1'b1;
      @(negedge engine_clk);
      context_start[1][round] = 1'b0;
      wait_time(1.9 * tick_period());
      @(negedge engine_clk);
      context_busy[1][round] = 1'b0;
      osc_cycles(3);
    end
    quiet_engines[1] = 1'b0;
    osc_cycles(10);
    check(relay_falls[1] == falls_before[1] && relay_drive === 4'hf,
          "a context held for 1.9 ticks tripped its link");

    // A direction with its oldest frame waiting trips, the other keeps going
    for (int link = 0; link < 4; link++) begin
      int port;
      port = link % 2;
      $display("watchdog: link %0d port %0d holds a frame, the other direction releases", link, port);
      falls_before = relay_falls;
      @(negedge core_clk);
      quiet_links[link] = 1'b1;
      frame_waiting[link] = 2'b11;
      frame_released[link][port] = 1'b1;
      cause = $realtime + 4.0;
      fork
        begin
          @(negedge core_clk);
          frame_released[link] = '0;
        end
        begin
          repeat (14) begin
            wait_time(0.25 * tick_period());
            @(negedge core_clk);
            frame_released[link][1 - port] = 1'b1;
            @(negedge core_clk);
            frame_released[link][1 - port] = 1'b0;
          end
        end
      join
      expect_drop(4'(1 << link), cause, STALL_EARLIEST * osc_period(), STALL_LATEST * osc_period(),
                  falls_before, $sformatf("link %0d port %0d stalled", link, port));
      check(trip_cause[link] == 4'b1000, $sformatf("direction stalled: cause %b", trip_cause[link]));
      check(direction_stalled[link][1 - port] === 1'b0, "the releasing direction reported stalled");
      @(negedge core_clk);
      frame_waiting[link] = 2'b00;
      repeat (4) @(negedge core_clk);
      quiet_links[link] = 1'b0;
      osc_cycles(50);
      host_clear(4'(1 << link));
      expect_relays(4'hf, $sformatf("link %0d direction trip cleared", link));
    end

    // A direction that holds no frame never ages
    $display("watchdog: an empty direction for 5 ticks");
    falls_before = relay_falls;
    @(negedge core_clk);
    quiet_links[3] = 1'b1;
    frame_waiting[3] = 2'b00;
    wait_time(5.0 * tick_period());
    check(relay_falls[3] == falls_before[3], "an empty direction tripped");
    quiet_links[3] = 1'b0;

    // Two causes at once are both reported
    $display("watchdog: engine stall and lock loss together");
    @(negedge engine_clk);
    quiet_engines[0] = 1'b1;
    context_busy[0] = '0;
    context_busy[0][9] = 1'b1;
    context_start[0][9] = 1'b1;
    @(negedge engine_clk);
    context_start[0][9] = 1'b0;
    wait_time(3.0 * tick_period() + 20 * osc_period());
    @(negedge osc_clk);
    pll_locked = 1'b0;
    osc_cycles(REACTION_CYCLES + 2);
    check(trip_cause[0] == 4'b0110 && trip_cause[1] == 4'b0010,
          $sformatf("causes %b and %b, expected 0110 and 0010", trip_cause[0], trip_cause[1]));
    @(negedge osc_clk);
    pll_locked = 1'b1;
    @(negedge engine_clk);
    context_busy[0] = '0;
    repeat (4) @(negedge engine_clk);
    quiet_engines[0] = 1'b0;
    osc_cycles(50);
    host_clear(4'hf);
    expect_relays(4'hf, "both causes cleared");

    // A condition seen while a link is disabled leaves no trace
    $display("watchdog: lock loss with links disabled, and a link enabled during a lock loss");
    @(negedge osc_clk);
    link_enable = 4'b0011;
    osc_cycles(4);
    pll_locked = 1'b0;
    osc_cycles(10);
    check(trip_cause[2] === 4'b0000 && trip_cause[3] === 4'b0000 && trip_cause[0] === 4'b0010,
          $sformatf("disabled links took causes %h", trip_cause));
    pll_locked = 1'b1;
    osc_cycles(10);
    @(negedge osc_clk);
    link_enable = 4'b1111;
    osc_cycles(4);
    expect_relays(4'b1100, "disabled links enabled after the lock loss ended");

    // A link enabled while the condition holds trips at once, its relay never rises
    host_clear(4'b0011);
    @(negedge osc_clk);
    link_enable = 4'b0111;
    osc_cycles(4);
    pll_locked = 1'b0;
    osc_cycles(4);
    falls_before = relay_falls;
    rose_before = relay_rose[3];
    @(negedge osc_clk);
    link_enable = 4'b1111;
    osc_cycles(10);
    check(relay_rose[3] == rose_before && relay_drive[3] === 1'b0 && trip_cause[3] === 4'b0010,
          $sformatf("link enabled during a lock loss: relay %b cause %b", relay_drive[3],
                    trip_cause[3]));
    pll_locked = 1'b1;
    osc_cycles(10);
    host_clear(4'hf);
    expect_relays(4'hf, "after the lock loss cases");

    // Reset of the monitors clears the ages
    $display("watchdog: engine and core resets clear the ages");
    falls_before = relay_falls;
    @(negedge engine_clk);
    quiet_engines[3] = 1'b1;
    context_busy[3] = '0;
    context_busy[3][2] = 1'b1;
    context_start[3][2] = 1'b1;
    @(negedge engine_clk);
    context_start[3][2] = 1'b0;
    @(negedge core_clk);
    quiet_links[2] = 1'b1;
    frame_waiting[2] = 2'b01;
    wait_time(1.5 * tick_period());
    @(negedge engine_clk);
    engine_reset = 1'b1;
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (20) @(negedge engine_clk);
    engine_reset = 1'b0;
    @(negedge core_clk);
    core_reset = 1'b0;
    wait_time(1.5 * tick_period());
    check(relay_falls[3] == falls_before[3] && relay_falls[2] == falls_before[2],
          "ages survived a monitor reset");
    @(negedge engine_clk);
    context_busy[3] = '0;
    frame_waiting[2] = 2'b00;
    repeat (4) @(negedge engine_clk);
    quiet_engines[3] = 1'b0;
    quiet_links[2] = 1'b0;

    // Leaving reset with the toggle at 1 makes no tick
    $display("watchdog: engine 1 leaves reset with the toggle high, a context busy at once");
    wait (age_toggle_engine === 1'b1);
    falls_before = relay_falls;
    @(negedge engine_clk);
    quiet_engines[1] = 1'b1;
    context_busy[1] = '0;
    engine_reset = 1'b1;
    repeat (5) @(negedge engine_clk);
    engine_reset = 1'b0;
    context_busy[1][7] = 1'b1;
    cause = $realtime + 6.25;
    wait_time((STALL_LATEST + 2) * osc_period());
    expect_drop(4'b0010, cause, STALL_EARLIEST * osc_period(), STALL_LATEST * osc_period(),
                falls_before, "stall timed from a monitor reset");
    @(negedge engine_clk);
    context_busy[1] = '0;
    repeat (4) @(negedge engine_clk);
    quiet_engines[1] = 1'b0;
    host_clear(4'b0010);
    expect_relays(4'hf, "after the stall timed from a monitor reset");

    // Watchdog reset drops the relays and clears the trips
    $display("watchdog: oscillator domain reset");
    @(negedge osc_clk);
    ref_present = 1'b0;
    osc_cycles(REACTION_CYCLES + 2);
    @(negedge osc_clk);
    ref_present = 1'b1;
    osc_reset = 1'b1;
    osc_cycles(2);
    expect_relays(4'h0, "in osc_clk reset");
    check(fault_n === 1'b0, "fault_n high in osc_clk reset");
    @(negedge osc_clk);
    link_enable = '0;
    osc_cycles(10);
    @(negedge osc_clk);
    osc_reset = 1'b0;
    osc_cycles(REACTION_CYCLES + 1);
    expect_relays(4'h0, "after osc_clk reset, links not enabled");
    check(fault_n === 1'b1 && trip_cause === '0, "trip survived the osc_clk reset");
    @(negedge osc_clk);
    link_enable = 4'hf;
    osc_cycles(REACTION_CYCLES + 1);
    expect_relays(4'hf, "after osc_clk reset, links enabled");

    check(longest_start_gap < 1.95 * tick_period() && longest_release_gap < 1.95 * tick_period(),
          "background traffic left a context or direction longer than 1.95 ticks");
    finish_test();
  end

endmodule

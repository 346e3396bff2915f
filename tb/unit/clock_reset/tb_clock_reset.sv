// clock_reset unit testbench

`timescale 1ns / 1ps

// The stimulus uses run-time delays and drives requests from the test sequence
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */

// Wait for a condition, counting a failure if it does not come in time
// The short delay after it lets the event recorders run first.
`define WAIT_FOR(condition, limit_ns, what) \
  begin \
    reached = 1'b0; \
    fork \
      begin \
        wait (condition); \
        reached = 1'b1; \
      end \
      #(limit_ns); \
    join_any \
    disable fork; \
    #0.01; \
    if (!reached) check(1'b0, {what, " within ", `"limit_ns`", " ns"}); \
  end

module tb_clock_reset;

  localparam int  HOLD          = 16;
  localparam int  DRAIN_TIMEOUT = 64;
  localparam int  DRAIN_DELAY   = 5;
  localparam int  RX_STEADY     = 64;
  localparam int  LOCK_EDGES    = 1000;
  localparam real OSC_NS        = 1000.0 * 128.0 / 310.0;

  // Edges from a cause in another clock to the reset it drives: two synchronizer
  // stages and the reset register. Release adds the HOLD count.
  localparam int ASSERT_EDGES  = 3;
  localparam int RELEASE_EDGES = 2 + HOLD + 1;

  int passed = 0;
  int failed = 0;
  bit reached;

  // Reference and receive clocks, ports offset from -100 to +75 ppm
  real        ref_half_ns = 20.0;
  bit         ref_running = 1'b1;
  logic       ref_clk = 1'b0;
  real        rx_half_ns[8];
  bit   [7:0] rx_running = 8'h7f;
  logic [7:0] rx_clk = '0;

  always begin
    #(ref_half_ns);
    ref_clk = ref_running ? ~ref_clk : 1'b0;
  end

  for (genvar port = 0; port < 8; port++) begin : receive_clock
    initial rx_half_ns[port] = 4.0 / (1.0 + (port * 25 - 100) * 1.0e-6);

    always begin
      #(rx_half_ns[port]);
      rx_clk[port] = rx_running[port] ? ~rx_clk[port] : 1'b0;
    end
  end

  // PLLs and oscillator
  logic osc_clk;
  logic core_clk;
  logic tx_shift_clk;
  logic host_clk;
  logic sram_clk;
  logic engine_clk;
  logic pll_core_locked;
  logic pll_engine_locked;

  pll_core #(
      .LOCK_EDGES(LOCK_EDGES)
  ) core_pll (
      .reference   (ref_clk),
      .core_clk    (core_clk),
      .tx_shift_clk(tx_shift_clk),
      .host_clk    (host_clk),
      .sram_clk    (sram_clk),
      .locked      (pll_core_locked)
  );

  pll_engine #(
      .LOCK_EDGES(LOCK_EDGES - 100)
  ) engine_pll (
      .reference (ref_clk),
      .engine_clk(engine_clk),
      .locked    (pll_engine_locked)
  );

  oscillator internal_oscillator (.osc_clk(osc_clk));

  // Device under test
  logic board_reset_n = 1'b0;
  logic request_core = 1'b0;
  logic request_engine = 1'b0;
  logic engine_drain_request;
  logic engine_drain_done = 1'b0;
  logic [2:0] engine_drain_delay = '0;
  logic request_sram = 1'b0;
  logic request_host = 1'b0;
  logic drain_done = 1'b0;

  logic       osc_reset;
  logic       core_reset;
  logic       engine_reset;
  logic       sram_reset;
  logic       host_reset;
  logic       core_power_reset;
  logic       engine_power_reset;
  logic       host_power_reset;
  logic [7:0] rx_reset;
  logic [7:0] rx_clock_present;
  logic       sram_drain_request;
  logic       pll_locked_osc;
  logic       ref_clock_present_osc;

  clock_reset dut (
      .osc_clk              (osc_clk),
      .ref_clk              (ref_clk),
      .core_clk             (core_clk),
      .engine_clk           (engine_clk),
      .sram_clk             (sram_clk),
      .host_clk             (host_clk),
      .rx_clk               (rx_clk),
      .board_reset_n        (board_reset_n),
      .pll_core_locked      (pll_core_locked),
      .pll_engine_locked    (pll_engine_locked),
      .reset_request_core   (request_core),
      .reset_request_engine (request_engine),
      .reset_request_sram   (request_sram),
      .reset_request_host   (request_host),
      .sram_drain_done      (drain_done),
      .engine_drain_done    (engine_drain_done),
      .engine_drain_request (engine_drain_request),
      .power_up_osc         (),
      .osc_reset            (osc_reset),
      .core_reset           (core_reset),
      .engine_reset         (engine_reset),
      .sram_reset           (sram_reset),
      .host_reset           (host_reset),
      .core_power_reset     (core_power_reset),
      .engine_power_reset   (engine_power_reset),
      .host_power_reset     (host_power_reset),
      .rx_reset             (rx_reset),
      .rx_clock_present     (rx_clock_present),
      .sram_drain_request   (sram_drain_request),
      .pll_locked_osc       (pll_locked_osc),
      .ref_clock_present_osc(ref_clock_present_osc)
  );

  // The host register that asks for a host reset is cleared by that reset
  always @(posedge host_clk) if (host_reset === 1'b1) request_host <= 1'b0;

  // SRAM controller stand-in, drains after DRAIN_DELAY cycles unless told to hang
  bit drain_stuck = 1'b0;
  int drain_wait = 0;

  always @(posedge sram_clk) begin
    if (sram_reset !== 1'b0) begin
      drain_done <= 1'b0;
      drain_wait <= 0;
    end else if (sram_drain_request && !drain_stuck) begin
      if (drain_wait == DRAIN_DELAY) drain_done <= 1'b1;
      else drain_wait <= drain_wait + 1;
    end
  end

  // Edge counters
  int      osc_edges = 0;
  int      core_edges = 0;
  int      engine_edges = 0;
  int      sram_edges = 0;
  int      host_edges = 0;
  int      rx_edges[8];
  realtime rx_last_edge[8];
  realtime ref_last_edge = 0.0;

  always @(posedge osc_clk) osc_edges++;
  always @(posedge core_clk) core_edges++;
  always @(posedge engine_clk) engine_edges++;
  always @(posedge sram_clk) sram_edges++;

  // Answer the engine drain a few cycles after it is asked for
  always @(posedge sram_clk) begin
    if (!engine_drain_request) engine_drain_delay <= '0;
    else if (engine_drain_delay != 3'd4) engine_drain_delay <= engine_drain_delay + 1'b1;
    engine_drain_done <= engine_drain_request && engine_drain_delay == 3'd4;
  end
  always @(posedge host_clk) host_edges++;
  always @(posedge ref_clk) ref_last_edge = $realtime;

  for (genvar port = 0; port < 8; port++) begin : receive_edges
    initial rx_edges[port] = 0;
    always @(posedge rx_clk[port]) begin
      rx_edges[port]++;
      rx_last_edge[port] = $realtime;
    end
  end

  // Edge counts taken at the events the checks measure from
  wire both_locked = pll_core_locked && pll_engine_locked;
  int  lock_osc_edges;
  int  unlock_osc_edges;
  int  up_osc_edges;
  int  down_osc_edges;
  int  up_core_edges;
  int  up_engine_edges;
  int  up_sram_edges;
  int  up_host_edges;
  int  down_core_edges;
  int  down_rx_edges[8];
  int  osc_fall_edges;
  int  core_rise_edges;
  int  core_fall_edges;
  int  engine_rise_edges;
  int  engine_fall_edges;
  int  sram_rise_edges;
  int  sram_fall_edges;
  int  host_rise_edges;
  int  host_fall_edges;
  int  drain_rise_edges;
  int  done_rise_edges;
  int  rx_rise_edges[8];
  int  rx_fall_edges[8];
  int  present_rise_edges[8];

  always @(posedge both_locked) lock_osc_edges = osc_edges;
  always @(negedge both_locked) unlock_osc_edges = osc_edges;
  always @(posedge dut.pll_domains_up) begin
    up_osc_edges    = osc_edges;
    up_core_edges   = core_edges;
    up_engine_edges = engine_edges;
    up_sram_edges   = sram_edges;
    up_host_edges   = host_edges;
  end
  always @(negedge dut.pll_domains_up) begin
    down_osc_edges  = osc_edges;
    down_core_edges = core_edges;
    for (int port = 0; port < 8; port++) down_rx_edges[port] = rx_edges[port];
  end
  always @(negedge osc_reset) osc_fall_edges = osc_edges;
  always @(posedge core_reset) core_rise_edges = core_edges;
  always @(negedge core_reset) core_fall_edges = core_edges;
  always @(posedge engine_reset) engine_rise_edges = engine_edges;
  always @(negedge engine_reset) engine_fall_edges = engine_edges;
  always @(posedge sram_reset) sram_rise_edges = sram_edges;
  always @(negedge sram_reset) sram_fall_edges = sram_edges;
  always @(posedge host_reset) host_rise_edges = host_edges;
  always @(negedge host_reset) host_fall_edges = host_edges;
  always @(posedge sram_drain_request) drain_rise_edges = sram_edges;
  always @(posedge drain_done) done_rise_edges = sram_edges;

  for (genvar port = 0; port < 8; port++) begin : receive_events
    always @(posedge rx_reset[port]) rx_rise_edges[port] = rx_edges[port];
    always @(negedge rx_reset[port]) rx_fall_edges[port] = rx_edges[port];
    always @(posedge rx_clock_present[port]) present_rise_edges[port] = rx_edges[port];
  end

  // Resets may only change at a rising edge of their own clock
  localparam int WATCHED = 24;

  string   watched_name[WATCHED];
  int      unaligned[WATCHED];
  realtime osc_edge_time;
  realtime core_edge_time;
  realtime engine_edge_time;
  realtime sram_edge_time;
  realtime host_edge_time;
  realtime rx_edge_time[8];

  initial begin
    watched_name[0] = "osc_reset";
    watched_name[1] = "pll_locked_osc";
    watched_name[2] = "ref_clock_present_osc";
    watched_name[3] = "core_reset";
    watched_name[4] = "engine_reset";
    watched_name[5] = "sram_reset";
    watched_name[6] = "sram_drain_request";
    watched_name[7] = "host_reset";
    for (int port = 0; port < 8; port++) begin
      watched_name[8+port]  = $sformatf("rx_reset[%0d]", port);
      watched_name[16+port] = $sformatf("rx_clock_present[%0d]", port);
    end
    for (int index = 0; index < WATCHED; index++) unaligned[index] = 0;
  end

  always @(posedge osc_clk) osc_edge_time = $realtime;
  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge engine_clk) engine_edge_time = $realtime;
  always @(posedge sram_clk) sram_edge_time = $realtime;
  always @(posedge host_clk) host_edge_time = $realtime;

  task automatic note_change(input int index, input logic value, input realtime edge_time);
    if (!$isunknown(value) && $realtime > 0.0 && $realtime != edge_time) unaligned[index]++;
  endtask

  always @(osc_reset) note_change(0, osc_reset, osc_edge_time);
  always @(pll_locked_osc) note_change(1, pll_locked_osc, osc_edge_time);
  always @(ref_clock_present_osc) note_change(2, ref_clock_present_osc, osc_edge_time);
  always @(core_reset) note_change(3, core_reset, core_edge_time);
  always @(engine_reset) note_change(4, engine_reset, engine_edge_time);
  always @(sram_reset) note_change(5, sram_reset, sram_edge_time);
  always @(sram_drain_request) note_change(6, sram_drain_request, sram_edge_time);
  always @(host_reset) note_change(7, host_reset, host_edge_time);

  for (genvar port = 0; port < 8; port++) begin : receive_alignment
    always @(posedge rx_clk[port]) rx_edge_time[port] = $realtime;
    always @(rx_reset[port]) note_change(8 + port, rx_reset[port], rx_edge_time[port]);
    always @(rx_clock_present[port])
      note_change(16 + port, rx_clock_present[port], core_edge_time);
  end

  // Change counters for the checks that other domains stay still
  int changes_core = 0;
  int changes_engine = 0;
  int changes_sram = 0;
  int changes_host = 0;
  int changes_osc = 0;
  int changes_rx = 0;
  int changes_present = 0;

  always @(core_reset) changes_core++;

  // Resets of the state kept across host requests
  int changes_power = 0;

  always @(core_power_reset or engine_power_reset or host_power_reset) changes_power++;
  always @(engine_reset) changes_engine++;
  always @(sram_reset) changes_sram++;
  always @(host_reset) changes_host++;
  always @(osc_reset) changes_osc++;
  always @(rx_reset) changes_rx++;
  always @(rx_clock_present) changes_present++;

  // Results
  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("  pass  %s", what);
    end else begin
      failed++;
      $display("  FAIL  %s", what);
    end
  endtask

  task automatic check_count(input string what, input int got, input int low, input int high);
    if (low == high) check(got == low, $sformatf("%s: %0d (expected %0d)", what, got, low));
    else
      check(got >= low && got <= high, $sformatf("%s: %0d (expected %0d to %0d)", what, got, low,
                                                 high));
  endtask

  // Icarus misjudges $isunknown on a concatenation, so gather the bits first
  task automatic check_outputs_known(input string when, input bit skip_port_7);
    logic [23:0] outputs;
    outputs = {osc_reset, core_reset, engine_reset, sram_reset, host_reset, sram_drain_request,
               pll_locked_osc, ref_clock_present_osc, rx_reset, rx_clock_present};
    if (skip_port_7) outputs[15] = 1'b0;
    check(!$isunknown(outputs), $sformatf("no output is unknown %s (%b)", when, outputs));
  endtask

  // Power-up order
  task automatic power_up();
    int board_osc_edges;

    $display("power-up");
    #10000;
    check_count("osc_clk edges from configuration to osc_reset low", osc_fall_edges, 2 + 16 + 1,
                2 + 16 + 1);
    check(osc_reset === 1'b0, "osc_reset is low while board_reset_n is still low");
    check(core_reset === 1'b1 && engine_reset === 1'b1 && sram_reset === 1'b1 &&
          host_reset === 1'b1 && rx_reset[6:0] === 7'h7f,
          "PLL and receive domains are in reset while board_reset_n is low");
    check(rx_reset[7] !== 1'b0 && rx_clock_present[7] === 1'b0,
          "port 7, whose clock has not started, is not released");
    check_outputs_known("but rx_reset[7] while board_reset_n is low", 1'b1);

    #2000;
    board_reset_n   = 1'b1;
    board_osc_edges = osc_edges;
    `WAIT_FOR(both_locked === 1'b1, 60000, "both PLLs locked")
    `WAIT_FOR(dut.pll_domains_up === 1'b1, 60000, "PLL domains enabled")
    check(lock_osc_edges > board_osc_edges, "the PLLs lock after board_reset_n rises");
    check_count("osc_clk edges from both locks to the PLL domains starting",
                up_osc_edges - lock_osc_edges, 2 + 64 + 1, 2 + 64 + 2);

    `WAIT_FOR(core_reset === 1'b0 && engine_reset === 1'b0 && sram_reset === 1'b0 &&
              host_reset === 1'b0, 2000, "PLL domains released")
    check_count("core_clk edges to core_reset low", core_fall_edges - up_core_edges,
                RELEASE_EDGES, RELEASE_EDGES);
    // The engine domain waits for the engine drain gate in sram_clk first
    check_count("engine_clk edges to engine_reset low", engine_fall_edges - up_engine_edges,
                RELEASE_EDGES, RELEASE_EDGES + 40);
    check_count("sram_clk edges to sram_reset low", sram_fall_edges - up_sram_edges,
                RELEASE_EDGES, RELEASE_EDGES);
    check_count("host_clk edges to host_reset low", host_fall_edges - up_host_edges,
                RELEASE_EDGES, RELEASE_EDGES);

    `WAIT_FOR(rx_reset[6:0] === 7'h00, 20000, "ports 0 to 6 released")
    for (int port = 0; port < 7; port++)
      check_count($sformatf("rx_clk[%0d] edges from rx_clock_present to rx_reset low", port),
                  rx_fall_edges[port] - present_rise_edges[port], RELEASE_EDGES,
                  RELEASE_EDGES + 1);
    check(rx_reset[7] !== 1'b0 && rx_clock_present[7] === 1'b0,
          "port 7 stays in reset while its clock has not started");
    check(pll_locked_osc === 1'b1 && ref_clock_present_osc === 1'b1,
          "pll_locked_osc and ref_clock_present_osc are high");

    // Start port 7 late
    #20000;
    check(rx_reset[7] !== 1'b0 && rx_clock_present[7] === 1'b0,
          "port 7 still not released 20 us later");
    rx_edges[7]   = 0;
    rx_running[7] = 1'b1;
    `WAIT_FOR(rx_edges[7] == ASSERT_EDGES, 100, "three rx_clk[7] edges")
    check(rx_reset[7] === 1'b1, "rx_reset[7] is high after three rx_clk[7] edges");
    `WAIT_FOR(rx_reset[7] === 1'b0, 10000, "port 7 released")
    check_count("rx_clk[7] edges from start to rx_clock_present[7]", present_rise_edges[7],
                3 * RX_STEADY, 7 * RX_STEADY);
    check_count("rx_clk[7] edges from rx_clock_present[7] to rx_reset[7] low",
                rx_fall_edges[7] - present_rise_edges[7], RELEASE_EDGES, RELEASE_EDGES + 1);
    check_outputs_known("after power-up", 1'b0);
  endtask

  // Stopped and restarted receive clock
  task automatic stop_receive_clock();
    int      present_before;
    int      rx_before;
    int      domains_before;
    realtime lost_after;

    $display("receive clock 3 stopped and restarted");
    present_before = changes_present;
    rx_before      = changes_rx;
    domains_before = changes_core + changes_engine + changes_sram + changes_host + changes_osc;

    rx_running[3] = 1'b0;
    `WAIT_FOR(rx_clock_present[3] === 1'b0, 5000, "rx_clock_present[3] low")
    lost_after = $realtime - rx_last_edge[3];
    check(lost_after >= 2000.0 && lost_after <= 2100.0, $sformatf(
          "rx_clock_present[3] falls %0.1f ns after the last rx_clk[3] edge (2000 to 2100)",
          lost_after));
    check(rx_reset[3] === 1'b0, "rx_reset[3] cannot change while rx_clk[3] is stopped");

    #3000;
    rx_edges[3]   = 0;
    rx_running[3] = 1'b1;
    `WAIT_FOR(rx_reset[3] === 1'b1, 1000, "rx_reset[3] high after restart")
    check_count("rx_clk[3] edges after restart until rx_reset[3] is high", rx_rise_edges[3],
                ASSERT_EDGES, ASSERT_EDGES);
    `WAIT_FOR(rx_reset[3] === 1'b0, 10000, "rx_reset[3] low after restart")
    check_count("rx_clk[3] edges after restart until rx_reset[3] is low", rx_fall_edges[3],
                3 * RX_STEADY + RELEASE_EDGES, 7 * RX_STEADY + RELEASE_EDGES);
    check(rx_clock_present === 8'hff, "every port is present again");

    check(changes_present - present_before == 2, $sformatf(
          "only rx_clock_present[3] moved (%0d changes)", changes_present - present_before));
    check(changes_rx - rx_before == 2,
          $sformatf("only rx_reset[3] moved (%0d changes)", changes_rx - rx_before));
    check(changes_core + changes_engine + changes_sram + changes_host + changes_osc ==
              domains_before, "no PLL or oscillator domain reset moved");
  endtask

  // Host reset of the core, engine or host domain alone
  task automatic host_reset_domain(input int domain);
    string name;
    int    power_before;
    int    request_edges;
    int    clear_edges;
    int    core_before;
    int    engine_before;
    int    sram_before;
    int    host_before;
    int    rx_before;
    int    osc_before;

    name = domain == 0 ? "core" : domain == 1 ? "engine" : "host";
    $display("host reset of the %s domain", name);
    power_before  = changes_power;
    core_before   = changes_core;
    engine_before = changes_engine;
    sram_before   = changes_sram;
    host_before   = changes_host;
    rx_before     = changes_rx;
    osc_before    = changes_osc;

    // Change requests 1 ns after a falling host_clk edge, where no PLL clock has an edge
    @(negedge host_clk);
    #1;
    if (domain == 0) request_core <= 1'b1;
    else if (domain == 1) request_engine <= 1'b1;
    else request_host <= 1'b1;
    #0.1;
    request_edges = domain == 0 ? core_edges : domain == 1 ? engine_edges : host_edges;

    if (domain == 0) begin
      `WAIT_FOR(core_reset === 1'b1, 500, "core_reset high")
      check_count("core_clk edges from request to core_reset high", core_rise_edges - request_edges,
                  ASSERT_EDGES, ASSERT_EDGES + 1);
    end else if (domain == 1) begin
      `WAIT_FOR(engine_reset === 1'b1, 500, "engine_reset high")
      check_count("engine_clk edges from request to engine_reset high",
                  engine_rise_edges - request_edges, ASSERT_EDGES, ASSERT_EDGES + 40);
    end else begin
      // The request register is cleared by the reset it causes
      `WAIT_FOR(host_reset === 1'b1, 500, "host_reset high")
      `WAIT_FOR(host_reset === 1'b0, 1000, "host_reset low")
      check_count("host_clk edges from request to host_reset high", host_rise_edges - request_edges
                  , ASSERT_EDGES, ASSERT_EDGES);
      check_count("host_reset width in host_clk cycles", host_fall_edges - host_rise_edges,
                  1 + 2 + HOLD + 1, 1 + 2 + HOLD + 1);
    end

    if (domain != 2) begin
      repeat (40) @(negedge host_clk);
      #1;
      if (domain == 0) request_core <= 1'b0;
      else request_engine <= 1'b0;
      #0.1;
      clear_edges = domain == 0 ? core_edges : engine_edges;
      if (domain == 0) begin
        `WAIT_FOR(core_reset === 1'b0, 1000, "core_reset low")
        check_count("core_clk edges from request cleared to core_reset low",
                    core_fall_edges - clear_edges, RELEASE_EDGES, RELEASE_EDGES + 1);
        `WAIT_FOR(engine_reset === 1'b0, 2000, "engine_reset low after the core reset")
      end else begin
        `WAIT_FOR(engine_reset === 1'b0, 1000, "engine_reset low")
        check_count("engine_clk edges from request cleared to engine_reset low",
                    engine_fall_edges - clear_edges, RELEASE_EDGES, RELEASE_EDGES + 40);
      end
    end

    check((domain == 0) == (changes_core != core_before) &&
          (domain != 2) == (changes_engine != engine_before) &&
          (domain == 2) == (changes_host != host_before) && changes_sram == sram_before &&
          changes_rx == rx_before && changes_osc == osc_before, {"only the ", name,
                                                                 " reset moved, with the engine domain after a core reset"});
    check(changes_power == power_before && core_power_reset === 1'b0 && engine_power_reset === 1'b0 &&
          host_power_reset === 1'b0,
          {"core_power_reset, engine_power_reset and host_power_reset stay low through the ", name, " reset"});
  endtask

  // Host reset of the SRAM domain, drained or timed out
  task automatic host_reset_sram(input bit stuck);
    int request_edges;
    int clear_edges;
    int core_before;
    int engine_before;
    int host_before;
    int rx_before;

    if (stuck) $display("host reset of the SRAM domain, drain never completes");
    else $display("host reset of the SRAM domain, drain completes");
    core_before   = changes_core;
    engine_before = changes_engine;
    host_before   = changes_host;
    rx_before     = changes_rx;
    drain_stuck   = stuck;

    @(negedge host_clk);
    #1;
    request_sram <= 1'b1;
    #0.1;
    request_edges = sram_edges;
    `WAIT_FOR(sram_drain_request === 1'b1, 500, "sram_drain_request high")
    check_count("sram_clk edges from request to sram_drain_request", drain_rise_edges -
                request_edges, ASSERT_EDGES, ASSERT_EDGES + 1);
    check(sram_reset === 1'b0, "sram_reset is low when the drain starts");

    `WAIT_FOR(sram_reset === 1'b1, 2000, "sram_reset high")
    if (stuck) begin
      check_count("sram_clk edges from sram_drain_request to sram_reset on timeout",
                  sram_rise_edges - drain_rise_edges, DRAIN_TIMEOUT, DRAIN_TIMEOUT);
    end else begin
      check(done_rise_edges > drain_rise_edges, "sram_drain_done came after sram_drain_request");
      check_count("sram_clk edges from sram_drain_done to sram_reset",
                  sram_rise_edges - done_rise_edges, 1, 1);
    end
    check(sram_drain_request === 1'b0, "sram_drain_request falls with sram_reset");

    repeat (20) @(negedge host_clk);
    #1;
    request_sram <= 1'b0;
    #0.1;
    clear_edges = sram_edges;
    `WAIT_FOR(sram_reset === 1'b0, 1000, "sram_reset low")
    check_count("sram_clk edges from request cleared to sram_reset low",
                sram_fall_edges - clear_edges, RELEASE_EDGES, RELEASE_EDGES + 1);
    check(changes_core == core_before && changes_engine == engine_before &&
          changes_host == host_before && changes_rx == rx_before, "only the SRAM reset moved");
    drain_stuck = 1'b0;
  endtask

  // Board reset after power-up
  task automatic board_reset();
    int board_osc_edges;
    int osc_before;

    $display("board reset");
    osc_before = changes_osc;

    board_reset_n   = 1'b0;
    board_osc_edges = osc_edges;
    `WAIT_FOR(dut.pll_domains_up === 1'b0, 5000, "PLL domains stopped")
    check_count("osc_clk edges from board_reset_n low to the PLL domains stopping",
                down_osc_edges - board_osc_edges, ASSERT_EDGES, ASSERT_EDGES + 1);
    `WAIT_FOR(core_reset === 1'b1 && engine_reset === 1'b1 && sram_reset === 1'b1 &&
              host_reset === 1'b1 && rx_reset === 8'hff, 2000, "every PLL and receive domain reset")
    check(done_rise_edges > drain_rise_edges && sram_rise_edges - done_rise_edges == 1,
          "the SRAM domain drains before a board reset");

    #10000;
    board_reset_n   = 1'b1;
    board_osc_edges = osc_edges;
    `WAIT_FOR(dut.pll_domains_up === 1'b1, 60000, "PLL domains enabled again")
    check_count("osc_clk edges from board_reset_n high to the PLL domains starting",
                up_osc_edges - board_osc_edges, 2 + 64 + 1, 2 + 64 + 2);
    `WAIT_FOR(core_reset === 1'b0 && engine_reset === 1'b0 && sram_reset === 1'b0 &&
              host_reset === 1'b0, 2000, "PLL domains released again")
    check(rx_reset === 8'hff, "receive domains are still in reset when the PLL domains run");
    `WAIT_FOR(rx_reset === 8'h00, 20000, "receive domains released again")
    check(changes_osc == osc_before, "osc_reset did not move");
    check_outputs_known("after the board reset", 1'b0);
  endtask

  // Reference loss, with or without core_clk stopping too
  task automatic lose_lock(input bit core_pll_stops);
    int      restart_edges;
    int      rx_before;
    realtime absent_after;

    if (core_pll_stops) $display("reference stopped, core PLL outputs stopped as well");
    else $display("reference stopped");
    check(osc_reset === 1'b0, "osc_reset is low before the reference stops");
    rx_before = changes_rx;

    @(posedge ref_clk);
    ref_running = 1'b0;
    if (core_pll_stops) core_pll.stopped = 1'b1;

    `WAIT_FOR(both_locked === 1'b0, 1000, "PLL lock lost")
    `WAIT_FOR(dut.pll_domains_up === 1'b0, 5000, "PLL domains stopped")
    check_count("osc_clk edges from lock loss to the PLL domains stopping",
                down_osc_edges - unlock_osc_edges, ASSERT_EDGES, ASSERT_EDGES + 1);
    check(pll_locked_osc === 1'b0, "pll_locked_osc is low");

    if (core_pll_stops) begin
      `WAIT_FOR(engine_reset === 1'b1, 1000, "engine_reset high")
      check(core_reset === 1'b0 && host_reset === 1'b0 && sram_reset === 1'b0,
            "core, host and SRAM resets cannot rise while their clocks are stopped");
    end else begin
      `WAIT_FOR(core_reset === 1'b1 && engine_reset === 1'b1 && sram_reset === 1'b1 &&
                host_reset === 1'b1, 2000, "every PLL domain reset high")
      check_count("core_clk edges from PLL loss to core_reset high",
                  core_rise_edges - down_core_edges, ASSERT_EDGES, ASSERT_EDGES + 1);
      check(done_rise_edges > drain_rise_edges && sram_rise_edges - done_rise_edges == 1,
            "the SRAM domain drains before a lock-loss reset");
    end

    `WAIT_FOR(ref_clock_present_osc === 1'b0, 20000, "ref_clock_present_osc low")
    absent_after = ($realtime - ref_last_edge) / OSC_NS;
    check(absent_after >= 13.0 && absent_after <= 20.0, $sformatf(
          "ref_clock_present_osc falls %0.1f osc periods after the last ref_clk edge (13 to 20)",
          absent_after));
    check(osc_reset === 1'b0, "osc_reset stays low through the reference loss");

    // Restart
    #5000;
    if (core_pll_stops) begin
      core_pll.stopped = 1'b0;
      #0.1;
      restart_edges = core_edges;
      `WAIT_FOR(core_reset === 1'b1 && engine_reset === 1'b1 && sram_reset === 1'b1 &&
                host_reset === 1'b1, 2000, "every PLL domain reset high after core PLL restart")
      check_count("core_clk edges after restart until core_reset is high",
                  core_rise_edges - restart_edges, ASSERT_EDGES, ASSERT_EDGES);
    end
    ref_running = 1'b1;
    `WAIT_FOR(dut.pll_domains_up === 1'b1, 80000, "PLL domains enabled again")
    `WAIT_FOR(core_reset === 1'b0 && engine_reset === 1'b0 && sram_reset === 1'b0 &&
              host_reset === 1'b0, 2000, "PLL domains released again")
    `WAIT_FOR(ref_clock_present_osc === 1'b1, 20000, "ref_clock_present_osc high again")
    check(pll_locked_osc === 1'b1, "pll_locked_osc is high again");
    check(changes_rx == rx_before && rx_clock_present === 8'hff,
          "receive domains stay up through the lock loss");
    check_outputs_known("after recovery", 1'b0);
  endtask

  // Sequence
  initial begin
    $display("clock_reset testbench");
    power_up();
    stop_receive_clock();
    host_reset_domain(0);
    host_reset_domain(1);
    host_reset_domain(2);
    host_reset_sram(1'b0);
    host_reset_sram(1'b1);
    board_reset();
    lose_lock(1'b0);
    lose_lock(1'b1);

    $display("edge alignment");
    for (int index = 0; index < WATCHED; index++)
      check(unaligned[index] == 0, $sformatf("%s changes only at its own clock edge (%0d misses)",
                                             watched_name[index], unaligned[index]));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up if the sequence hangs
  initial begin
    #3000000;
    failed++;
    $display("  FAIL  testbench timed out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

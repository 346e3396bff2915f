// Top-level testbench

`timescale 1ns / 1ps

`include "probes.svh"

module top_tb;

  import top_tb_pkg::*;

  logic        ref_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  wire  [ 7:0] rgmii_rxc;
  wire  [31:0] rgmii_rxd;
  wire  [ 7:0] rgmii_rx_ctl;
  wire  [ 7:0] rgmii_txc;
  wire  [31:0] rgmii_txd;
  wire  [ 7:0] rgmii_tx_ctl;
  wire  [ 1:0] phy_mdc;
  wire  [ 1:0] phy_mdio;
  wire  [ 1:0] phy_reset_n;
  wire         sram_clk;
  wire  [18:0] sram_addr;
  wire  [35:0] sram_dq;
  wire  [ 3:0] sram_bw_n;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_adv_ld_n;
  wire         sram_oe_n;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         host_irq_n;
  wire  [ 3:0] relay_drive;
  wire         fault_n;

  `TB_DUT `TB_DUT_PARAMETERS dut (
      .ref_clk      (ref_clk),
      .board_reset_n(board_reset_n),
      .rgmii_rxc    (rgmii_rxc),
      .rgmii_rxd    (rgmii_rxd),
      .rgmii_rx_ctl (rgmii_rx_ctl),
      .rgmii_txc    (rgmii_txc),
      .rgmii_txd    (rgmii_txd),
      .rgmii_tx_ctl (rgmii_tx_ctl),
      .phy_mdc      (phy_mdc),
      .phy_mdio     (phy_mdio),
      .phy_reset_n  (phy_reset_n),
      .sram_clk     (sram_clk),
      .sram_addr    (sram_addr),
      .sram_dq      (sram_dq),
      .sram_bw_n    (sram_bw_n),
      .sram_ce_n    (sram_ce_n),
      .sram_we_n    (sram_we_n),
      .sram_adv_ld_n(sram_adv_ld_n),
      .sram_oe_n    (sram_oe_n),
      .spi_sck      (spi_sck),
      .spi_cs_n     (spi_cs_n),
      .spi_mosi     (spi_mosi),
      .spi_miso     (spi_miso),
      .host_irq_n   (host_irq_n),
      .relay_drive  (relay_drive),
      .fault_n      (fault_n)
  );

  // Board oscillator, which a relay case can stop
  // Each edge aims at its ideal time in real picoseconds rather than adding the
  // rounded half period, which would move the offset in steps of 50 ppm.
  real ref_half_ns = 20.0;
  real ref_edge_ps;
  bit  ref_running = 1'b1;

  always begin
    ref_edge_ps += ref_half_ns * 1000.0;
    #((ref_edge_ps - now_ps()) / 1000.0);
    ref_clk = ref_running ? ~ref_clk : 1'b0;
  end

  // Link partners and their PHYs
  for (genvar port = 0; port < 8; port++) begin : partner
    rgmii_source #(
        .PORT(port)
    ) source (
        .rxc   (rgmii_rxc[port]),
        .rxd   (rgmii_rxd[4*port+:4]),
        .rx_ctl(rgmii_rx_ctl[port])
    );

    rgmii_sink #(
        .PORT(port)
    ) sink (
        .txc   (rgmii_txc[port]),
        .txd   (rgmii_txd[4*port+:4]),
        .tx_ctl(rgmii_tx_ctl[port])
    );
  end

  // Clock meters, checked against the offsets that the scenario asks for
  for (genvar port = 0; port < 8; port++) begin : receive_meter
    clock_meter #(
        .CLOCK     (port),
        .NOMINAL_PS(8000)
    ) meter (
        .clk(rgmii_rxc[port])
    );
  end

  clock_meter #(
      .CLOCK     (8),
      .NOMINAL_PS(40000)
  ) reference_meter (
      .clk(ref_clk)
  );

  clock_meter #(
      .CLOCK     (9),
      .NOMINAL_PS(8000)
  ) core_meter (
      .clk(`TB_CORE_CLK)
  );

  clock_meter #(
      .CLOCK     (10),
      .NOMINAL_PS(12500)
  ) engine_meter (
      .clk(`TB_ENGINE_CLK)
  );

  clock_meter #(
      .CLOCK     (11),
      .NOMINAL_PS(20000)
  ) host_meter (
      .clk(`TB_HOST_CLK)
  );

  clock_meter #(
      .CLOCK     (12),
      .NOMINAL_PS(10000)
  ) sram_meter (
      .clk(`TB_SRAM_CLK)
  );

  // The oscillator runs near 2.4 MHz, so its windows are shorter to fit the
  // shortest scenario
  clock_meter #(
      .CLOCK        (13),
      .NOMINAL_PS   (412903),
      .WINDOW_CYCLES(100)
  ) oscillator_meter (
      .clk(`TB_OSC_CLK)
  );

  // PHY management lines float high on the board
  assign (weak1, weak0) phy_mdio = 2'b11;

  // One clause 22 PHY on each side
  logic [1:0] mdio_master_drives;

`ifdef TB_ABSENT_MDIO_DRIVE
  assign mdio_master_drives = 2'b00;
`else
  assign mdio_master_drives = `TB_MDIO_DRIVE;
`endif

  for (genvar side = 0; side < 2; side++) begin : phy
    mdio_phy #(
        .SIDE(side)
    ) management (
        .mdc          (phy_mdc[side]),
        .mdio         (phy_mdio[side]),
        .reset_n      (phy_reset_n[side]),
        .master_drives(mdio_master_drives[side]),
        .master_reset (`TB_HOST_RESET)
    );
  end

  always @(phy_reset_n) tb_phy_reset_pins({30'd0, phy_reset_n}, now_ps());

  // PHY reset pins in every host power reset
  // From the fourth host_clk edge of host_power_reset on, both pins must be low
  // until it falls. The pin register needs one of those edges.
  localparam int PHY_RESET_EDGES = 3;

  int power_reset_edges = 0;

  always @(posedge `TB_HOST_CLK) power_reset_edges <= `TB_HOST_POWER_RESET ? power_reset_edges + 1 : 0;

  always @(negedge `TB_HOST_CLK)
    if (`TB_HOST_POWER_RESET && power_reset_edges > PHY_RESET_EDGES)
      tb_phy_power_reset(power_reset_edges, {30'd0, phy_reset_n}, now_ps());

  // SRAM
  logic sram_armed = 1'b0;
  logic fpga_drives_sram;

`ifdef TB_ABSENT_SRAM_DRIVE
  assign fpga_drives_sram = 1'b0;
  localparam bit SRAM_DRIVE_PROBE = 1'b0;
`else
  assign fpga_drives_sram = |`TB_SRAM_DQ_DRIVE;
  localparam bit SRAM_DRIVE_PROBE = 1'b1;
`endif

  sram_model #(
      .DRIVE_PROBE(SRAM_DRIVE_PROBE)
  ) sram (
      .clk            (sram_clk),
      .address        (sram_addr),
      .dq             (sram_dq),
      .byte_write_n   (sram_bw_n),
      .chip_enable_n  (sram_ce_n),
      .write_enable_n (sram_we_n),
      .advance_load_n (sram_adv_ld_n),
      .output_enable_n(sram_oe_n),
      .fpga_drives    (fpga_drives_sram),
      .in_reset       (`TB_SRAM_RESET),
      .armed          (sram_armed)
  );

  // MAC to packet buffer streams
`ifndef TB_ABSENT_MAC
  for (genvar port = 0; port < 8; port++) begin : mac_probe
    always @(posedge `TB_CORE_CLK) begin
      if (`TB_MAC(port).frame_word_valid) tb_mac_word(port, `TB_MAC(port).frame_word);
      if (`TB_MAC(port).frame_end)
        tb_mac_end(port, {29'd0, `TB_MAC(port).frame_status}, {21'd0, `TB_MAC(port).frame_length}, now_ps());
    end
  end
`endif

  // Engine traces, grants before ends of the same cycle
`ifndef TB_ABSENT_ENGINE
  for (genvar engine = 0; engine < 4; engine++) begin : trace_probe
    always @(posedge `TB_ENGINE_CLK) begin
      if (`TB_ENGINE(engine).trace_grant_valid)
        tb_grant(engine, {31'd0, `TB_ENGINE(engine).trace_grant_port},
                 {26'd0, `TB_ENGINE(engine).trace_grant_seq}, {31'd0, `TB_GRANT_HOST(engine)}, now_ps());
      if (`TB_ENGINE(engine).trace_end_valid)
        tb_end(engine, {31'd0, `TB_ENGINE(engine).trace_end_port}, {26'd0, `TB_ENGINE(engine).trace_end_seq},
               {30'd0, `TB_ENGINE(engine).trace_end_verdict}, {20'd0, `TB_ENGINE(engine).trace_end_rule},
               now_ps());
    end
  end
`endif

  // Policer updates in the order they are applied
`ifndef TB_ABSENT_POLICERS
  always @(posedge `TB_ENGINE_CLK)
    if (`TB_POLICE_TRACE.police_trace_valid)
      tb_police({28'd0, `TB_POLICE_TRACE.police_trace_index}, `TB_POLICE_TRACE.police_trace_stamp,
                {21'd0, `TB_POLICE_TRACE.police_trace_length}, {31'd0, `TB_POLICE_TRACE.police_trace_pass},
                {30'd0, `TB_POLICE_TRACE.police_trace_engine}, {31'd0, `TB_POLICE_TRACE.police_trace_port},
                {26'd0, `TB_POLICE_TRACE.police_trace_seq}, now_ps());
`endif

  // Verdicts that dispatch takes from the verdict register
  import "DPI-C" function void tb_dispatch(input int engine, input int port, input int seq, input int code,
                                           input longint now_ps);
  import "DPI-C" function void tb_dispatch_backlog(input int link, input int waiting, input longint now_ps);
  import "DPI-C" function void tb_absent_dispatch();
  import "DPI-C" function void tb_absent_reset_checks();
  import "DPI-C" function int tb_all_inside(input int bytes);
  import "DPI-C" function void tb_queue_poll(input int domain);
  import "DPI-C" function void tb_phy_reset_pins(input int value, input longint now_ps);
  import "DPI-C" function void tb_sram_power_up(input int seed);
  import "DPI-C" function void tb_phy_power_reset(input int edges, input int pins, input longint now_ps);
  import "DPI-C" function void tb_absent_mdc();
  import "DPI-C" function void tb_power_event(input int event_code, input int level, input longint now_ps);
  import "DPI-C" function void tb_control_host_reset(input longint now_ps);

`ifndef TB_ABSENT_DISPATCH
  for (genvar engine = 0; engine < 4; engine++) begin : dispatch_probe
    logic [kenema_pkg::VERDICT_WIDTH-1:0] verdict;

    assign verdict = `TB_DISPATCH(engine).verdict_data;

    always @(posedge `TB_CORE_CLK)
      if (`TB_DISPATCH(engine).verdict_valid && `TB_DISPATCH(engine).verdict_ready)
        tb_dispatch(engine, {31'd0, verdict[kenema_pkg::VERDICT_PORT_BIT]},
                    {26'd0, verdict[kenema_pkg::VERDICT_SEQ_LSB +: 6]},
                    {30'd0, verdict[kenema_pkg::VERDICT_CODE_LSB +: 2]}, now_ps());

    // Report each change of the dispatch backlog
    logic backlog;
    logic backlog_reported = 1'b0;

    assign backlog = `TB_DISPATCH_POINTER(engine) != `TB_COMMIT_POINTER(engine);

    always @(posedge `TB_CORE_CLK) begin
      if (backlog != backlog_reported) tb_dispatch_backlog(engine, {31'd0, backlog}, now_ps());
      backlog_reported <= backlog;
    end
  end
`endif

  // Verdicts that each engine hands over, and the result that dispatch passes
  // to egress for each frame
  import "DPI-C" function void tb_handover(input int engine, input int port, input int seq, input longint now_ps);
  import "DPI-C" function void tb_result(input int engine, input int side, input int seq, input int code,
                                         input longint now_ps);
  import "DPI-C" function void tb_counter_power_reset(input int level, input longint now_ps);
  import "DPI-C" function void tb_rule_counts_done(input int depth, input longint now_ps);
  import "DPI-C" function int tb_sweep_next(input longint now_ps, output int write, output int address,
                                            output int data, output longint delay_ps);
  import "DPI-C" function void tb_sweep_done(input int status, input int value, input int unknown,
                                             input longint now_ps);

`ifndef TB_ABSENT_DISPATCH
  for (genvar engine = 0; engine < 4; engine++) begin : result_probe
    logic [kenema_pkg::VERDICT_WIDTH-1:0] handed;

    assign handed = `TB_ENGINE(engine).verdict_data;

    always @(posedge `TB_ENGINE_CLK)
      if (`TB_ENGINE(engine).verdict_valid && `TB_ENGINE(engine).verdict_ready)
        tb_handover(engine, {31'd0, handed[kenema_pkg::VERDICT_PORT_BIT]},
                    {26'd0, handed[kenema_pkg::VERDICT_SEQ_LSB +: 6]}, now_ps());

    always @(posedge `TB_CORE_CLK)
      for (int side = 0; side < 2; side++)
        if (`TB_RESOLVE_VALID(engine)[side])
          tb_result(engine, side, {26'd0, `TB_RESOLVE_SEQ(engine)}, {30'd0, `TB_RESOLVE_CODE(engine)}, now_ps());
  end
`endif

  // Rule counter updates, with the engine_clk cycle for the distance check
  longint engine_cycle = 0;

  always @(posedge `TB_ENGINE_CLK) engine_cycle <= engine_cycle + 1;

`ifndef TB_ABSENT_RULE_COUNTERS
  always @(posedge `TB_ENGINE_CLK)
    if (!`TB_RULE_COUNTERS.reset)
      for (int engine = 0; engine < 4; engine++)
        if (`TB_RULE_COUNTERS.update_valid[engine])
          tb_counter_update(engine, {20'd0, `TB_RULE_COUNTERS.update_rule[engine]},
                            {21'd0, `TB_RULE_COUNTERS.update_bytes[engine]}, engine_cycle, now_ps());

  // Power-level reset of the counter unit, which can lose the counts in flight
  always @(`TB_RULE_COUNTERS.reset) tb_counter_power_reset({31'd0, `TB_RULE_COUNTERS.reset}, now_ps());
`endif

  // Header RAM read order and slot reuse
  // A descriptor written into its FIFO at a core_clk edge moves the FIFO's
  // write_pointer_gray at that edge, passes two Gray stages and the registered
  // empty test at the next three engine_clk edges and is readable after the
  // fourth. Dispatch writes a slot's last word no later than its descriptor,
  // so a read of the slot before the fourth engine_clk edge after that word
  // means the slot was handed over early.
  localparam int HEADER_READ_EDGES = 4;
  localparam logic [1:0] FLOCK = 2'd0;

  int header_reads[4] = '{default: 0};
  int header_closest[4] = '{default: 1 << 30};
  int header_late_reads[4] = '{default: 0};
  int header_writes[4] = '{default: 0};
  int header_busy_writes[4] = '{default: 0};
  int header_idle_closest[4] = '{default: 1 << 30};
  int engine_ends[4] = '{default: 0};
  int busy_peak[4] = '{default: 0};
  int lock_waiting[4] = '{default: 0};
  int lock_waiting_peak[4] = '{default: 0};

`ifndef TB_ABSENT_HEADER_RAM
  for (genvar engine = 0; engine < 4; engine++) begin : header_order
    longint     written_ps[16] = '{default: 0};
    longint     read_ps[16] = '{default: -1};
    int         edges_since[16] = '{default: 0};
    int         idle_edges[16] = '{default: 1 << 30};
    bit         written[16] = '{default: 1'b0};
    logic [3:0] write_slot;
    logic [3:0] read_slot;

    // Restart the count of a slot at each write
    // A read at the same instant as the write is a distance of zero, whichever
    // of the two blocks runs first. Writes in core reset are skipped, because
    // before the first edge the strobe holds a random start value.
    always @(posedge `TB_HEADER_RAM(engine).core_clk)
      if (`TB_HEADER_RAM(engine).write && `TB_CORE_RESET === 1'b0) begin
        write_slot = `TB_HEADER_RAM(engine).write_address[8:5];

        // Fail a write into the slot of a context that still runs its frame
        // A slot is handed back only after its verdict has crossed to dispatch,
        // which is several engine_clk edges after context_busy falls, so the
        // check does not depend on the order of two edges at one instant.
        header_writes[engine]++;
        if (`TB_ENGINE(engine).context_busy[write_slot]) begin
          header_busy_writes[engine]++;
          tb_fail($sformatf("dispatch writes header RAM slot %0d of engine %0d while its context is busy",
                            write_slot, engine), now_ps());
        end else if (idle_edges[write_slot] < header_idle_closest[engine]) begin
          header_idle_closest[engine] = idle_edges[write_slot];
        end

        if (read_ps[write_slot] == now_ps()) begin
          header_late_reads[engine]++;
          tb_fail($sformatf("engine %0d reads header RAM slot %0d at the edge that writes it", engine,
                            write_slot), now_ps());
        end
        written[write_slot]     = 1'b1;
        written_ps[write_slot]  = now_ps();
        edges_since[write_slot] = 0;
      end

    // Check every read of a slot whose context holds a frame
    // The RAM has no read enable and samples an address at every edge, so an
    // edge counts as a read only while the addressed context is busy.
    always @(posedge `TB_HEADER_RAM(engine).clk) begin
      for (int slot = 0; slot < 16; slot++)
        if (now_ps() > written_ps[slot] && edges_since[slot] < (1 << 30)) edges_since[slot]++;

      // Count the edges since each context last held a frame
      for (int slot = 0; slot < 16; slot++)
        if (`TB_ENGINE(engine).context_busy[slot]) idle_edges[slot] = 0;
        else if (idle_edges[slot] < (1 << 30)) idle_edges[slot]++;

      read_slot = `TB_HEADER_RAM(engine).read_address[8:5];
      if (written[read_slot] && `TB_ENGINE(engine).context_busy[read_slot]) begin
        header_reads[engine]++;
        read_ps[read_slot] = now_ps();
        if (edges_since[read_slot] < header_closest[engine]) header_closest[engine] = edges_since[read_slot];
        if (edges_since[read_slot] < HEADER_READ_EDGES) begin
          header_late_reads[engine]++;
          tb_fail($sformatf("engine %0d reads header RAM slot %0d %0d engine_clk edges after its last write, at least %0d required",
                            engine, read_slot, edges_since[read_slot], HEADER_READ_EDGES), now_ps());
        end
      end

      if ($countones(`TB_ENGINE(engine).context_busy) > busy_peak[engine])
        busy_peak[engine] = $countones(`TB_ENGINE(engine).context_busy);
      if (`TB_ENGINE(engine).trace_end_valid) engine_ends[engine]++;
    end

    // Count contexts whose flow lock request is not yet granted
    always @(posedge `TB_LOCKS(engine).clk)
      if (`TB_LOCKS(engine).reset) begin
        lock_waiting[engine] = 0;
      end else begin
        if (`TB_LOCKS(engine).operation_valid && `TB_LOCKS(engine).operation_ready &&
            `TB_LOCKS(engine).operation == FLOCK)
          lock_waiting[engine]++;
        if (`TB_LOCKS(engine).grant_valid && !`TB_LOCKS(engine).grant_requester[4]) lock_waiting[engine]--;
        if (lock_waiting[engine] > lock_waiting_peak[engine]) lock_waiting_peak[engine] = lock_waiting[engine];
      end
  end
`endif

  // Fail a count written while the count FIFO shows no free entry
  // Dispatch takes a verdict only with four entries free, so the FIFO must
  // never refuse a count.
  int count_writes = 0;

`ifndef TB_ABSENT_COUNT_FIFO
  for (genvar link = 0; link < 4; link++) begin : count_room_check
    always @(posedge `TB_CORE_CLK)
      if (`TB_COUNT_VALID(link) === 1'b1) begin
        count_writes++;
        if (`TB_COUNT_FREE(link) == '0)
          tb_fail($sformatf("link %0d writes a count into its count FIFO while it shows no free entry", link),
                  now_ps());
      end
  end
`endif

  // Report the read order and the pressure on each engine
  task automatic report_engines();
`ifdef TB_ABSENT_COUNT_FIFO
    $display("top_tb: no count FIFO probe, so the room for counts is not checked");
`else
    $display("top_tb: %0d counts written into the count FIFOs, each with a free entry", count_writes);
`endif
`ifdef TB_ABSENT_HEADER_RAM
    $display("top_tb: no header RAM probe, so the read order of the header RAM is not checked");
`else
    for (int engine = 0; engine < 4; engine++) begin
      $display("top_tb: engine %0d: %0d header RAM reads of busy slots, %0d of them early, closest %0s engine_clk edges after the slot's last write (at least %0d required), at most %0d of 16 contexts busy, at most %0d lock requests waiting",
               engine, header_reads[engine], header_late_reads[engine],
               header_reads[engine] > 0 ? $sformatf("%0d", header_closest[engine]) : "none", HEADER_READ_EDGES,
               busy_peak[engine], lock_waiting_peak[engine]);
      $display("top_tb: engine %0d: %0d header RAM writes, %0d of them into a busy context's slot, closest %0s engine_clk edges after the context went idle",
               engine, header_writes[engine], header_busy_writes[engine],
               header_idle_closest[engine] < (1 << 30) ? $sformatf("%0d", header_idle_closest[engine]) : "none");
      if (engine_ends[engine] > 0 && header_reads[engine] == 0)
        tb_fail($sformatf("check cannot run: engine %0d ended %0d frames but no header RAM read was seen", engine,
                          engine_ends[engine]), now_ps());
      else if (header_late_reads[engine] == 0) tb_pass();
      if (engine_ends[engine] > 0 && header_writes[engine] == 0)
        tb_fail($sformatf("check cannot run: engine %0d ended %0d frames but no header RAM write was seen", engine,
                          engine_ends[engine]), now_ps());
      else if (header_busy_writes[engine] == 0) tb_pass();
    end
`endif
  endtask

  // Domain resets
  always @(`TB_CORE_RESET) tb_reset_edge(0, {31'd0, `TB_CORE_RESET}, now_ps());
  always @(`TB_ENGINE_RESET) tb_reset_edge(1, {31'd0, `TB_ENGINE_RESET}, now_ps());
  always @(`TB_SRAM_RESET) tb_reset_edge(2, {31'd0, `TB_SRAM_RESET}, now_ps());
  always @(`TB_HOST_RESET) tb_reset_edge(3, {31'd0, `TB_HOST_RESET}, now_ps());
  always @(`TB_OSC_RESET) tb_reset_edge(12, {31'd0, `TB_OSC_RESET}, now_ps());

  for (genvar port = 0; port < 8; port++) begin : receive_reset
    always @(`TB_RX_RESET[port]) tb_reset_edge(4 + port, {31'd0, `TB_RX_RESET[port]}, now_ps());
  end

  // Start of each age that the watchdog keeps, as the relay bound defines it:
  // the last edge at which a context was idle or started its frame, and the
  // last edge at which a port held no frame or released one
  longint context_idle_ps[4][16];
  logic [15:0] context_busy[4];
  longint port_idle_ps[8];
  longint reference_edge_ps = 0;

  always @(posedge ref_clk) reference_edge_ps = now_ps();

  for (genvar engine = 0; engine < 4; engine++) begin : age_probe
    always @(posedge `TB_ENGINE_CLK) begin
      context_busy[engine] = `TB_ENGINE(engine).context_busy;
      for (int slot = 0; slot < 16; slot++)
        if (!`TB_ENGINE(engine).context_busy[slot] || `TB_ENGINE(engine).context_start[slot])
          context_idle_ps[engine][slot] = now_ps();
    end

    always @(posedge `TB_CORE_CLK)
      for (int side = 0; side < 2; side++)
        if (!`TB_DIRECTION(engine).frame_waiting[side] || `TB_DIRECTION(engine).frame_released[side])
          port_idle_ps[2*engine+side] = now_ps();
  end

  // Start of the age that the event stops
  function automatic longint age_start(input int event_code, input int target, input longint event_ps);
    longint oldest;
    case (event_code)
      0: return reference_edge_ps;
      1: return event_ps;
      2: begin
        oldest = now_ps();
        for (int slot = 0; slot < 16; slot++)
          if (context_busy[target][slot] && context_idle_ps[target][slot] < oldest)
            oldest = context_idle_ps[target][slot];
        return oldest;
      end
      default: return port_idle_ps[target];
    endcase
  endfunction

  // Relay, fault and interrupt pins
  always @(relay_drive or fault_n) tb_relay_pins({28'd0, relay_drive}, {31'd0, fault_n}, now_ps());
  always @(host_irq_n) tb_irq({31'd0, host_irq_n}, now_ps());

  // Ring occupancy of every port, sampled each microsecond
`ifndef TB_ABSENT_RING
  for (genvar port = 0; port < 8; port++) begin : ring_probe
    logic [12:0] used;

    assign used = `TB_RING(port).commit_pointer - `TB_RING_RELEASE(port);

    always begin
      #1000;
      if (!`TB_CORE_RESET) tb_ring_level(port, {19'd0, used}, now_ps());
    end
  end
`endif

  // MAC counters, read by forcing the statistics select
  event read_counters;

`ifndef TB_ABSENT_COUNTERS
  for (genvar port = 0; port < 8; port++) begin : counter_probe
    always @(read_counters) begin
      for (int index = 0; index < tb_counter_count(); index++) begin
        force `TB_MAC_COUNTERS(port).stat_select = 4'(index);
        #1;
        tb_mac_counter(port, index, `TB_MAC_COUNTERS(port).stat_value, now_ps());
      end
      release `TB_MAC_COUNTERS(port).stat_select;
    end
  end
`endif

  // Planted faults of the design run
  // Each opens one port of the design for the length of a domain reset, or
  // disturbs the management pins, and its check must report it. The stand-in
  // has none of these ports.
`ifndef TB_ABSENT_RING
  string port_fault = "";

  // Delay line of link 0's header RAM writes, for the header_late fault
  localparam int HEADER_DELAY = 16;

  logic [41:0] header_line[HEADER_DELAY];
  bit          header_delayed = 1'b0;

  always @(posedge `TB_CORE_CLK) begin
    for (int stage = HEADER_DELAY - 1; stage > 0; stage--) header_line[stage] <= header_line[stage-1];
    header_line[0] <= {`TB_HEADER_SOURCE(0).header_write, `TB_HEADER_SOURCE(0).header_address,
                       `TB_HEADER_SOURCE(0).header_data};
  end

  // Force each delayed write again at every falling edge
  // A force takes the value of its expression only when it runs, so one force
  // at the start would hold the write port still.
  always @(negedge `TB_CORE_CLK)
    if (header_delayed) begin
      force `TB_HEADER_RAM(0).write = header_line[HEADER_DELAY-1][41];
      force `TB_HEADER_RAM(0).write_address = header_line[HEADER_DELAY-1][40:32];
      force `TB_HEADER_RAM(0).write_data = header_line[HEADER_DELAY-1][31:0];
    end

  // Throttle of engine 0's lock table, for the lock_slow faults
  localparam int LOCK_SLOW_CYCLES = 16;

  bit lock_throttled = 1'b0;
  int lock_phase = 0;

  always @(negedge `TB_ENGINE_CLK)
    if (lock_throttled) begin
      lock_phase = (lock_phase + 1) % LOCK_SLOW_CYCLES;
      if (lock_phase == 0) release `TB_LOCKS(0).operation_ready;
      else force `TB_LOCKS(0).operation_ready = 1'b0;
    end

  initial begin
    if ($value$plusargs("port_fault=%s", port_fault)) begin
      wait (sram_armed);
      $display("top_tb: planted port fault %s", port_fault);
      case (port_fault)
        "rx_read": begin
          @(posedge `TB_CORE_RESET);
          force `TB_FAULT_RX_READ = 1'b1;
          @(negedge `TB_CORE_RESET);
          release `TB_FAULT_RX_READ;
        end
        "egress": begin
          @(posedge `TB_CORE_RESET);
          force `TB_FAULT_PUSH_VALID[0] = 1'b1;
          force `TB_FAULT_PUSH_READY[0] = 1'b1;
          @(negedge `TB_CORE_RESET);
          release `TB_FAULT_PUSH_VALID[0];
          release `TB_FAULT_PUSH_READY[0];
        end
        "core_bridge": begin
          @(posedge `TB_CORE_RESET);
          force `TB_FAULT_CORE_START = 1'b1;
          @(negedge `TB_CORE_RESET);
          release `TB_FAULT_CORE_START;
        end
        "desc_write": begin
          @(posedge `TB_ENGINE_RESET);
          #100;
          force `TB_FAULT_DESC_VALID = 1'b1;
          force `TB_FAULT_DESC_READY = 1'b1;
          @(negedge `TB_ENGINE_RESET);
          release `TB_FAULT_DESC_VALID;
          release `TB_FAULT_DESC_READY;
        end
        "desc_read": begin
          @(posedge `TB_ENGINE_RESET);
          force `TB_FAULT_ENGINE_DESC = 1'b1;
          force `TB_FAULT_ENGINE_READY = 1'b1;
          @(negedge `TB_ENGINE_RESET);
          release `TB_FAULT_ENGINE_DESC;
          release `TB_FAULT_ENGINE_READY;
        end
        "verdict": begin
          @(posedge `TB_ENGINE_RESET);
          #100;
          force `TB_FAULT_VERDICT_VALID = 1'b1;
          force `TB_FAULT_VERDICT_READY = 1'b1;
          @(negedge `TB_ENGINE_RESET);
          release `TB_FAULT_VERDICT_VALID;
          release `TB_FAULT_VERDICT_READY;
        end
        "engine_bridge": begin
          @(posedge `TB_ENGINE_RESET);
          #100;
          force `TB_FAULT_ENGINE_START = 1'b1;
          @(negedge `TB_ENGINE_RESET);
          release `TB_FAULT_ENGINE_START;
        end
        "sram_request": begin
          @(posedge `TB_SRAM_RESET);
          #100;
          force `TB_FAULT_SRAM_VALID[0] = 1'b1;
          force `TB_FAULT_SRAM_READY[0] = 1'b1;
          @(negedge `TB_SRAM_RESET);
          release `TB_FAULT_SRAM_VALID[0];
          release `TB_FAULT_SRAM_READY[0];
        end
        "sram_queue": begin
          @(posedge `TB_SRAM_RESET);
          force `TB_FAULT_QUEUE_VALID[0] = 1'b1;
          force `TB_FAULT_QUEUE_POP[0] = 1'b1;
          @(negedge `TB_SRAM_RESET);
          release `TB_FAULT_QUEUE_VALID[0];
          release `TB_FAULT_QUEUE_POP[0];
        end
        // Faults at the PHY management pins, planted after the preamble of the first frame on the left
        "mdc_period": begin
          @(posedge `TB_MDIO_DRIVE[0]);
          #15us;
          @(posedge phy_mdc[0]);
          #50;
          force phy_mdc[0] = 1'b0;
          #50;
          release phy_mdc[0];
        end
        "mdio_hold": begin
          @(posedge `TB_MDIO_DRIVE[0]);
          #15us;
          @(posedge phy_mdc[0]);
          #60;
          force `TB_MDIO_OUT[0] = !`TB_MDIO_OUT[0];
          #300;
          release `TB_MDIO_OUT[0];
        end
        "phy_reset": force phy_reset_n[0] = 1'b1;
        "phy_late": ;

        // Every header RAM write of link 0 lands 16 core_clk cycles late, as if
        // dispatch sent each descriptor that much early
        "header_late": header_delayed = 1'b1;

        // Engine 0 clears the busy flag of context 0 2 us late after a frame,
        // so dispatch refills the slot while the context still counts as busy
        "busy_late": begin
          @(negedge `TB_ENGINE(0).context_busy[0]);
          force `TB_FAULT_BUSY[0] = 1'b1;
          #2us;
          force `TB_FAULT_BUSY[0] = 1'b0;
          @(posedge `TB_ENGINE_CLK);
          #1;
          release `TB_FAULT_BUSY[0];
        end

        // Engine 0's lock table takes an operation in one engine_clk cycle of
        // 16 only, which slows every lock hand-off of link 0
        "lock_slow", "lock_states": lock_throttled = 1'b1;

        // Link 0's counter side stops taking counts and dispatch ignores the
        // free count, so its count FIFO fills and then refuses counts
        "count_full": begin
          force `TB_FAULT_COUNT_READ(0) = 1'b0;
          force `TB_FAULT_COUNT_ROOM(0) = 1'b1;
        end
        default: tb_fail({"unknown planted port fault ", port_fault}, now_ps());
      endcase
    end
  end
`endif

  // Progress
  real progress_ns = 20000.0;

  initial begin
    void'($value$plusargs("progress_us=%f", progress_ns));
    progress_ns = progress_ns * 1000.0;
    forever begin
      #(progress_ns);
      tb_progress(now_ps());
    end
  end

  // Host SPI port, mode 0 at host_clk / 8
  real sck_half_ns = 80.0;

  task automatic spi_byte(input logic [7:0] out, output logic [7:0] in);
    for (int index = 7; index >= 0; index--) begin
      spi_mosi = out[index];
      #(sck_half_ns);
      in[index] = spi_miso;
      spi_sck = 1'b1;
      #(sck_half_ns);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_access(input int write, input int address, input int data, output int status,
                            output int value, output int unknown);
    logic [7:0] in;
    logic [7:0] status_byte;
    logic [31:0] read_value;

    spi_cs_n = 1'b0;
    tb_spi_start(now_ps());
    #(sck_half_ns);
    spi_byte(write != 0 ? 8'h01 : 8'h02, in);
    spi_byte(address[15:8], in);
    spi_byte(address[7:0], in);
    if (write != 0) begin
      for (int shift = 24; shift >= 0; shift -= 8) spi_byte(data[shift+:8], in);
      status_byte = '0;
      read_value  = '0;
    end else begin
      spi_byte(8'h00, in);
      spi_byte(8'h00, status_byte);
      for (int shift = 24; shift >= 0; shift -= 8) begin
        spi_byte(8'h00, in);
        read_value[shift+:8] = in;
      end
    end
    #(sck_half_ns);
    spi_cs_n = 1'b1;
    unknown = {31'd0, $isunknown({status_byte, read_value})};
    status  = {24'd0, status_byte};
    value   = read_value;
    #(2.0 * sck_half_ns);
  endtask

  // Counter memory, read and written by hierarchical name
  localparam int COUNTER_WORDS = 160;

`ifndef TB_ABSENT_RULE_COUNTERS
  // Pass every counter memory word to the bench
  task automatic send_counter_words();
    logic [COUNTER_WORDS-1:0] word;
    for (int index = 0; index < $size(`TB_COUNTER_MEMORY); index++) begin
      word = COUNTER_WORDS'(`TB_COUNTER_MEMORY[index]);
      tb_counter_word(index, $bits(`TB_COUNTER_MEMORY[0]), word[31:0], word[63:32], word[95:64], word[127:96],
                      word[159:128]);
    end
  endtask
`endif

  task automatic dump_counter_memory();
`ifdef TB_ABSENT_RULE_COUNTERS
    absent("the rule counter memory");
`else
    send_counter_words();
    tb_counter_memory_done($size(`TB_COUNTER_MEMORY), now_ps());
`endif
  endtask

  // Rule counters at the end of the run, against the verdicts that dispatch applied
  task automatic check_rule_counts();
`ifdef TB_ABSENT_RULE_COUNTERS
    absent("the rule counter memory");
`else
    send_counter_words();
    tb_rule_counts_done($size(`TB_COUNTER_MEMORY), now_ps());
`endif
  endtask

  task automatic flip_counter_bits(input int index, input int first, input int second);
`ifdef TB_ABSENT_RULE_COUNTERS
    absent("the rule counter memory");
`else
    `TB_COUNTER_MEMORY[index][first] = ~`TB_COUNTER_MEMORY[index][first];
    if (second >= 0) `TB_COUNTER_MEMORY[index][second] = ~`TB_COUNTER_MEMORY[index][second];
    $display("top_tb: %0.3f us: counter word %0d, bits %0d and %0d flipped", $realtime / 1000.0, index, first,
             second);
`endif
  endtask

  // Hash key tables of every engine, read by hierarchical name
  event read_hash_keys;

`ifndef TB_ABSENT_HASH_KEY
  for (genvar engine = 0; engine < 4; engine++) begin : key_probe
    for (genvar nibble = 0; nibble < 8; nibble++) begin : table_probe
      always @(read_hash_keys)
        for (int entry = 0; entry < 16; entry++)
          tb_hash_key_word(engine, 16 * nibble + entry, `TB_HASH_ENTRIES(engine, nibble)[entry]);
    end
  end
`endif

  task automatic dump_hash_keys();
`ifdef TB_ABSENT_HASH_KEY
    absent("the hash key tables");
`else
    ->read_hash_keys;
    #1;
    tb_hash_key_done(now_ps());
`endif
  endtask

  // Relay cases
  // Each case starts its event at a pin where one exists. The context and
  // direction stalls have no pin that causes them, so they are forced on
  // internal nets: the table responses of an engine, or the verdicts that
  // egress of one ingress port takes.
  task automatic start_event(input int event_code, input int target);
    case (event_code)
      0: ref_running = 1'b0;
      1: force `TB_CORE_PLL_LOCKED = 1'b0;
      2:
      case (target)
        0: force `TB_TABLE_RESPONSE_VALID[0] = 1'b0;
        1: force `TB_TABLE_RESPONSE_VALID[1] = 1'b0;
        2: force `TB_TABLE_RESPONSE_VALID[2] = 1'b0;
        default: force `TB_TABLE_RESPONSE_VALID[3] = 1'b0;
      endcase
      default:
      case (target)
        0: force `TB_RESOLVE_VALID(0)[0] = 1'b0;
        1: force `TB_RESOLVE_VALID(0)[1] = 1'b0;
        2: force `TB_RESOLVE_VALID(1)[0] = 1'b0;
        3: force `TB_RESOLVE_VALID(1)[1] = 1'b0;
        4: force `TB_RESOLVE_VALID(2)[0] = 1'b0;
        5: force `TB_RESOLVE_VALID(2)[1] = 1'b0;
        6: force `TB_RESOLVE_VALID(3)[0] = 1'b0;
        default: force `TB_RESOLVE_VALID(3)[1] = 1'b0;
      endcase
    endcase
  endtask

  task automatic end_event(input int event_code, input int target);
    case (event_code)
      0: ref_running = 1'b1;
      1: release `TB_CORE_PLL_LOCKED;
      2:
      case (target)
        0: release `TB_TABLE_RESPONSE_VALID[0];
        1: release `TB_TABLE_RESPONSE_VALID[1];
        2: release `TB_TABLE_RESPONSE_VALID[2];
        default: release `TB_TABLE_RESPONSE_VALID[3];
      endcase
      default:
      case (target)
        0: release `TB_RESOLVE_VALID(0)[0];
        1: release `TB_RESOLVE_VALID(0)[1];
        2: release `TB_RESOLVE_VALID(1)[0];
        3: release `TB_RESOLVE_VALID(1)[1];
        4: release `TB_RESOLVE_VALID(2)[0];
        5: release `TB_RESOLVE_VALID(2)[1];
        6: release `TB_RESOLVE_VALID(3)[0];
        default: release `TB_RESOLVE_VALID(3)[1];
      endcase
    endcase
  endtask

  // Scenario
  string  scenario = "tests/cases/top/mixed.scn";
  string  rules = "build/kasm/rules/default/rules.hex";
  string  sram_image = "build/kasm/rules/default/sram.hex";
  string  program_image = "build/kasm/program.hex";
  string  swap_image = "";
  string  dump = "";
  string  frame_log = "";
  int     seed = 1;
  int     command;
  int     argument;
  longint duration_ps;
  real    ppm;
  real    waited_ns;
  int     file;
  int     write;
  int     address;
  int     data;
  int     status;
  int     value;
  int     unknown;
  int     delay_ns;
  int     first_cycle;
  longint started_ps;
  bit     released;
  int     sweep_step;

  task automatic absent(input string what);
    tb_fail({"check cannot run, missing from the design under test: ", what}, now_ps());
  endtask

  task automatic await_resets(input real limit_ns);
    waited_ns = 0.0;
    while ((`TB_CORE_RESET || `TB_ENGINE_RESET || `TB_SRAM_RESET || `TB_HOST_RESET || |`TB_RX_RESET)
           && waited_ns < limit_ns) begin
      #100;
      waited_ns += 100.0;
    end
  endtask

  function automatic logic domain_in_reset(input int domain);
    case (domain)
      0: return `TB_CORE_RESET;
      1: return `TB_ENGINE_RESET;
      2: return `TB_SRAM_RESET;
      default: return `TB_HOST_RESET;
    endcase
  endfunction

  // Wait for the release of a domain, to start a transfer in its first cycle
  // The reset may have begun before the transfer ahead of this one ended, so
  // the domain is polled rather than waited on for an edge.
  task automatic await_release(input int domain);
    waited_ns = 0.0;
    while (!domain_in_reset(domain) && waited_ns < 10000.0) begin
      #1;
      waited_ns += 1.0;
    end
    if (!domain_in_reset(domain)) begin
      tb_fail("check cannot run: the domain was not in reset before the first-cycle access", now_ps());
      return;
    end
    while (domain_in_reset(domain)) #1;
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("rules=%s", rules));
    void'($value$plusargs("sram=%s", sram_image));
    void'($value$plusargs("program=%s", program_image));
    void'($value$plusargs("sram_dump=%s", dump));
    void'($value$plusargs("frame_log=%s", frame_log));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("swap_program=%s", swap_image));
    tb_swap_program(swap_image);
    if (tb_open(scenario, rules, sram_image, program_image, seed, dump, frame_log) != 0) begin
      tb_fail("the testbench could not start", now_ps());
      tb_finish(now_ps());
    end
`ifdef TB_SRAM_CLEAR
    tb_sram_power_up(seed);
`endif

    // Offset the reference and the PLL models with it, and run SCK at host_clk / 8
    ppm = tb_ref_ppm();
    ref_half_ns = 20.0 / (1.0 + ppm * 1.0e-6);
    sck_half_ns = 80.0 / (1.0 + ppm * 1.0e-6);
    #0.001;
    `TB_CORE_PLL_PPM   = int'(ppm);
    `TB_ENGINE_PLL_PPM = int'(ppm);
    `TB_OSC_PERCENT    = tb_osc_percent();

    // Load the rule tables and the program
`ifdef TB_ABSENT_MEMORIES
    absent("the rule table and control store memories");
`else
    $readmemh(rules, `TB_RULE_MEMORY);
    file = $fopen(program_image, "r");
    if (file == 0) begin
      tb_fail({"cannot read the program image '", program_image, "'"}, now_ps());
    end else begin
      $fclose(file);
      $readmemh(program_image, `TB_CONTROL_STORE(0));
      $readmemh(program_image, `TB_CONTROL_STORE(1));
    end
`endif
`ifdef TB_ABSENT_MAC
    absent("the MAC to packet buffer stream");
`endif
`ifdef TB_ABSENT_ENGINE
    absent("the engine trace");
`endif
`ifdef TB_ABSENT_COUNTERS
    absent("the MAC counter select");
`endif
`ifdef TB_ABSENT_SRAM_DRIVE
    absent("the SRAM data drive enable");
`endif
`ifdef TB_ABSENT_POLICERS
    tb_absent_policers();
`endif
`ifdef TB_ABSENT_DISPATCH
    tb_absent_dispatch();
`endif
`ifdef TB_ABSENT_RING
    tb_absent_reset_checks();
`endif
`ifdef TB_ABSENT_MDC
    tb_absent_mdc();
`endif

    // Power up
    #1000;
    board_reset_n = 1'b1;
    await_resets(400000.0);
    if (waited_ns >= 400000.0) tb_fail("the design did not leave reset within 400 us", now_ps());
    $display("top_tb: %0.3f us: every domain is out of reset", $realtime / 1000.0);
    sram_armed = 1'b1;
    dump_hash_keys();

    // Run the scenario
    forever begin
      command = tb_command(argument, duration_ps);
      case (command)
        1: #(duration_ps / 1000.0);

        // Reset forced at clock_reset, where no register or pin can cause it alone
        2: begin
          tb_reset_request(argument, 1, now_ps());
          case (argument)
            0: force `TB_REQUEST_CORE = 1'b1;
            1: force `TB_REQUEST_ENGINE = 1'b1;
            2: force `TB_REQUEST_SRAM = 1'b1;
            3: force `TB_REQUEST_HOST = 1'b1;
            default: force `TB_POWER_ON_RESET = 1'b1;
          endcase
          #(duration_ps / 1000.0);

          // Force the request back to 0 rather than release it, because Verilator
          // does not restore a constant driver on release.
          case (argument)
            0: force `TB_REQUEST_CORE = 1'b0;
            1: force `TB_REQUEST_ENGINE = 1'b0;
            2: force `TB_REQUEST_SRAM = 1'b0;
            3: force `TB_REQUEST_HOST = 1'b0;
            default: force `TB_POWER_ON_RESET = 1'b0;
          endcase
          tb_reset_request(argument, 0, now_ps());
        end

        3: begin
          waited_ns = 0.0;
          while (tb_rx_stopped(argument) == 0 && waited_ns < 20000.0) begin
            #10;
            waited_ns += 10.0;
          end
          if (waited_ns >= 20000.0) tb_fail("the receive clock could not be stopped inside a frame", now_ps());
          #(duration_ps / 1000.0);
          tb_rx_resume(argument, now_ps());
        end

        4: begin
          waited_ns = 0.0;
          while (tb_quiet(now_ps()) == 0 && waited_ns < duration_ps / 1000.0) begin
            #1000;
            waited_ns += 1000.0;
          end
          if (tb_quiet(now_ps()) == 0) $display("top_tb: %0.3f us: still busy after the drain time", $realtime / 1000.0);
          #2000;
        end

        // Host transfers queued by the bridge
        5: begin
          while (tb_host_next(write, address, data, delay_ns, first_cycle) != 0) begin
            if (delay_ns > 0) #(delay_ns);
            if (first_cycle >= 0) await_release(first_cycle);
            spi_access(write, address, data, status, value, unknown);
            tb_host_done(status, value, unknown, now_ps());
          end
        end

        // Reset held at clock_reset and released inside a host read of the
        // domain while every port receives a frame. A CONTROL write cannot do
        // this, because the port needs 160 ns between transfers and the core
        // domain leaves reset less than that after the write.
        11: begin
          tb_reset_request(argument, 1, now_ps());
          if (argument == 0) force `TB_REQUEST_CORE = 1'b1;
          else force `TB_REQUEST_ENGINE = 1'b1;
          started_ps = now_ps();
          released   = 1'b0;
          fork
            while (!released) begin
              tb_queue_poll(argument);
              void'(tb_host_next(write, address, data, delay_ns, first_cycle));
              spi_access(write, address, data, status, value, unknown);
              tb_host_done(status, value, unknown, now_ps());
            end
            begin
              #(duration_ps / 1000.0);
              waited_ns = 0.0;
              while ((spi_cs_n || tb_all_inside(32) == 0) && waited_ns < 200000.0) begin
                #4;
                waited_ns += 4.0;
              end
              if (waited_ns >= 200000.0)
                tb_fail("check cannot run: no host read and frames on every port to release the reset into",
                        now_ps());
              if (argument == 0) force `TB_REQUEST_CORE = 1'b0;
              else force `TB_REQUEST_ENGINE = 1'b0;
              tb_reset_request(argument, 0, now_ps());
              while (!domain_in_reset(argument) && now_ps() - started_ps < 64'd10_000_000) #1;
              while (domain_in_reset(argument)) #1;
              released = 1'b1;
            end
          join
        end

        // Board reset or reference stop, then the restart of every domain
        21: begin
          tb_power_event(argument, 1, now_ps());
          if (argument == 0) board_reset_n = 1'b0;
          else ref_running = 1'b0;
          #(duration_ps / 1000.0);
          if (argument == 0) board_reset_n = 1'b1;
          else ref_running = 1'b1;
          tb_power_event(argument, 0, now_ps());
          await_resets(400000.0);
          if (waited_ns >= 400000.0) tb_fail("the design did not leave reset within 400 us", now_ps());
          $display("top_tb: %0.3f us: every domain is out of reset", $realtime / 1000.0);
        end

        // Host domain reset through CONTROL bit 15
        // Set the bit in the register itself, because a write through the host
        // port takes 9 us. The block clears it with the reset, as after a write.
        22: begin
          #(duration_ps / 1000.0);
          @(negedge `TB_HOST_CLK);
          `TB_CONTROL_REGISTER[15] = 1'b1;
          tb_control_host_reset(now_ps());
        end

        6: dump_counter_memory();

        // Verdict sweep, each host access at the time the bench gives
        12: begin
          sweep_step = tb_sweep_next(now_ps(), write, address, data, duration_ps);
          while (sweep_step != 0) begin
            if (duration_ps > 0) #(duration_ps / 1000.0);
            if (sweep_step == 1) begin
              spi_access(write, address, data, status, value, unknown);
              tb_sweep_done(status, value, unknown, now_ps());
            end
            sweep_step = tb_sweep_next(now_ps(), write, address, data, duration_ps);
          end
        end

        10: dump_hash_keys();

        7: flip_counter_bits(argument, int'(tb_arg(0)), int'(tb_arg(1)));

        // Relay case: start the event and time relay_drive until it falls
        8: begin
          started_ps = now_ps();
          tb_event(argument, 1, started_ps);
          start_event(argument, int'(tb_arg(0)));
          waited_ns = 0.0;
          while ((relay_drive & 4'(tb_arg(1))) != 4'd0 && waited_ns < duration_ps / 1000.0) begin
            #10;
            waited_ns += 10.0;
          end
          tb_relay_measured({28'd0, relay_drive}, now_ps() - started_ps,
                            now_ps() - age_start(argument, int'(tb_arg(0)), started_ps), now_ps());
        end

        9: begin
          end_event(argument, int'(tb_arg(0)));
          tb_event(argument, 0, now_ps());
        end

        default: begin
          ->read_counters;
          #100;
          report_engines();
          check_rule_counts();
          tb_finish(now_ps());
        end
      endcase
    end
  end

endmodule

// kenema-acl top level

module kenema_acl_top #(
    parameter bit SRAM_CLEAR = 1'b1
) (
    input  logic        ref_clk,
    input  logic        board_reset_n,
    input  logic [ 7:0] rgmii_rxc,
    input  logic [31:0] rgmii_rxd,
    input  logic [ 7:0] rgmii_rx_ctl,
    output logic [ 7:0] rgmii_txc,
    output logic [31:0] rgmii_txd,
    output logic [ 7:0] rgmii_tx_ctl,
    output logic [ 1:0] phy_mdc,
    inout  wire  [ 1:0] phy_mdio,
    output logic [ 1:0] phy_reset_n,
    output logic        sram_clk,
    output logic [18:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    output logic [ 3:0] sram_bw_n,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_adv_ld_n,
    output logic        sram_oe_n,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        host_irq_n,
    output logic [ 3:0] relay_drive,
    output logic        fault_n
);

  import kenema_pkg::*;

`ifndef KENEMA_CONTROL_STORE_FILE
`define KENEMA_CONTROL_STORE_FILE "build/mem/control_store.hex"
`endif
`ifndef KENEMA_RULES_FILE
`define KENEMA_RULES_FILE "build/mem/rules.hex"
`endif

  logic core_clk;
  logic tx_shift_clk;
  logic host_clk;
  logic sram_domain_clk;
  logic engine_clk;
  logic osc_clk;
  logic reference_clk;
  logic pll_core_locked;
  logic pll_engine_locked;

  logic       osc_reset;
  logic       core_reset;
  logic       engine_reset;
  logic       sram_reset;
  logic       host_reset;
  logic       core_power_reset;
  logic       engine_power_reset;
  logic       counter_reset;
  logic       event_reset;
  logic       host_power_reset;
  logic       engine_reset_bridge;
  logic       engine_reset_tables;
  logic       engine_reset_registers;
  logic       engine_reset_sram;
  logic       core_reset_engine;
  logic [7:0] rx_reset;
  logic [7:0] rx_clock_present;
  logic       sram_drain_request;
  logic       sram_drain_done;
  logic       engine_drain_request;
  logic       engine_drain_done;
  logic       power_up_osc;
  logic       pll_locked_osc;
  logic       ref_clock_present_osc;

  logic reset_request_core;
  logic reset_request_engine;
  logic reset_request_sram;
  logic reset_request_host;

  logic        sram_dq_drive_next;
  logic [35:0] sram_dq_out;
  logic [35:0] sram_dq_in;
  logic [ 1:0] mdio_drive;
  logic [ 1:0] mdio_out;

  // Clock sources
  // ref_clk enters on a PCLK ball and takes a global buffer to reach both PLLs.
  global_buffer reference_buffer (
      .clk_in (ref_clk),
      .clk_out(reference_clk)
  );

  pll_core core_pll (
      .reference   (reference_clk),
      .core_clk    (core_clk),
      .tx_shift_clk(tx_shift_clk),
      .host_clk    (host_clk),
      .sram_clk    (sram_domain_clk),
      .locked      (pll_core_locked)
  );

  pll_engine engine_pll (
      .reference (reference_clk),
      .engine_clk(engine_clk),
      .locked    (pll_engine_locked)
  );

  oscillator internal_oscillator (.osc_clk(osc_clk));

  // Resets
  clock_reset clocks (
      .osc_clk              (osc_clk),
      .ref_clk              (reference_clk),
      .core_clk             (core_clk),
      .engine_clk           (engine_clk),
      .sram_clk             (sram_domain_clk),
      .host_clk             (host_clk),
      .rx_clk               (rgmii_rxc),
      .board_reset_n        (board_reset_n),
      .pll_core_locked      (pll_core_locked),
      .pll_engine_locked    (pll_engine_locked),
      .reset_request_core   (reset_request_core),
      .reset_request_engine (reset_request_engine),
      .reset_request_sram   (reset_request_sram),
      .reset_request_host   (reset_request_host),
      .sram_drain_done      (sram_drain_done),
      .engine_drain_done    (engine_drain_done),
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
      .engine_drain_request (engine_drain_request),
      .power_up_osc         (power_up_osc),
      .pll_locked_osc       (pll_locked_osc),
      .ref_clock_present_osc(ref_clock_present_osc)
  );

  // Host port and register bus
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [ 1:0] access_status;
  logic [31:0] access_read_data;

  logic        core_bus_start;
  logic        core_bus_write;
  logic [15:0] core_bus_address;
  logic [31:0] core_bus_write_data;
  logic        core_bus_done;
  logic [31:0] core_bus_read_data;
  logic        core_bus_not_ready;
  logic        core_bus_error;

  logic        engine_bus_start;
  logic        engine_bus_write;
  logic [15:0] engine_bus_address;
  logic [31:0] engine_bus_write_data;
  logic        engine_bus_done;
  logic [31:0] engine_bus_read_data;
  logic        engine_bus_not_ready;
  logic        engine_bus_error;

  logic [3:0]      link_enable_host;
  logic [3:0]      link_bypass_host;
  logic [3:0]      engine_halt_host;
  logic [3:0]      fault_forward_host;
  logic [3:0]      relay_state;
  logic [3:0][3:0] trip_cause;
  logic            trip;
  logic            sram_clear_busy;

  logic            counter_error_engine;
  logic            engine_fault_engine;
  logic            counter_error_host;
  logic            engine_fault_host;

  logic            pll_core_locked_host;
  logic            pll_engine_locked_host;
  logic            ref_clock_present_host;
  logic            sram_clear_busy_host;
  logic [7:0]      rx_clock_present_host;
  logic [3:0]      relay_state_host;
  logic [3:0][3:0] trip_cause_host;
  logic            trip_host;

  spi_slave host_spi (
      .clk              (host_clk),
      .reset            (host_reset),
      .spi_sck          (spi_sck),
      .spi_cs_n         (spi_cs_n),
      .spi_mosi         (spi_mosi),
      .spi_miso         (spi_miso),
      .access_valid     (access_valid),
      .access_write     (access_write),
      .access_address   (access_address),
      .access_write_data(access_write_data),
      .access_done      (access_done),
      .access_status    (access_status),
      .access_read_data (access_read_data)
  );

  // Bring status into host_clk
  sync_bit #(.WIDTH(33)) host_status (
      .clk(host_clk),
      .d  ({pll_core_locked, pll_engine_locked, ref_clock_present_osc, sram_clear_busy,
            rx_clock_present, relay_state, trip_cause, trip}),
      .q  ({pll_core_locked_host, pll_engine_locked_host, ref_clock_present_host, sram_clear_busy_host,
            rx_clock_present_host, relay_state_host, trip_cause_host, trip_host})
  );

  // Bring engine events into host_clk
  // The source side resets only from power-up, because an engine reset with
  // the toggle high would show as an event.
  sync_pulse counter_error_sync (
      .source_clk       (engine_clk),
      .source_reset     (event_reset),
      .source_pulse     (counter_error_engine),
      .destination_clk  (host_clk),
      .destination_reset(host_reset),
      .destination_pulse(counter_error_host)
  );

  sync_pulse engine_fault_sync (
      .source_clk       (engine_clk),
      .source_reset     (event_reset),
      .source_pulse     (engine_fault_engine),
      .destination_clk  (host_clk),
      .destination_reset(host_reset),
      .destination_pulse(engine_fault_host)
  );

  host_registers host (
      .clk                 (host_clk),
      .reset               (host_reset),
      .power_reset         (host_power_reset),
      .access_valid        (access_valid),
      .access_write        (access_write),
      .access_address      (access_address),
      .access_write_data   (access_write_data),
      .access_done         (access_done),
      .access_status       (access_status),
      .access_read_data    (access_read_data),
      .pll_core_locked     (pll_core_locked_host),
      .pll_engine_locked   (pll_engine_locked_host),
      .ref_clock_present   (ref_clock_present_host),
      .sram_clear_busy     (sram_clear_busy_host),
      .rx_clock_present    (rx_clock_present_host),
      .relay_energized     (relay_state_host),
      .watchdog_cause      (trip_cause_host),
      .watchdog_trip       (trip_host),
      .counter_error_event (counter_error_host),
      .engine_fault_event  (engine_fault_host),
      .link_enable         (link_enable_host),
      .link_bypass         (link_bypass_host),
      .engine_halt         (engine_halt_host),
      .fault_forward       (fault_forward_host),
      .reset_request_core  (reset_request_core),
      .reset_request_engine(reset_request_engine),
      .reset_request_sram  (reset_request_sram),
      .reset_request_host  (reset_request_host),
      .phy_reset_n         (phy_reset_n),
      .host_irq_n          (host_irq_n),
      .phy_mdc             (phy_mdc),
      .mdio_out            (mdio_out),
      .mdio_drive          (mdio_drive),
      .mdio_in             (phy_mdio),
      .core_clk            (core_clk),
      .core_reset          (core_reset),
      .core_bus_start      (core_bus_start),
      .core_bus_write      (core_bus_write),
      .core_bus_address    (core_bus_address),
      .core_bus_write_data (core_bus_write_data),
      .core_bus_done       (core_bus_done),
      .core_bus_read_data  (core_bus_read_data),
      .core_bus_not_ready  (core_bus_not_ready),
      .core_bus_error      (core_bus_error),
      .engine_clk          (engine_clk),
      .engine_reset        (engine_reset_bridge),
      .engine_bus_start    (engine_bus_start),
      .engine_bus_write    (engine_bus_write),
      .engine_bus_address  (engine_bus_address),
      .engine_bus_write_data(engine_bus_write_data),
      .engine_bus_done     (engine_bus_done),
      .engine_bus_read_data(engine_bus_read_data),
      .engine_bus_not_ready(engine_bus_not_ready),
      .engine_bus_error    (engine_bus_error)
  );

  for (genvar side = 0; side < 2; side++) begin : mdio_pin
    assign phy_mdio[side] = mdio_drive[side] ? mdio_out[side] : 'z;
  end

  // Bring the host configuration into its domains
  // These bits are quasi-static. A change takes effect a few cycles later in
  // each domain, which the register map allows.
  logic [3:0] link_bypass;
  logic [3:0] fault_forward;
  logic [3:0] engine_halt;
  logic [3:0] link_enable_osc;

  sync_bit #(.WIDTH(8)) core_configuration (
      .clk(core_clk),
      .d  ({link_bypass_host, fault_forward_host}),
      .q  ({link_bypass, fault_forward})
  );

  sync_bit #(.WIDTH(4)) engine_configuration (
      .clk(engine_clk),
      .d  (engine_halt_host),
      .q  (engine_halt)
  );

  sync_bit #(.WIDTH(4)) osc_configuration (
      .clk(osc_clk),
      .d  (link_enable_host),
      .q  (link_enable_osc)
  );

  // Reset tree
  // Each link and the centre take a registered copy of their domain resets,
  // because one reset net across the die was the longest path of both core_clk
  // and engine_clk. The copies are kept apart so synthesis does not merge them,
  // and every unit of a link sees its reset at the same edge.
  // The keep attribute sits on each register itself, which is what stops the
  // merge; on the signal alone it does not.
  // A link's core_clk units take three copies, one for each MAC and one for
  // the FIFOs towards its engine, because one copy for the whole link reached
  // from the pins to the engine and limited core_clk on both grades.
  logic [3:0] core_reset_link;
  logic [3:0] core_reset_queue;
  logic [7:0] core_reset_port;
  logic [3:0] engine_reset_link;

  // Each copy holds the running state, so a flop at zero after configuration
  // means reset, as in domain_reset.
  for (genvar e = 0; e < 4; e++) begin : reset_copy
    logic       core_running;
    logic       queue_running;
    logic [1:0] port_running;
    logic       engine_running;

    initial core_running = 1'b0;
    initial queue_running = 1'b0;
    initial port_running = '0;
    initial engine_running = 1'b0;

    (* keep *) always_ff @(posedge core_clk) core_running <= !core_reset;
    (* keep *) always_ff @(posedge core_clk) queue_running <= !core_reset;
    (* keep *) always_ff @(posedge engine_clk) engine_running <= !engine_reset;

    for (genvar d = 0; d < 2; d++) begin : port_copy
      (* keep *) always_ff @(posedge core_clk) port_running[d] <= !core_reset;
    end

    assign core_reset_link[e]         = !core_running;
    assign core_reset_queue[e]        = !queue_running;
    assign core_reset_port[2*e+1:2*e] = ~port_running;
    assign engine_reset_link[e]       = !engine_running;
  end

  // Give each centre unit its own copy, because one copy spread over the
  // whole die was the longest engine_clk path.
  logic [3:0] centre_running;

  initial centre_running = '0;

  for (genvar unit = 0; unit < 4; unit++) begin : centre_copy
    (* keep *) always_ff @(posedge engine_clk) centre_running[unit] <= !engine_reset;
  end

  assign {engine_reset_sram, engine_reset_registers, engine_reset_tables, engine_reset_bridge} = ~centre_running;

  // Copy the power-level engine reset for the counters and the event crossings
  logic [1:0] power_running;

  initial power_running = '0;

  for (genvar unit = 0; unit < 2; unit++) begin : power_copy
    (* keep *) always_ff @(posedge engine_clk) power_running[unit] <= !engine_power_reset;
  end

  assign {event_reset, counter_reset} = ~power_running;

  // Per-port and per-link signals
  logic [7:0]       frame_word_valid;
  logic [7:0][31:0] frame_word;
  logic [7:0]       frame_end;
  logic [7:0][2:0]  frame_status;
  logic [7:0][10:0] frame_length;
  logic [7:0]       frame_length_agrees;

  logic [7:0]       push_valid;
  logic [7:0][31:0] push_word;
  logic [7:0]       push_last;
  logic [7:0][1:0]  push_bytes;
  logic [7:0]       push_ready;
  logic [7:0]       gap_short;
  logic [7:0]       tx_frame_done;
  logic [7:0][10:0] tx_frame_bytes;

  logic [3:0]       table_request_valid;
  logic [3:0]       table_request_ready;
  logic [3:0][3:0]  table_request_context;
  logic [3:0]       table_request_port;
  logic [3:0][2:0]  table_request_table;
  logic [3:0][15:0] table_request_key;
  logic [3:0]       table_request_police;
  logic [3:0][10:0] table_request_length;
  logic [3:0][31:0] table_request_stamp;
  logic [3:0][5:0]  table_request_seq;
  logic [3:0]       table_response_valid;
  logic [3:0][3:0]  table_response_context;
  logic [3:0][31:0] table_response_data;

  logic [3:0]       sram_request_valid;
  logic [3:0]       sram_request_ready;
  logic [3:0]       sram_request_write;
  logic [3:0][16:0] sram_request_address;
  logic [3:0][31:0] sram_request_data;
  logic [3:0][4:0]  sram_request_tag;

  logic             table_host_write;
  logic             table_host_read;
  logic [12:0]      table_host_address;
  logic [31:0]      table_host_data;
  logic             table_host_read_valid;
  logic [31:0]      table_host_read_data;
  logic             policer_host_valid;
  logic             policer_host_write;
  logic [5:0]       policer_host_address;
  logic [31:0]      policer_host_write_data;
  logic             policer_host_done;
  logic [31:0]      policer_host_read_data;
  logic [3:0]       sram_response_valid;
  logic [3:0][4:0]  sram_response_tag;
  logic [3:0][31:0] sram_response_data;
  logic [3:0]       sram_response_error;

  logic [3:0]        cs_enable;
  logic [3:0][9:0]   cs_address;
  logic [3:0][143:0] cs_data;

  logic [3:0]        counter_update_valid;
  logic [3:0][11:0]  counter_update_rule;
  logic [3:0][10:0]  counter_update_bytes;
  logic [3:0][15:0]  context_busy;
  logic [3:0][15:0]  fault_count;

  logic [3:0]        host_lock_valid;
  logic [3:0]        host_lock_ready;
  logic [3:0][1:0]   host_lock_operation;
  logic [3:0][31:0]  host_lock_value;
  logic [3:0]        host_lock_answer_valid;
  logic [3:0]        host_lock_answer_error;
  logic [3:0][31:0]  host_lock_answer_data;
  logic [3:0]        host_lock_write_done;

  logic              hash_key_write;
  logic [6:0]        hash_key_address;
  logic [31:0]       hash_key_data;

  logic              store_write;
  logic [9:0]        store_address;
  logic [143:0]      store_data;

  // Age tick and stall flags of the watchdog
  logic              age_toggle;
  logic              age_toggle_engine;
  logic              age_toggle_core;
  logic [3:0]        engine_stalled;
  logic [3:0][1:0]   direction_stalled;

  sync_bit age_toggle_engine_sync (
      .clk(engine_clk),
      .d  (age_toggle),
      .q  (age_toggle_engine)
  );

  sync_bit age_toggle_core_sync (
      .clk(core_clk),
      .d  (age_toggle),
      .q  (age_toggle_core)
  );

  // Statistics selects, driven by the core register block
  logic [3:0]       mac_stat_select;
  logic [7:0][31:0] mac_stat_value;
  logic [1:0]       link_stat_select;
  logic [7:0][31:0] buffer_stat;
  logic [3:0][31:0] dispatch_stat;

  // RGMII MACs
  for (genvar k = 0; k < 8; k++) begin : port
    logic        fifo_drop;
    logic [3:0]  stat_select;
    logic [31:0] stat_value;

    // Register the statistics select and value at the port
    // They cross the die to and from the core register block, and the block
    // waits for both registers.
    always_ff @(posedge core_clk) begin
      if (core_reset_port[k]) begin
        stat_select       <= 4'd15;
        mac_stat_value[k] <= '0;
      end else begin
        stat_select       <= mac_stat_select;
        mac_stat_value[k] <= stat_value;
      end
    end

    mac_receive mac_rx (
        .rx_clk          (rgmii_rxc[k]),
        .rx_reset        (rx_reset[k]),
        .core_clk        (core_clk),
        .core_reset      (core_reset_port[k]),
        .rgmii_rxd       (rgmii_rxd[4*k+3:4*k]),
        .rgmii_rx_ctl    (rgmii_rx_ctl[k]),
        .rx_clock_present(rx_clock_present[k]),
        .frame_word_valid(frame_word_valid[k]),
        .frame_word      (frame_word[k]),
        .frame_end       (frame_end[k]),
        .frame_status    (frame_status[k]),
        .frame_length    (frame_length[k]),
        .frame_length_agrees(frame_length_agrees[k]),
        .fifo_drop       (fifo_drop)
    );

    mac_transmit mac_tx (
        .core_clk      (core_clk),
        .core_reset    (core_reset_port[k]),
        .tx_shift_clk  (tx_shift_clk),
        .push_valid    (push_valid[k]),
        .push_word     (push_word[k]),
        .push_last     (push_last[k]),
        .push_bytes    (push_bytes[k]),
        .push_ready    (push_ready[k]),
        .gap_short     (gap_short[k]),
        .rgmii_txd     (rgmii_txd[4*k+3:4*k]),
        .rgmii_tx_ctl  (rgmii_tx_ctl[k]),
        .rgmii_txc     (rgmii_txc[k]),
        .tx_frame_done (tx_frame_done[k]),
        .tx_frame_bytes(tx_frame_bytes[k]),
        .tx_underrun   ()
    );

    mac_counters mac_stats (
        .core_clk      (core_clk),
        .core_reset    (core_reset_port[k]),
        .frame_end     (frame_end[k]),
        .frame_status  (frame_status[k]),
        .frame_length  (frame_length[k]),
        .fifo_drop     (fifo_drop),
        .tx_frame_done (tx_frame_done[k]),
        .tx_frame_bytes(tx_frame_bytes[k]),
        .stat_select   (stat_select),
        .stat_value    (stat_value)
    );
  end

  // Link slices
  for (genvar e = 0; e < 4; e++) begin : link
    logic                     header_write;
    logic [8:0]               header_address;
    logic [31:0]              header_data;
    logic                     core_desc_valid;
    logic                     core_desc_ready;
    logic [DESC_WIDTH-1:0]    core_desc_data;
    logic                     core_desc_full;
    logic                     engine_desc_fifo_valid;
    logic                     engine_desc_valid;
    logic                     engine_desc_ready;
    logic [DESC_WIDTH-1:0]    engine_desc_data;
    logic                     engine_verdict_valid;
    logic                     engine_verdict_ready;
    logic [VERDICT_WIDTH-1:0] engine_verdict_data;
    logic                     engine_verdict_full;
    logic                     core_verdict_valid;
    logic                     core_verdict_ready;
    logic [VERDICT_WIDTH-1:0] core_verdict_data;
    logic                     count_valid;
    logic [11:0]              count_rule;
    logic [10:0]              count_bytes;
    logic [4:0]               count_free;
    logic                     engine_in_reset;
    logic                     engine_idle;
    logic [1:0]               frame_waiting;
    logic [1:0]               frame_released;
    logic [15:0]              context_start;
    logic [1:0]               link_select;
    logic [1:0][31:0]         link_buffer_stat;
    logic [31:0]              link_dispatch_stat;

    // Register the statistics select and values at the link
    always_ff @(posedge core_clk) begin
      if (core_reset_link[e]) begin
        link_select                <= 2'd3;
        buffer_stat[2*e+1:2*e]     <= '0;
        dispatch_stat[e]           <= '0;
      end else begin
        link_select                <= link_stat_select;
        buffer_stat[2*e+1:2*e]     <= link_buffer_stat;
        dispatch_stat[e]           <= link_dispatch_stat;
      end
    end

    // Register the idle flag in engine_clk before it crosses, because the
    // NOR of sixteen busy flags can glitch to idle for a moment.
    logic engine_idle_source;

    always_ff @(posedge engine_clk) engine_idle_source <= ~|context_busy[e];

    // Bring the engine state into core_clk
    // The reset is taken from the link's own copy, which the engine runs on.
    // Taken from engine_reset itself, the four synchronizers were merged
    // into one, whose output crossed the die to every dispatch.
    sync_bit #(.WIDTH(2)) engine_state (
        .clk  (core_clk),
        .d    ({engine_reset_link[e], engine_idle_source}),
        .q    ({engine_in_reset, engine_idle})
    );

    port_pair ports (
        .core_clk        (core_clk),
        .core_reset      (core_reset_link[e]),
        .link_bypass     (link_bypass[e]),
        .fault_forward   (fault_forward[e]),
        .engine_in_reset (engine_in_reset),
        .engine_idle     (engine_idle),
        .frame_word_valid(frame_word_valid[2*e+1:2*e]),
        .frame_word      (frame_word[2*e+1:2*e]),
        .frame_end       (frame_end[2*e+1:2*e]),
        .frame_status    (frame_status[2*e+1:2*e]),
        .frame_length    (frame_length[2*e+1:2*e]),
        .frame_length_agrees(frame_length_agrees[2*e+1:2*e]),
        .header_write    (header_write),
        .header_address  (header_address),
        .header_data     (header_data),
        .desc_valid      (core_desc_valid),
        .desc_ready      (core_desc_ready),
        .desc_data       (core_desc_data),
        .verdict_valid   (core_verdict_valid),
        .verdict_ready   (core_verdict_ready),
        .verdict_data    (core_verdict_data),
        .count_valid     (count_valid),
        .count_rule      (count_rule),
        .count_bytes     (count_bytes),
        .count_free      (count_free),
        .push_valid      (push_valid[2*e+1:2*e]),
        .push_word       (push_word[2*e+1:2*e]),
        .push_last       (push_last[2*e+1:2*e]),
        .push_bytes      (push_bytes[2*e+1:2*e]),
        .push_ready      (push_ready[2*e+1:2*e]),
        .gap_short       (gap_short[2*e+1:2*e]),
        .tx_frame_done   (tx_frame_done[2*e+1:2*e]),
        .frame_waiting   (frame_waiting),
        .frame_released  (frame_released),
        .stat_select     (link_select),
        .buffer_stat     (link_buffer_stat),
        .dispatch_stat   (link_dispatch_stat)
    );

    // Descriptors into engine_clk
    assign core_desc_ready = ~core_desc_full;

    async_fifo #(
        .WIDTH     (DESC_WIDTH),
        .ADDR_WIDTH(4),
        .BLOCK_RAM (1'b0)
    ) descriptor_fifo (
        .write_clk   (core_clk),
        .write_reset (core_reset_queue[e]),
        .write_enable(core_desc_valid && core_desc_ready),
        .write_data  (core_desc_data),
        .write_full  (core_desc_full),
        .write_free  (),
        .read_clk    (engine_clk),
        .read_reset  (engine_reset_link[e]),
        .read_valid  (engine_desc_fifo_valid),
        .read_data   (engine_desc_data),
        .read_enable (engine_desc_valid && engine_desc_ready)
    );

    // Hold a halted engine's descriptors in the queue
    assign engine_desc_valid = engine_desc_fifo_valid && !engine_halt[e];

    // Verdicts into core_clk
    assign engine_verdict_ready = ~engine_verdict_full;

    async_fifo #(
        .WIDTH     (VERDICT_WIDTH),
        .ADDR_WIDTH(5),
        .BLOCK_RAM (1'b0)
    ) verdict_fifo (
        .write_clk   (engine_clk),
        .write_reset (engine_reset_link[e]),
        .write_enable(engine_verdict_valid && engine_verdict_ready),
        .write_data  (engine_verdict_data),
        .write_full  (engine_verdict_full),
        .write_free  (),
        .read_clk    (core_clk),
        .read_reset  (core_reset_queue[e]),
        .read_valid  (core_verdict_valid),
        .read_data   (core_verdict_data),
        .read_enable (core_verdict_valid && core_verdict_ready)
    );

    // Counts of applied verdicts into engine_clk
    // The FIFO is reset only with the rule counters and at the matching core
    // power-level reset, so the count of a verdict applied just before a core
    // or engine reset still reaches its rule. Dispatch writes only while the
    // free count shows room, so a count is never refused.
    async_fifo #(
        .WIDTH     (23),
        .ADDR_WIDTH(4),
        .BLOCK_RAM (1'b0)
    ) count_fifo (
        .write_clk   (core_clk),
        .write_reset (core_power_reset),
        .write_enable(count_valid),
        .write_data  ({count_bytes, count_rule}),
        .write_full  (),
        .write_free  (count_free),
        .read_clk    (engine_clk),
        .read_reset  (counter_reset),
        .read_valid  (counter_update_valid[e]),
        .read_data   ({counter_update_bytes[e], counter_update_rule[e]}),
        .read_enable (counter_update_valid[e])
    );

    engine #(.ENGINE(e)) engine (
        .clk                   (engine_clk),
        .reset                 (engine_reset_link[e]),
        .core_clk              (core_clk),
        .header_write          (header_write),
        .header_address        (header_address),
        .header_data           (header_data),
        .desc_valid            (engine_desc_valid),
        .desc_ready            (engine_desc_ready),
        .desc_data             (engine_desc_data),
        .verdict_valid         (engine_verdict_valid),
        .verdict_ready         (engine_verdict_ready),
        .verdict_data          (engine_verdict_data),
        .cs_address            (cs_address[e]),
        .cs_enable             (cs_enable[e]),
        .cs_data               (cs_data[e]),
        .table_request_valid   (table_request_valid[e]),
        .table_request_ready   (table_request_ready[e]),
        .table_request_context (table_request_context[e]),
        .table_request_port    (table_request_port[e]),
        .table_request_table   (table_request_table[e]),
        .table_request_key     (table_request_key[e]),
        .table_request_police  (table_request_police[e]),
        .table_request_length  (table_request_length[e]),
        .table_request_stamp   (table_request_stamp[e]),
        .table_request_seq     (table_request_seq[e]),
        .table_response_valid  (table_response_valid[e]),
        .table_response_context(table_response_context[e]),
        .table_response_data   (table_response_data[e]),
        .sram_request_valid    (sram_request_valid[e]),
        .sram_request_ready    (sram_request_ready[e]),
        .sram_request_write    (sram_request_write[e]),
        .sram_request_address  (sram_request_address[e]),
        .sram_request_data     (sram_request_data[e]),
        .sram_request_tag      (sram_request_tag[e]),
        .sram_response_valid   (sram_response_valid[e]),
        .sram_response_tag     (sram_response_tag[e]),
        .sram_response_data    (sram_response_data[e]),
        .sram_response_error   (sram_response_error[e]),
        .host_lock_valid       (host_lock_valid[e]),
        .host_lock_ready       (host_lock_ready[e]),
        .host_lock_operation   (host_lock_operation[e]),
        .host_lock_value       (host_lock_value[e]),
        .host_lock_answer_valid(host_lock_answer_valid[e]),
        .host_lock_answer_error(host_lock_answer_error[e]),
        .host_lock_answer_data (host_lock_answer_data[e]),
        .host_lock_write_done  (host_lock_write_done[e]),
        .hash_key_write        (hash_key_write),
        .hash_key_address      (hash_key_address),
        .hash_key_data         (hash_key_data),
        .context_busy          (context_busy[e]),
        .context_start         (context_start),
        .fault_count           (fault_count[e]),
        .heartbeat             (),
        .trace_grant_valid     (),
        .trace_grant_host      (),
        .trace_grant_port      (),
        .trace_grant_seq       (),
        .trace_end_valid       (),
        .trace_end_port        (),
        .trace_end_seq         (),
        .trace_end_verdict     (),
        .trace_end_rule        ()
    );

    // Ages of contexts and directions
    stall_monitor context_ages (
        .clk           (engine_clk),
        .reset         (engine_reset_link[e]),
        .age_toggle    (age_toggle_engine),
        .context_busy  (context_busy[e]),
        .context_start (context_start),
        .engine_stalled(engine_stalled[e])
    );

    direction_monitor direction_ages (
        .clk              (core_clk),
        .reset            (core_reset_link[e]),
        .age_toggle       (age_toggle_core),
        .frame_waiting    (frame_waiting),
        .frame_released   (frame_released),
        .direction_stalled(direction_stalled[e])
    );
  end

  // Control stores, store s serves engines 2s and 2s+1
  for (genvar s = 0; s < 2; s++) begin : store
    control_store #(
        .INIT_FILE(`KENEMA_CONTROL_STORE_FILE)
    ) control (
        .clk         (engine_clk),
        .a_enable    (cs_enable[2*s]),
        .a_address   (cs_address[2*s]),
        .a_data      (cs_data[2*s]),
        .host_write  (store_write),
        .host_address(store_address),
        .host_data   (store_data),
        .b_enable    (cs_enable[2*s+1]),
        .b_address   (cs_address[2*s+1]),
        .b_data      (cs_data[2*s+1])
    );
  end

  // Rule tables
  rule_tables #(
      .INIT_FILE(`KENEMA_RULES_FILE)
  ) rule_memory (
      .engine_clk            (engine_clk),
      .engine_reset          (engine_reset_tables),
      .policer_stamp_reset   (core_reset_engine),
      .table_request_valid   (table_request_valid),
      .table_request_ready   (table_request_ready),
      .table_request_context (table_request_context),
      .table_request_port    (table_request_port),
      .table_request_table   (table_request_table),
      .table_request_key     (table_request_key),
      .table_request_police  (table_request_police),
      .table_request_length  (table_request_length),
      .table_request_stamp   (table_request_stamp),
      .table_request_seq     (table_request_seq),
      .table_response_valid  (table_response_valid),
      .table_response_context(table_response_context),
      .table_response_data   (table_response_data),
      .host_write            (table_host_write),
      .host_read             (table_host_read),
      .host_address          (table_host_address),
      .host_data             (table_host_data),
      .host_read_valid       (table_host_read_valid),
      .host_read_data        (table_host_read_data),
      .policer_host_valid    (policer_host_valid),
      .policer_host_write    (policer_host_write),
      .policer_host_address  (policer_host_address),
      .policer_host_write_data(policer_host_write_data),
      .policer_host_done     (policer_host_done),
      .policer_host_read_data(policer_host_read_data),
      .police_trace_valid    (),
      .police_trace_index    (),
      .police_trace_stamp    (),
      .police_trace_length   (),
      .police_trace_pass     (),
      .police_trace_engine   (),
      .police_trace_port     (),
      .police_trace_seq      ()
  );

  // Bring the core reset into engine_clk for the policer stamps

  sync_bit core_reset_sync (
      .clk(engine_clk),
      .d  (core_reset),
      .q  (core_reset_engine)
  );

  // Rule counters
  // They restart only from power-up or a PLL lock loss, so an engine reset
  // never loses a count.
  logic         counter_host_valid;
  logic         counter_host_ready;
  logic         counter_host_clear;
  logic [11:0]  counter_host_index;
  logic         counter_host_done;
  logic [63:0]  counter_host_value;
  logic         counter_ecc_double;
  logic [11:0]  counter_ecc_double_index;
  logic [15:0]  counter_ecc_single_count;
  logic         counter_update_overflow;

  rule_counters counters (
      .clk             (engine_clk),
      .reset           (counter_reset),
      .update_valid    (counter_update_valid),
      .update_rule     (counter_update_rule),
      .update_bytes    (counter_update_bytes),
      .host_valid      (counter_host_valid),
      .host_ready      (counter_host_ready),
      .host_clear      (counter_host_clear),
      .host_index      (counter_host_index),
      .host_done       (counter_host_done),
      .host_value      (counter_host_value),
      .ecc_double      (counter_ecc_double),
      .ecc_double_index(counter_ecc_double_index),
      .ecc_single_count(counter_ecc_single_count),
      .update_overflow (counter_update_overflow)
  );

  // Register blocks of the core and engine domains
  core_registers core_bus (
      .clk             (core_clk),
      .reset           (core_reset),
      .bus_start       (core_bus_start),
      .bus_write       (core_bus_write),
      .bus_address     (core_bus_address),
      .bus_write_data  (core_bus_write_data),
      .bus_done        (core_bus_done),
      .bus_read_data   (core_bus_read_data),
      .bus_not_ready   (core_bus_not_ready),
      .bus_error       (core_bus_error),
      .mac_stat_select (mac_stat_select),
      .mac_stat_value  (mac_stat_value),
      .link_stat_select(link_stat_select),
      .buffer_stat     (buffer_stat),
      .dispatch_stat   (dispatch_stat)
  );

  engine_registers engine_bus (
      .clk                     (engine_clk),
      .reset                   (engine_reset_registers),
      .bus_start               (engine_bus_start),
      .bus_write               (engine_bus_write),
      .bus_address             (engine_bus_address),
      .bus_write_data          (engine_bus_write_data),
      .bus_done                (engine_bus_done),
      .bus_read_data           (engine_bus_read_data),
      .bus_not_ready           (engine_bus_not_ready),
      .bus_error               (engine_bus_error),
      .halt_request            (engine_halt),
      .context_busy            (context_busy),
      .fault_count             (fault_count),
      .store_write             (store_write),
      .store_address           (store_address),
      .store_data              (store_data),
      .table_host_write        (table_host_write),
      .table_host_read         (table_host_read),
      .table_host_address      (table_host_address),
      .table_host_data         (table_host_data),
      .table_host_read_valid   (table_host_read_valid),
      .table_host_read_data    (table_host_read_data),
      .counter_host_valid      (counter_host_valid),
      .counter_host_ready      (counter_host_ready),
      .counter_host_clear      (counter_host_clear),
      .counter_host_index      (counter_host_index),
      .counter_host_done       (counter_host_done),
      .counter_host_value      (counter_host_value),
      .counter_ecc_double      (counter_ecc_double),
      .counter_ecc_double_index(counter_ecc_double_index),
      .counter_ecc_single_count(counter_ecc_single_count),
      .counter_update_overflow (counter_update_overflow),
      .policer_host_valid      (policer_host_valid),
      .policer_host_write      (policer_host_write),
      .policer_host_address    (policer_host_address),
      .policer_host_write_data (policer_host_write_data),
      .policer_host_done       (policer_host_done),
      .policer_host_read_data  (policer_host_read_data),
      .host_lock_valid         (host_lock_valid),
      .host_lock_ready         (host_lock_ready),
      .host_lock_operation     (host_lock_operation),
      .host_lock_value         (host_lock_value),
      .host_lock_answer_valid  (host_lock_answer_valid),
      .host_lock_answer_error  (host_lock_answer_error),
      .host_lock_answer_data   (host_lock_answer_data),
      .host_lock_write_done    (host_lock_write_done),
      .hash_key_write          (hash_key_write),
      .hash_key_address        (hash_key_address),
      .hash_key_data           (hash_key_data),
      .counter_error_event     (counter_error_engine),
      .engine_fault_event      (engine_fault_engine)
  );

  // SRAM controller
  // The data bus is written as a conditional because yosys-slang reads a plain
  // 'z as undefined but keeps a tristate buffer that is turned off.
  logic sram_power_up;
  logic sram_clear_pending;
  logic sram_clear_request;
  logic sram_running;
  logic sram_reset_controller;

  // Copy the SRAM-domain reset beside the controller
  // The reset comes from the clock logic across the die, and its route into
  // the request FIFOs' read side was the longest sram_clk path on grade 7.
  // The copy holds the running state like the other copies, so the
  // controller enters and leaves reset one sram_clk cycle after sram_reset,
  // drain and power-up clear included.
  initial sram_running = 1'b0;

  (* keep *) always_ff @(posedge sram_domain_clk) sram_running <= !sram_reset;

  assign sram_reset_controller = !sram_running;

  // Clear the SRAM until one clear has written every word
  // Configuration marks the clear as pending, and only a clear that reaches
  // its last word takes the mark away. Every SRAM reset that ends while the
  // mark is set, from a board reset, a lock loss or the host, starts the clear
  // again from word 0. clear_busy can only fall at the last word while the
  // mark is set, because the controller reloads it from the request in reset.
  logic sram_clear_busy_previous;

  sync_bit power_up_sync (
      .clk(sram_domain_clk),
      .d  (power_up_osc),
      .q  (sram_power_up)
  );

  always_ff @(posedge sram_domain_clk) begin
    sram_clear_busy_previous <= sram_clear_busy;
    if (sram_power_up) sram_clear_pending <= 1'b1;
    else if (sram_clear_busy_previous && !sram_clear_busy) sram_clear_pending <= 1'b0;
  end

  assign sram_clear_request = SRAM_CLEAR && sram_clear_pending;

  sram_controller #(.TAG_WIDTH(5)) flow_memory (
      .engine_clk          (engine_clk),
      .engine_reset        (engine_reset_sram),
      .sram_clk            (sram_domain_clk),
      .sram_reset          (sram_reset_controller),
      .sram_request_valid  (sram_request_valid),
      .sram_request_ready  (sram_request_ready),
      .sram_request_write  (sram_request_write),
      .sram_request_address(sram_request_address),
      .sram_request_data   (sram_request_data),
      .sram_request_tag    (sram_request_tag),
      .sram_response_valid (sram_response_valid),
      .sram_response_tag   (sram_response_tag),
      .sram_response_data  (sram_response_data),
      .sram_response_error (sram_response_error),
      .sram_drain_request  (sram_drain_request),
      .sram_drain_done     (sram_drain_done),
      .engine_drain_request(engine_drain_request),
      .engine_drain_done   (engine_drain_done),
      .sram_clear_request  (sram_clear_request),
      .sram_clear_busy     (sram_clear_busy),
      .host_request_valid  (1'b0),
      .sram_addr           (sram_addr),
      .sram_dq_out         (sram_dq_out),
      .sram_dq_drive_next  (sram_dq_drive_next),
      .sram_dq_in          (sram_dq_in),
      .sram_bw_n           (sram_bw_n),
      .sram_ce_n           (sram_ce_n),
      .sram_we_n           (sram_we_n),
      .sram_adv_ld_n       (sram_adv_ld_n),
      .sram_oe_n           (sram_oe_n)
  );

  // Reset the pads with the controller's copy
  // A pad's output and tristate registers sit in one IOLOGIC, which has a
  // single set and reset input.
  tristate_pad #(
      .WIDTH(36)
  ) sram_data_pads (
      .clk       (sram_domain_clk),
      .reset     (sram_reset_controller),
      .drive_next(sram_dq_drive_next),
      .out       (sram_dq_out),
      .in        (sram_dq_in),
      .pad       (sram_dq)
  );

  sram_clock_out sram_clock (
      .clk(sram_domain_clk),
      .pad(sram_clk)
  );

  // Watchdog and relays
  logic [3:0]      engine_stalled_osc;
  logic [3:0][1:0] direction_stalled_osc;

  sync_bit #(.WIDTH(12)) stall_sync (
      .clk(osc_clk),
      .d  ({engine_stalled, direction_stalled}),
      .q  ({engine_stalled_osc, direction_stalled_osc})
  );

  watchdog relay_watchdog (
      .clk                  (osc_clk),
      .reset                (osc_reset),
      .pll_locked_osc       (pll_locked_osc),
      .ref_clock_present_osc(ref_clock_present_osc),
      .engine_stalled       (engine_stalled_osc),
      .direction_stalled    (direction_stalled_osc),
      .link_enable          (link_enable_osc),
      .age_toggle           (age_toggle),
      .relay_drive          (relay_state),
      .fault_n              (fault_n),
      .trip_cause           (trip_cause),
      .trip                 (trip)
  );

  assign relay_drive = relay_state;

endmodule

// Clocks and resets

module clock_reset #(
    parameter int POWER_UP_CYCLES      = 16,
    parameter int LOCK_STEADY_CYCLES   = 64,
    parameter int HOLD_CYCLES          = 16,
    parameter int DRAIN_TIMEOUT_CYCLES = 64,
    parameter int RX_TIMEOUT_CYCLES    = 256,
    parameter int RX_STEADY_TOGGLES    = 64,
    parameter int REF_TIMEOUT_CYCLES   = 16,
    parameter int REF_STEADY_TOGGLES   = 8
) (
    input  logic       osc_clk,
    input  logic       ref_clk,
    input  logic       core_clk,
    input  logic       engine_clk,
    input  logic       sram_clk,
    input  logic       host_clk,
    input  logic [7:0] rx_clk,
    input  logic       board_reset_n,
    input  logic       pll_core_locked,
    input  logic       pll_engine_locked,
    input  logic       reset_request_core,
    input  logic       reset_request_engine,
    input  logic       reset_request_sram,
    input  logic       reset_request_host,
    input  logic       sram_drain_done,
    input  logic       engine_drain_done,
    output logic       osc_reset,
    output logic       core_reset,
    output logic       engine_reset,
    output logic       sram_reset,
    output logic       host_reset,
    output logic       core_power_reset,
    output logic       engine_power_reset,
    output logic       host_power_reset,
    output logic [7:0] rx_reset,
    output logic [7:0] rx_clock_present,
    output logic       sram_drain_request,
    output logic       engine_drain_request,
    output logic       power_up_osc,
    output logic       pll_locked_osc,
    output logic       ref_clock_present_osc
);

  localparam int POWER_WIDTH = $clog2(POWER_UP_CYCLES + 1);
  localparam int LOCK_WIDTH  = $clog2(LOCK_STEADY_CYCLES + 1);

  logic power_on_reset;
  logic [POWER_WIDTH-1:0] power_count;
  logic osc_running;

  logic [1:0] board_sync;
  logic [1:0] core_lock_sync;
  logic [1:0] engine_lock_sync;
  logic both_locked;
  logic [LOCK_WIDTH-1:0] lock_count;
  logic pll_domains_up;
  logic cold;
  logic first_start;

  logic monitor_reset;

  // Power-on reset
  power_on configuration (
      .clk  (osc_clk),
      .reset(power_on_reset)
  );

  // Hold the oscillator domain for POWER_UP_CYCLES after configuration
  // Reset is the else branch here and below, which is also the branch a
  // four-state simulator takes on an unknown condition.
  always_ff @(posedge osc_clk) begin
    if (!power_on_reset) begin
      if (power_count != POWER_WIDTH'(POWER_UP_CYCLES)) power_count <= power_count + 1'b1;
      else osc_running <= 1'b1;
    end else begin
      power_count <= '0;
      osc_running <= 1'b0;
    end
  end

  assign osc_reset    = ~osc_running;
  assign power_up_osc = first_start;

  // Bring the board reset and the lock outputs into the oscillator clock
  always_ff @(posedge osc_clk) begin
    board_sync       <= {board_sync[0], board_reset_n};
    core_lock_sync   <= {core_lock_sync[0], pll_core_locked};
    engine_lock_sync <= {engine_lock_sync[0], pll_engine_locked};
  end

  assign both_locked = core_lock_sync[1] && engine_lock_sync[1];

  // Qualify lock and board reset before the PLL domains run
  // cold marks a start from power-up or board reset and holds the receive clock
  // monitors. first_start marks the start from power-up alone, when the SRAM
  // domain has nothing to drain.
  always_ff @(posedge osc_clk) begin
    if (!osc_reset) begin
      pll_locked_osc <= both_locked;
      if (!board_sync[1]) cold <= 1'b1;
      if (both_locked && board_sync[1]) begin
        if (lock_count != LOCK_WIDTH'(LOCK_STEADY_CYCLES)) begin
          lock_count <= lock_count + 1'b1;
        end else begin
          pll_domains_up <= 1'b1;
          cold           <= 1'b0;
          first_start    <= 1'b0;
        end
      end else begin
        lock_count     <= '0;
        pll_domains_up <= 1'b0;
      end
    end else begin
      lock_count     <= '0;
      pll_domains_up <= 1'b0;
      pll_locked_osc <= 1'b0;
      cold           <= 1'b1;
      first_start    <= 1'b1;
    end
  end

  // Reference presence for the watchdog
  clock_monitor #(
      .TIMEOUT_CYCLES(REF_TIMEOUT_CYCLES),
      .STEADY_TOGGLES(REF_STEADY_TOGGLES)
  ) reference_monitor (
      .watched_clk(ref_clk),
      .clk        (osc_clk),
      .reset      (osc_reset),
      .present    (ref_clock_present_osc)
  );

  // PLL domains
  domain_reset #(
      .HOLD_CYCLES(HOLD_CYCLES)
  ) core_domain (
      .clk    (core_clk),
      .enable (pll_domains_up),
      .request(reset_request_core),
      .reset  (core_reset)
  );

  // Drain the engines' SRAM requests before an engine reset
  // A core reset takes the engine domain with it, so no context outlives its
  // frame. The drain runs in sram_clk and performs every queued request, so
  // posted flow writes are never lost.
  logic engine_gate;
  logic engine_request;

  // Register the OR of the two requests before it crosses into sram_clk,
  // because the OR of two registers can glitch when one falls as the other rises.
  always_ff @(posedge host_clk) engine_request <= reset_request_engine || reset_request_core;

  drained_reset #(
      .HOLD_CYCLES         (HOLD_CYCLES),
      .DRAIN_TIMEOUT_CYCLES(2 * DRAIN_TIMEOUT_CYCLES)
  ) engine_drain (
      .clk          (sram_clk),
      .hard         (first_start),
      .enable       (pll_domains_up),
      .request      (engine_request),
      .drain_done   (engine_drain_done),
      .drain_request(engine_drain_request),
      .reset        (engine_gate)
  );

  domain_reset #(
      .HOLD_CYCLES(HOLD_CYCLES)
  ) engine_domain (
      .clk    (engine_clk),
      .enable (pll_domains_up),
      .request(engine_gate),
      .reset  (engine_reset)
  );

  domain_reset #(
      .HOLD_CYCLES(HOLD_CYCLES)
  ) host_domain (
      .clk    (host_clk),
      .enable (pll_domains_up),
      .request(reset_request_host),
      .reset  (host_reset)
  );

  // Resets of state kept across host requests
  // The rule counters with their count FIFOs and the host configuration
  // registers restart only from power-up, board reset or a PLL lock loss,
  // never from a domain reset that the host asks for.
  domain_reset #(
      .HOLD_CYCLES(HOLD_CYCLES)
  ) core_power_domain (
      .clk    (core_clk),
      .enable (pll_domains_up),
      .request(1'b0),
      .reset  (core_power_reset)
  );

  domain_reset #(
      .HOLD_CYCLES(HOLD_CYCLES)
  ) engine_power_domain (
      .clk    (engine_clk),
      .enable (pll_domains_up),
      .request(1'b0),
      .reset  (engine_power_reset)
  );

  domain_reset #(
      .HOLD_CYCLES(HOLD_CYCLES)
  ) host_power_domain (
      .clk    (host_clk),
      .enable (pll_domains_up),
      .request(1'b0),
      .reset  (host_power_reset)
  );

  drained_reset #(
      .HOLD_CYCLES         (HOLD_CYCLES),
      .DRAIN_TIMEOUT_CYCLES(DRAIN_TIMEOUT_CYCLES)
  ) sram_domain (
      .clk          (sram_clk),
      .hard         (first_start),
      .enable       (pll_domains_up),
      .request      (reset_request_sram),
      .drain_done   (sram_drain_done),
      .drain_request(sram_drain_request),
      .reset        (sram_reset)
  );

  // Receive clock monitors
  // These restart only from power-up or board reset. A host reset of the core
  // domain or a PLL lock loss leaves the receive domains alone.
  domain_reset #(
      .HOLD_CYCLES(HOLD_CYCLES)
  ) monitor_domain (
      .clk    (core_clk),
      .enable (~cold),
      .request(1'b0),
      .reset  (monitor_reset)
  );

  for (genvar port = 0; port < 8; port++) begin : receive
    clock_monitor #(
        .TIMEOUT_CYCLES(RX_TIMEOUT_CYCLES),
        .STEADY_TOGGLES(RX_STEADY_TOGGLES)
    ) monitor (
        .watched_clk(rx_clk[port]),
        .clk        (core_clk),
        .reset      (monitor_reset),
        .present    (rx_clock_present[port])
    );

    // cold is taken from the oscillator domain as well, so a receive domain
    // still restarts when core_clk is not running.
    domain_reset #(
        .HOLD_CYCLES(HOLD_CYCLES)
    ) rx_domain (
        .clk    (rx_clk[port]),
        .enable (rx_clock_present[port]),
        .request(cold),
        .reset  (rx_reset[port])
    );
  end

endmodule

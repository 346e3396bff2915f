// Four-state run of the top level

`timescale 1ns / 1ps

module tb_four_state;

  localparam real REF_HALF_NS      = 20.0;
  localparam real RX_HALF_NS       = 4.0;
  localparam real BOARD_RESET_NS   = 2000.0;
  localparam real RELEASE_LIMIT_NS = 200000.0;
  localparam real WINDOW_NS        = 5000.0;
  localparam int  OUTPUTS          = 18;
  localparam int  RESETS           = 13;

  int passed = 0;
  int failed = 0;

  // Board inputs
  logic        ref_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  logic [ 7:0] rgmii_rxc = '0;
  logic [31:0] rgmii_rxd = '0;
  logic [ 7:0] rgmii_rx_ctl = '0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;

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
  wire         spi_miso;
  wire         host_irq_n;
  wire  [ 3:0] relay_drive;
  wire         fault_n;

  kenema_acl_top #(
      .SRAM_CLEAR(1'b0)
  ) dut (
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

  // Clocks
  always #(REF_HALF_NS) ref_clk = ~ref_clk;

  // Start the receive clocks off the core_clk edges, as on a board. Edges that
  // coincide in simulation add a core_clk cycle to every toggle that the
  // presence monitor counts.
  for (genvar port = 0; port < 8; port++) begin : receive_clock
    initial begin
      #(0.25 + 0.45 * port);
      forever #(RX_HALF_NS) rgmii_rxc[port] = ~rgmii_rxc[port];
    end
  end

  // Bus pulls
  // The pulls are switched off while the design drives its bus, because a
  // pull that stayed on would turn a Z from the design into a valid level.
  assign (weak0, weak1) sram_dq  = &dut.sram_data_pads.driving === 1'b1 ? 'z : '0;
  assign (weak0, weak1) phy_mdio[0] = dut.mdio_drive[0] === 1'b1 ? 1'bz : 1'b1;
  assign (weak0, weak1) phy_mdio[1] = dut.mdio_drive[1] === 1'b1 ? 1'bz : 1'b1;

  // Outputs under check
  string output_name[OUTPUTS] = '{
      "rgmii_txc", "rgmii_txd", "rgmii_tx_ctl", "phy_mdc", "phy_reset_n", "sram_clk",
      "sram_addr", "sram_bw_n", "sram_ce_n", "sram_we_n", "sram_adv_ld_n", "sram_oe_n",
      "spi_miso", "host_irq_n", "relay_drive", "fault_n", "sram_dq", "phy_mdio"
  };

  wire [35:0] output_value[OUTPUTS];
  wire [OUTPUTS-1:0] output_driven;

  assign output_value[0]  = rgmii_txc;
  assign output_value[1]  = rgmii_txd;
  assign output_value[2]  = rgmii_tx_ctl;
  assign output_value[3]  = phy_mdc;
  assign output_value[4]  = phy_reset_n;
  assign output_value[5]  = sram_clk;
  assign output_value[6]  = sram_addr;
  assign output_value[7]  = sram_bw_n;
  assign output_value[8]  = sram_ce_n;
  assign output_value[9]  = sram_we_n;
  assign output_value[10] = sram_adv_ld_n;
  assign output_value[11] = sram_oe_n;
  assign output_value[12] = spi_miso;
  assign output_value[13] = host_irq_n;
  assign output_value[14] = relay_drive;
  assign output_value[15] = fault_n;
  assign output_value[16] = sram_dq;
  assign output_value[17] = phy_mdio;

  // An unknown drive enable counts as an unknown bus
  assign output_driven = {|dut.mdio_drive, |dut.sram_data_pads.driving, 16'hffff};

  // Domain resets
  string reset_name[RESETS] = '{
      "core_reset", "engine_reset", "sram_reset", "host_reset", "osc_reset",
      "rx_reset[0]", "rx_reset[1]", "rx_reset[2]", "rx_reset[3]",
      "rx_reset[4]", "rx_reset[5]", "rx_reset[6]", "rx_reset[7]"
  };

  wire [RESETS-1:0] domain_reset = {
      dut.clocks.rx_reset,
      dut.clocks.osc_reset,
      dut.clocks.host_reset,
      dut.clocks.sram_reset,
      dut.clocks.engine_reset,
      dut.clocks.core_reset
  };

  // Watch the resets for unknowns once they are known
  bit      [RESETS-1:0] reset_known = '0;
  bit      [RESETS-1:0] reset_released = '0;
  bit      [RESETS-1:0] reset_lost = '0;
  int                   reset_unknown[RESETS];
  realtime              reset_unknown_time[RESETS];

  initial foreach (reset_unknown[i]) reset_unknown[i] = 0;

  always @(domain_reset) begin
    for (int i = 0; i < RESETS; i++) begin
      if (domain_reset[i] === 1'b0 || domain_reset[i] === 1'b1) begin
        reset_known[i] = 1'b1;
        reset_lost[i]  = 1'b0;
        if (domain_reset[i] === 1'b0 && !reset_released[i]) begin
          reset_released[i] = 1'b1;
          $display("tb: %0s released at %t", reset_name[i], $realtime);
        end
      end else if (reset_known[i] && !reset_lost[i]) begin
        reset_lost[i] = 1'b1;
        if (reset_unknown[i] == 0) reset_unknown_time[i] = $realtime;
        $display("tb: %0s unknown (%b) at %t", reset_name[i], domain_reset[i], $realtime);
        reset_unknown[i]++;
      end
    end
  end

  // Check the outputs on both edges of core_clk
  bit checking = 1'b0;
  int check_edges = 0;
  int output_unknown[OUTPUTS];
  int output_driven_edges[OUTPUTS];

  initial begin
    foreach (output_unknown[i]) output_unknown[i] = 0;
    foreach (output_driven_edges[i]) output_driven_edges[i] = 0;
  end

  always @(dut.core_clk) begin
    if (checking) begin
      check_edges++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (output_driven[i] === 1'b1) output_driven_edges[i]++;
        if (output_driven[i] !== 1'b0
            && (output_driven[i] !== 1'b1 || ^output_value[i] === 1'bx)) begin
          if (output_unknown[i] == 0)
            $display("tb: %0s unknown at %t, value %b, drive %b",
                     output_name[i], $realtime, output_value[i], output_driven[i]);
          output_unknown[i]++;
        end
      end
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("tb: FAIL %0s", what);
    end
  endtask

  // Test sequence
  bit released = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("tb: board reset held for %0.0f ns", BOARD_RESET_NS);
    #(BOARD_RESET_NS);
    board_reset_n = 1'b1;

    // Wait for every domain reset to fall
    fork
      begin
        wait (domain_reset === '0);
        released = 1'b1;
      end
      #(RELEASE_LIMIT_NS);
    join_any
    disable fork;

    if (released) begin
      $display("tb: every domain reset released at %t", $realtime);
    end else begin
      for (int i = 0; i < RESETS; i++)
        if (domain_reset[i] !== 1'b0)
          $display("tb: %0s still %b at %t", reset_name[i], domain_reset[i], $realtime);
    end
    check(released, $sformatf("domain resets released within %0.0f ns", RELEASE_LIMIT_NS));

    // Sample the outputs
    if (released) begin
      $display("tb: checking %0d outputs on every core_clk edge for %0.0f ns", OUTPUTS, WINDOW_NS);
      checking = 1'b1;
      #(WINDOW_NS);
      checking = 1'b0;
      $display("tb: %0d core_clk edges checked", check_edges);
      for (int i = 0; i < OUTPUTS; i++)
        if (output_driven_edges[i] != check_edges)
          $display("tb: %0s driven on %0d of %0d edges", output_name[i], output_driven_edges[i], check_edges);
    end

    // Results
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!released) check(1'b0, {output_name[i], " not checked, resets held"});
      else if (check_edges == 0) check(1'b0, {output_name[i], " not checked, core_clk stopped"});
      else
        check(output_unknown[i] == 0,
              $sformatf("%0s unknown on %0d of %0d edges", output_name[i], output_unknown[i], check_edges));
    end

    for (int i = 0; i < RESETS; i++) begin
      if (!reset_known[i]) check(1'b0, {reset_name[i], " never known"});
      else
        check(reset_unknown[i] == 0,
              $sformatf("%0s unknown %0d times after it was known, first at %t",
                        reset_name[i], reset_unknown[i], reset_unknown_time[i]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state run failed");
    $finish;
  end

endmodule

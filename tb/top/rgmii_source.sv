// RGMII receive driver

`timescale 1ns / 1ps

module rgmii_source #(
    parameter int PORT = 0
) (
    output logic       rxc,
    output logic [3:0] rxd,
    output logic       rx_ctl
);

  import top_tb_pkg::*;

  real half_ns;
  real edge_ps;
  int  code;

  // Wait for the next quarter period
  // The wait aims at the ideal edge time kept in real picoseconds, because
  // rounding each 2 ns step to the 1 ps time step would lose any offset below
  // 250 ppm.
  task automatic quarter();
    edge_ps += half_ns * 500.0;
    #((edge_ps - now_ps()) / 1000.0);
  endtask

  // The PHY delays RXC by a quarter period, so each nibble changes halfway
  // between two clock edges and the edge falls in the middle of its eye.
  initial begin
    rxc    = 1'b0;
    rxd    = '0;
    rx_ctl = 1'b0;
    #(0.37 + 1.13 * PORT);
    edge_ps = now_ps();
    forever begin
      code = tb_rx_byte(PORT, now_ps(), half_ns);

      // Hold the clock low while the port is stopped
      if (code[10]) begin
        while (tb_rx_stopped(PORT) != 0) #10;
        edge_ps = now_ps();
        continue;
      end

      // Send the low nibble with RX_DV, then the high nibble with RX_DV xor RX_ER
      rxd    = code[3:0];
      rx_ctl = code[8];
      quarter();
      rxc = 1'b1;
      quarter();
      rxd    = code[7:4];
      rx_ctl = code[8] ^ code[9];
      quarter();
      rxc = 1'b0;
      quarter();
    end
  end

endmodule

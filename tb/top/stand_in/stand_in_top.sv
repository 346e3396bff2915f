// Behavioural stand-in for kenema_acl_top

`timescale 1ns / 1ps

package stand_in_pkg;
  import "DPI-C" function int si_open(input string rules, input string sram, input string fault);
  import "DPI-C" function void si_rx(input int port, input int valid, input int error, input int value,
                                     input int in_reset, input longint now_ps);
  import "DPI-C" function int si_mac(input int port, input int present, input int core_reset, input longint now_ps,
                                     output int word, output int status, output int length);
  import "DPI-C" function int si_stat(input int port, input int select);
  import "DPI-C" function int si_engine(input int engine, input int engine_reset, input longint now_ps,
                                        output int grant_port, output int grant_seq, output int end_port,
                                        output int end_seq, output int verdict, output int rule, output int bytes);
  import "DPI-C" function int si_tx(input int port, input int core_reset, input longint now_ps);
  import "DPI-C" function int si_tx_error(input int port);
  import "DPI-C" function int si_sram(input int drain, input int in_reset, input longint now_ps,
                                      output int address, output longint data, output int drain_done);
  import "DPI-C" function int si_sram_contention();
  import "DPI-C" function int si_sram_burst();
  import "DPI-C" function void si_sram_data(input longint value, input longint now_ps);
  import "DPI-C" function int si_police(input longint now_ps, output int index, output int stamp, output int length,
                                        output int pass, output int engine, output int port, output int seq);
  import "DPI-C" function int si_counter(input int address);
  import "DPI-C" function int si_hash_key(input int word);
  import "DPI-C" function int si_policer(input int address);
  import "DPI-C" function void si_counter_word(input int word, output int word0, output int word1, output int word2,
                                               output int word3, output int word4);
  import "DPI-C" function void si_control(input int control, input int program_replaced);
  import "DPI-C" function void si_policer_write(input int address, input int data);

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction
endpackage

module stand_in_mac #(
    parameter int PORT = 0
) (
    input  logic        rxc,
    input  logic [ 3:0] rxd,
    input  logic        rx_ctl,
    input  logic        rx_reset,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        present,
    output logic        frame_word_valid,
    output logic [31:0] frame_word,
    output logic        frame_end,
    output logic [ 2:0] frame_status,
    output logic [10:0] frame_length
);

  import stand_in_pkg::*;

  logic [4:0] rise;
  logic [4:0] fall;
  int         result;
  int         word;
  int         status;
  int         length;

  ddr_input #(
      .WIDTH(5)
  ) cells (
      .clk   (rxc),
      .pad   ({rx_ctl, rxd}),
      .q_rise(rise),
      .q_fall(fall)
  );

  always @(posedge rxc)
    si_rx(PORT, {31'd0, rise[4]}, {31'd0, rise[4] ^ fall[4]}, {24'd0, fall[3:0], rise[3:0]}, {31'd0, rx_reset},
          now_ps());

  always @(posedge core_clk) begin
    result           = si_mac(PORT, {31'd0, present}, {31'd0, core_reset}, now_ps(), word, status, length);
    frame_word_valid <= result == 1;
    frame_word       <= word;
    frame_end        <= result == 2;
    frame_status     <= status[2:0];
    frame_length     <= length[10:0];
  end

endmodule

module stand_in_stats #(
    parameter int PORT = 0
) (
    input  logic [ 3:0] stat_select,
    output logic [31:0] stat_value
);

  import stand_in_pkg::*;

  always_comb stat_value = si_stat(PORT, {28'd0, stat_select});

endmodule

module stand_in_engine #(
    parameter int ENGINE = 0
) (
    input  logic        clk,
    input  logic        reset,
    output logic        trace_grant_valid,
    output logic        trace_grant_host,
    output logic        trace_grant_port,
    output logic [ 5:0] trace_grant_seq,
    output logic        trace_end_valid,
    output logic        trace_end_port,
    output logic [ 5:0] trace_end_seq,
    output logic [ 1:0] trace_end_verdict,
    output logic [11:0] trace_end_rule,
    output logic        counter_valid,
    output logic [11:0] counter_rule,
    output logic [10:0] counter_bytes
);

  import stand_in_pkg::*;

  int events;
  int bytes;

  // The model's key, where the design keeps its tables
  stand_in_hash hash ();

  // No age inputs, because the stand-in's watchdog has no stall inputs
  logic [15:0] context_busy = '0;
  logic [15:0] context_start = '0;
  int grant_port;
  int grant_seq;
  int end_port;
  int end_seq;
  int verdict;
  int rule;

  always @(posedge clk) begin
    events            = si_engine(ENGINE, {31'd0, reset}, now_ps(), grant_port, grant_seq, end_port, end_seq,
                                  verdict, rule, bytes);
    trace_grant_valid <= events[0];
    trace_grant_host  <= 1'b0;
    trace_grant_port  <= grant_port[0];
    trace_grant_seq   <= grant_seq[5:0];
    trace_end_valid   <= events[1];
    trace_end_port    <= end_port[0];
    trace_end_seq     <= end_seq[5:0];
    trace_end_verdict <= verdict[1:0];
    trace_end_rule    <= rule[11:0];
    counter_valid     <= events[1] && verdict != 2;
    counter_rule      <= rule[11:0];
    counter_bytes     <= bytes[10:0];
  end

endmodule

module stand_in_transmit #(
    parameter int PORT = 0
) (
    input  logic       core_clk,
    input  logic       tx_shift_clk,
    input  logic       core_reset,
    output logic       txc,
    output logic [3:0] txd,
    output logic       tx_ctl
);

  import stand_in_pkg::*;

  int         code;
  logic [7:0] value = '0;
  logic       enable = 1'b0;
  logic       error = 1'b0;

  always @(posedge core_clk) begin
    code   = si_tx(PORT, {31'd0, core_reset}, now_ps());
    value  <= code[7:0];
    enable <= code[8];
    error  <= code[8] && si_tx_error(PORT) != 0;
  end

  ddr_output #(
      .WIDTH(5)
  ) data (
      .clk   (core_clk),
      .d_rise({enable, value[3:0]}),
      .d_fall({enable ^ error, value[7:4]}),
      .pad   ({tx_ctl, txd})
  );

  ddr_output #(
      .WIDTH(1)
  ) clock (
      .clk   (tx_shift_clk),
      .d_rise(1'b1),
      .d_fall(1'b0),
      .pad   (txc)
  );

endmodule

module stand_in_policer (
    input  logic        clk,
    output logic        police_trace_valid,
    output logic [ 3:0] police_trace_index,
    output logic [31:0] police_trace_stamp,
    output logic [10:0] police_trace_length,
    output logic        police_trace_pass,
    output logic [ 1:0] police_trace_engine,
    output logic        police_trace_port,
    output logic [ 5:0] police_trace_seq
);

  import stand_in_pkg::*;

  int valid;
  int index;
  int stamp;
  int length;
  int pass;
  int engine;
  int port;
  int seq;

  always @(posedge clk) begin
    valid               = si_police(now_ps(), index, stamp, length, pass, engine, port, seq);
    police_trace_valid  <= valid != 0;
    police_trace_index  <= index[3:0];
    police_trace_stamp  <= stamp;
    police_trace_length <= length[10:0];
    police_trace_pass   <= pass[0];
    police_trace_engine <= engine[1:0];
    police_trace_port   <= port[0];
    police_trace_seq    <= seq[5:0];
  end

endmodule

module stand_in_counters (
    input  logic             clk,
    input  logic             reset,
    input  logic [3:0]       update_valid,
    input  logic [3:0][11:0] update_rule,
    input  logic [3:0][10:0] update_bytes
);

  import stand_in_pkg::*;

  logic [143:0] memory[0:2047];
  int           words[5];

  initial for (int word = 0; word < 2048; word++) memory[word] = '0;

  // Refresh the word of each rule counted in the cycle before
  always @(posedge clk)
    for (int engine = 0; engine < 4; engine++)
      if (update_valid[engine]) begin
        si_counter_word({21'd0, update_rule[engine][10:0]}, words[0], words[1], words[2], words[3], words[4]);
        memory[update_rule[engine][10:0]] <= {words[4][15:0], words[3], words[2], words[1], words[0]};
      end

endmodule

module stand_in_hash ();

  import stand_in_pkg::*;

  for (genvar n = 0; n < 8; n++) begin : tables
    logic [31:0] entries[16];

    initial for (int i = 0; i < 16; i++) entries[i] = si_hash_key(16 * n + i);
  end

endmodule

module stand_in_ports ();
  logic [1:0] resolve_valid = '0;
  logic [1:0] frame_waiting = '0;
  logic [1:0] frame_released = '0;
endmodule

module stand_in_memory #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 1024
) ();
  logic [WIDTH-1:0] words[0:DEPTH-1];
endmodule

module stand_in_top (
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

  import stand_in_pkg::*;

  logic       core_clk;
  logic       tx_shift_clk;
  logic       host_clk;
  logic       sram_domain_clk;
  logic       engine_clk;
  logic       osc_clk;
  logic       pll_core_locked;
  logic       pll_engine_locked;
  logic       osc_reset;
  logic       core_reset;
  logic       engine_reset;
  logic       sram_reset;
  logic       host_reset;
  logic [7:0] rx_reset;
  logic [7:0] rx_clock_present;
  logic       sram_drain_request;
  logic       sram_drain_done = 1'b0;
  logic       pll_locked_osc;
  logic       ref_clock_present_osc;

  // Clocks and resets, as in the design
  pll_core core_pll (
      .reference   (ref_clk),
      .core_clk    (core_clk),
      .tx_shift_clk(tx_shift_clk),
      .host_clk    (host_clk),
      .sram_clk    (sram_domain_clk),
      .locked      (pll_core_locked)
  );

  pll_engine engine_pll (
      .reference (ref_clk),
      .engine_clk(engine_clk),
      .locked    (pll_engine_locked)
  );

  oscillator internal_oscillator (.osc_clk(osc_clk));

  clock_reset clocks (
      .osc_clk              (osc_clk),
      .ref_clk              (ref_clk),
      .core_clk             (core_clk),
      .engine_clk           (engine_clk),
      .sram_clk             (sram_domain_clk),
      .host_clk             (host_clk),
      .rx_clk               (rgmii_rxc),
      .board_reset_n        (board_reset_n),
      .pll_core_locked      (pll_core_locked),
      .pll_engine_locked    (pll_engine_locked),
      .reset_request_core   (control[12]),
      .reset_request_engine (control[13]),
      .reset_request_sram   (control[14]),
      .reset_request_host   (control[15]),
      .sram_drain_done      (sram_drain_done),
      .osc_reset            (osc_reset),
      .core_reset           (core_reset),
      .engine_reset         (engine_reset),
      .sram_reset           (sram_reset),
      .host_reset           (host_reset),
      .rx_reset             (rx_reset),
      .rx_clock_present     (rx_clock_present),
      .sram_drain_request   (sram_drain_request),
      .pll_locked_osc       (pll_locked_osc),
      .ref_clock_present_osc(ref_clock_present_osc)
  );

  // Open the shadow model
  string rules = "build/kasm/rules/default/rules.hex";
  string sram_image = "build/kasm/rules/default/sram.hex";
  string fault = "";

  initial begin
    void'($value$plusargs("rules=%s", rules));
    void'($value$plusargs("sram=%s", sram_image));
    void'($value$plusargs("stand_in_fault=%s", fault));
    if (si_open(rules, sram_image, fault) != 0) $fatal(1, "stand-in: cannot open the model");
  end

  // Ports
  for (genvar k = 0; k < 8; k++) begin : port
    stand_in_mac #(
        .PORT(k)
    ) mac_rx (
        .rxc             (rgmii_rxc[k]),
        .rxd             (rgmii_rxd[4*k+:4]),
        .rx_ctl          (rgmii_rx_ctl[k]),
        .rx_reset        (rx_reset[k]),
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .present         (rx_clock_present[k]),
        .frame_word_valid(),
        .frame_word      (),
        .frame_end       (),
        .frame_status    (),
        .frame_length    ()
    );

    stand_in_stats #(
        .PORT(k)
    ) mac_stats (
        .stat_select(4'd0),
        .stat_value ()
    );

    stand_in_transmit #(
        .PORT(k)
    ) transmit (
        .core_clk    (core_clk),
        .tx_shift_clk(tx_shift_clk),
        .core_reset  (core_reset),
        .txc         (rgmii_txc[k]),
        .txd         (rgmii_txd[4*k+:4]),
        .tx_ctl      (rgmii_tx_ctl[k])
    );
  end

  // Engines and their counter updates
  logic [3:0]       update_valid;
  logic [3:0][11:0] update_rule;
  logic [3:0][10:0] update_bytes;

  stand_in_counters counters (
      .clk         (engine_clk),
      .reset       (engine_reset),
      .update_valid(update_valid),
      .update_rule (update_rule),
      .update_bytes(update_bytes)
  );

  for (genvar e = 0; e < 4; e++) begin : link
    stand_in_ports ports ();

    stand_in_engine #(
        .ENGINE(e)
    ) engine (
        .clk              (engine_clk),
        .reset            (engine_reset),
        .trace_grant_valid(),
        .trace_grant_host (),
        .trace_grant_port (),
        .trace_grant_seq  (),
        .trace_end_valid  (),
        .trace_end_port   (),
        .trace_end_seq    (),
        .trace_end_verdict(),
        .trace_end_rule   (),
        .counter_valid    (update_valid[e]),
        .counter_rule     (update_rule[e]),
        .counter_bytes    (update_bytes[e])
    );
  end


  // Policer trace
  stand_in_policer policer_trace (
      .clk                (engine_clk),
      .police_trace_valid (),
      .police_trace_index (),
      .police_trace_stamp (),
      .police_trace_length(),
      .police_trace_pass  (),
      .police_trace_engine(),
      .police_trace_port  (),
      .police_trace_seq   ()
  );

  // Nets that the relay cases force in the design
  logic [3:0] table_response_valid = '0;

  // Host port: an SPI slave sampled in host_clk with the register map's
  // reset rules, enough to exercise the testbench's host
  logic [ 2:0] sck_sync = '0;
  logic [ 1:0] cs_sync = '1;
  logic [ 1:0] mosi_sync = '0;
  logic [ 6:0] spi_count = '0;
  logic [55:0] spi_shift = '0;
  logic [71:0] spi_reply = '0;
  logic        spi_wait_high = 1'b1;
  logic [17:0] control = '0;
  logic [3:0][3:0] trip_cause;
  logic        status_hit = 1'b0;
  logic        spi_out = 1'b0;
  logic [31:0] loader_word [0:5];
  logic [15:0] register_address;
  logic [31:0] register_value;
  logic [ 1:0] register_status;
  logic        host_power_reset;

  assign spi_miso = spi_out;
  assign host_power_reset = !pll_core_locked;

  function automatic logic [1:0] domain_status(input logic [15:0] address);
    if (address[15:8] == 8'h01 || address[15:8] == 8'h02) return core_reset ? 2'd1 : 2'd0;
    if (address[15:8] == 8'h03 || address >= 16'h1000) return engine_reset ? 2'd1 : 2'd0;
    return 2'd0;
  endfunction

  logic [143:0] first_word;

  initial #1 first_word = store[0].control.words[0];

  always @(posedge host_clk) si_control({14'd0, control}, {31'd0, store[0].control.words[0] != first_word});

  always @(posedge host_clk) begin
    sck_sync  <= {sck_sync[1:0], spi_sck};
    cs_sync   <= {cs_sync[0], spi_cs_n};
    mosi_sync <= {mosi_sync[0], spi_mosi};

    if (host_power_reset) control = '0;
    if (host_reset) begin
      control[15]   = 1'b0;
      spi_wait_high <= 1'b1;
      spi_count     <= '0;
      spi_out       <= 1'b0;
    end else if (cs_sync[1]) begin
      spi_wait_high <= 1'b0;
      spi_count     <= '0;
    end else if (!spi_wait_high) begin

      // Take a bit at each rising SCK edge
      if (sck_sync[1] && !sck_sync[2]) begin
        spi_shift = {spi_shift[54:0], mosi_sync[1]};
        spi_count <= spi_count + 1'b1;
        register_address = spi_shift[15:0];

        // Answer a read once its address is in
        if (spi_count == 7'd23 && spi_shift[23:16] == 8'h02) begin
          register_status = domain_status(register_address);
          register_value  = '0;
          casez (register_address)
            16'h0000: register_value = 32'h4B41434C;
            16'h0001: begin
              register_value = {12'd0, relay_drive, rx_clock_present, 4'd0, 1'b1, pll_engine_locked,
                                pll_core_locked, status_hit};
              status_hit = 1'b0;
            end
            16'h0002: register_value = {14'd0, control};
            16'h0003: register_value = {28'd0, control[11:8]};
            16'h7200: register_value = {16'd0, trip_cause};
            16'b001?_????_????_????: register_value = rule_memory.words[register_address[12:0]];
            16'b010?_????_????_????: register_value = si_counter({16'd0, register_address});
            16'h60??: register_value = si_policer({16'd0, register_address});
            default: register_value = '0;
          endcase
          if (register_status != 2'd0) begin
            status_hit     = 1'b1;
            register_value = '0;
          end
          spi_reply = {32'd0, 6'd0, register_status, register_value};
        end

        // Apply a write once its data is in
        if (spi_count == 7'd55 && spi_shift[55:48] == 8'h01) begin
          register_address = spi_shift[47:32];
          if (domain_status(register_address) != 2'd0) begin
            status_hit = 1'b1;
          end else begin
            casez (register_address)
              16'h0002: control = spi_shift[17:0];
              16'h60??: si_policer_write({16'd0, register_address}, spi_shift[31:0]);
              16'b001?_????_????_????: rule_memory.words[register_address[12:0]] = spi_shift[31:0];
              16'h1000, 16'h1001, 16'h1002, 16'h1003, 16'h1004: loader_word[register_address[2:0]] = spi_shift[31:0];
              16'h1005:
              if (control[11:8] == 4'hF) begin
                store[0].control.words[loader_word[0][9:0]] = {spi_shift[15:0], loader_word[4], loader_word[3],
                                                               loader_word[2], loader_word[1]};
                store[1].control.words[loader_word[0][9:0]] = {spi_shift[15:0], loader_word[4], loader_word[3],
                                                               loader_word[2], loader_word[1]};
              end else begin
                status_hit = 1'b1;
              end
              default: ;
            endcase
          end
        end
      end

      // Change MISO after each falling edge, most significant bit first
      if (!sck_sync[1] && sck_sync[2] && spi_count >= 7'd32 && spi_count < 7'd72)
        spi_out <= spi_reply[71-spi_count];
    end
  end

  // Memories loaded by the testbench
  stand_in_memory #(
      .WIDTH(32),
      .DEPTH(8192)
  ) rule_memory ();

  for (genvar s = 0; s < 2; s++) begin : store
    stand_in_memory #(
        .WIDTH(144),
        .DEPTH(1024)
    ) control ();
  end

  // SRAM pins
  logic [ 1:0] write_stage = '0;
  logic [ 1:0] read_stage = '0;
  logic [35:0] write_data  [0:1];
  logic [35:0] sram_dq_out = '0;
  logic        sram_dq_drive = 1'b0;
  int          operation;
  int          address;
  longint      data;
  int          drain_done;

  assign sram_dq = sram_dq_drive ? sram_dq_out : 'z;

  always @(posedge sram_domain_clk) begin
    if (read_stage[1]) si_sram_data({28'd0, sram_dq}, now_ps());
    operation       = si_sram({31'd0, sram_drain_request}, {31'd0, sram_reset}, now_ps(), address, data,
                              drain_done);
    sram_drain_done <= drain_done != 0;
    sram_addr       <= address[18:0];
    sram_ce_n       <= operation == 0;
    sram_we_n       <= operation != 2;
    sram_bw_n       <= operation == 2 ? 4'h0 : 4'hF;
    sram_adv_ld_n   <= operation == 0 && si_sram_burst() != 0;
    sram_oe_n       <= 1'b0;
    sram_dq_drive   <= write_stage[1] || (read_stage[0] && si_sram_contention() != 0);
    sram_dq_out     <= write_data[1];
    write_stage     <= {write_stage[0], operation == 2};
    write_data[1]   <= write_data[0];
    write_data[0]   <= data[35:0];
    read_stage      <= {read_stage[0], operation == 1};
  end

  sram_clock_out sram_clock (
      .clk(sram_domain_clk),
      .pad(sram_clk)
  );

  // Idle outputs
  assign phy_mdc     = '0;
  assign phy_mdio    = 'z;
  assign phy_reset_n = '0;
  assign host_irq_n  = 1'b1;

  // Relays from the design's watchdog, with no stall inputs
  logic [3:0] link_enable_osc;

  sync_bit #(.WIDTH(4)) enable_sync (
      .clk(osc_clk),
      .d  (control[3:0]),
      .q  (link_enable_osc)
  );

  watchdog relays (
      .clk                  (osc_clk),
      .reset                (osc_reset),
      .pll_locked_osc       (pll_locked_osc),
      .ref_clock_present_osc(ref_clock_present_osc),
      .engine_stalled       ('0),
      .direction_stalled    ('0),
      .link_enable          (link_enable_osc),
      .age_toggle           (),
      .relay_drive          (relay_drive),
      .fault_n              (fault_n),
      .trip_cause           (trip_cause),
      .trip                 ()
  );

endmodule

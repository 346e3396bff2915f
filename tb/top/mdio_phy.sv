// Clause 22 PHY model

`timescale 1ns / 1ps

module mdio_phy #(
    parameter int SIDE = 0
) (
    input logic mdc,
    inout wire  mdio,
    input logic reset_n,
    input logic master_drives,
    input logic master_reset
);

  import top_tb_pkg::*;

  import "DPI-C" function int tb_phy_setting(input int side, input int item);
  import "DPI-C" function void tb_phy_frame(input int side, input int read, input int phy, input int register_number,
                                            input int data, input int turnaround, input longint now_ps);
  import "DPI-C" function void tb_mdio_timing(input int side, input longint period_error_ps,
                                              input longint high_error_ps, input longint setup_ps,
                                              input longint hold_ps, input int contention, input longint now_ps);
  import "DPI-C" function void tb_mdc_edge(input int side, input int level, input longint now_ps);

  logic drive = 1'b0;
  logic value = 1'b1;

  assign mdio = drive ? value : 1'bz;

  // Registers, cleared to their defaults by phy_reset_n
  logic [15:0] registers[32];

  function automatic logic [15:0] default_value(input int index);
    return 16'h0140 + 16'(SIDE) * 16'h1000 + 16'(index);
  endfunction

  always @(negedge reset_n)
    for (int index = 0; index < 32; index++) registers[index] = default_value(index);

  initial for (int index = 0; index < 32; index++) registers[index] = default_value(index);

  // Drive a bit after the output delay that the scenario sets
  // A bit launched before the master's reset is never driven.
  longint own_change_ps = -1;
  int     launch_epoch = 0;

  task automatic launch(input logic enable, input logic bit_value, input int delay_ns);
    int epoch;
    epoch = launch_epoch;
    fork
      begin
        #(delay_ns);
        if (epoch == launch_epoch) begin
          value = bit_value;
          drive = enable;
          own_change_ps = now_ps();
        end
      end
    join_none
  endtask

  // Time every MDC phase in the bench
  always @(mdc) tb_mdc_edge(SIDE, int'(mdc), now_ps());

  // MDC and MDIO timing, against host_clk / 22
  localparam int MDC_CYCLES = 22;

  longint last_rise_ps = -1;
  longint last_change_ps = -1;
  longint period_error_ps = 0;
  longint high_error_ps = 0;
  longint setup_ps = 64'h7FFF_FFFF;
  longint hold_ps = 64'h7FFF_FFFF;
  int     contention = 0;

  function automatic real host_ns();
    return 20.0 / (1.0 + tb_ref_ppm() * 1.0e-6);
  endfunction

  function automatic longint distance(input longint measured, input real expected_ns);
    longint error;
    error = measured - longint'(expected_ns * 1000.0);
    return error < 0 ? -error : error;
  endfunction

  always @(negedge mdc)
    if (last_rise_ps >= 0 && distance(now_ps() - last_rise_ps, MDC_CYCLES / 2 * host_ns()) > high_error_ps)
      high_error_ps = distance(now_ps() - last_rise_ps, MDC_CYCLES / 2 * host_ns());

  // A change that the PHY did not make is the master's
  always @(mdio) begin
    if (now_ps() != own_change_ps && !drive && last_rise_ps >= 0) begin
      if (now_ps() - last_rise_ps < hold_ps) hold_ps = now_ps() - last_rise_ps;
      last_change_ps = now_ps();
    end
  end

  // A planted fault delays every read bit past the master's sampling point
  int    late_ns = 0;
  string fault = "";

  initial if ($value$plusargs("port_fault=%s", fault) && fault == "phy_late") late_ns = 120;

  // Frame receiver
  typedef enum {IDLE, START, OPCODE, ADDRESS, TURNAROUND, DATA} state_t;

  state_t      state = IDLE;
  int          ones = 0;
  int          count = 0;
  logic [1:0]  opcode;
  logic [9:0]  address_bits;
  logic [1:0]  turnaround;
  logic [15:0] data;
  logic        reading;
  logic        ours;
  int          delay_ns;
  logic        drive_turnaround;

  // Drop the frame that a host domain reset cuts
  // The master abandons it and releases MDIO. A real PHY would take the rest
  // of the frame from the pull-up, which clause 22 leaves undefined, so the
  // model waits for a new preamble instead.
  always @(posedge master_reset) begin
    state = IDLE;
    ones  = 0;
    launch_epoch++;
    if (drive) begin
      drive = 1'b0;
      own_change_ps = now_ps();
    end
  end

  always @(posedge mdc) begin
    logic sampled;

    sampled = mdio;
    if (last_rise_ps >= 0) begin
      if (distance(now_ps() - last_rise_ps, MDC_CYCLES * host_ns()) > period_error_ps)
        period_error_ps = distance(now_ps() - last_rise_ps, MDC_CYCLES * host_ns());
      if (last_change_ps > last_rise_ps && now_ps() - last_change_ps < setup_ps)
        setup_ps = now_ps() - last_change_ps;
    end
    last_rise_ps = now_ps();
    if (drive && master_drives) contention++;

    if (!reset_n) begin
      state = IDLE;
      ones  = 0;
    end else begin
      case (state)
        IDLE: begin
          if (sampled) ones++;
          else begin
            if (ones >= 32) begin
              state           = START;
              period_error_ps = 0;
              high_error_ps   = 0;
              setup_ps        = 64'h7FFF_FFFF;
              hold_ps         = 64'h7FFF_FFFF;
              contention      = 0;
            end
            ones = 0;
          end
        end

        START: begin
          if (sampled) begin
            state = OPCODE;
            count = 0;
          end else begin
            state = IDLE;
            tb_fail($sformatf("mdio_phy %0d: start bits 00", SIDE), now_ps());
          end
        end

        OPCODE: begin
          opcode[1-count] = sampled;
          count++;
          if (count == 2) begin
            state = ADDRESS;
            count = 0;
          end
        end

        ADDRESS: begin
          address_bits[9-count] = sampled;
          count++;
          if (count == 10) begin
            reading          = opcode == 2'b10;
            ours             = address_bits[9:5] == 5'(tb_phy_setting(SIDE, 0));
            delay_ns         = tb_phy_setting(SIDE, 1) + late_ns;
            drive_turnaround = tb_phy_setting(SIDE, 2) != 0;
            state            = TURNAROUND;
            count            = 0;
          end
        end

        // The first turnaround bit of a read is left to the pull-up. The PHY
        // drives the second to 0 and then the data, each after its delay.
        TURNAROUND: begin
          turnaround[1-count] = sampled;
          count++;
          if (reading && ours) begin
            if (count == 1) launch(drive_turnaround, 1'b0, delay_ns);
            else launch(1'b1, registers[address_bits[4:0]][15], delay_ns);
          end
          if (count == 2) begin
            state = DATA;
            count = 0;
          end
        end

        default: begin
          data[15-count] = sampled;
          count++;
          if (reading && ours) begin
            if (count < 16) launch(1'b1, registers[address_bits[4:0]][15-count], delay_ns);
            else launch(1'b0, 1'b1, delay_ns);
          end
          if (count == 16) begin
            if (!reading && ours) registers[address_bits[4:0]] = data;
            if (reading && ours && data != registers[address_bits[4:0]])
              tb_fail($sformatf("mdio_phy %0d: read of register %0d carried %04h on the line, the PHY holds %04h",
                                SIDE, address_bits[4:0], data, registers[address_bits[4:0]]), now_ps());
            if (opcode != 2'b10 && opcode != 2'b01)
              tb_fail($sformatf("mdio_phy %0d: opcode %b", SIDE, opcode), now_ps());
            if (ours)
              tb_phy_frame(SIDE, int'(reading), int'(address_bits[9:5]), int'(address_bits[4:0]), int'(data),
                           int'(turnaround), now_ps());
            tb_mdio_timing(SIDE, period_error_ps, high_error_ps, setup_ps, hold_ps, contention, now_ps());
            state           = IDLE;
            ones            = 0;
          end
        end
      endcase
    end
  end

endmodule

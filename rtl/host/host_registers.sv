// Host register block and bridges

module host_registers (
    input  logic            clk,
    input  logic            reset,
    input  logic            power_reset,

    // register accesses from the SPI slave
    input  logic            access_valid,
    input  logic            access_write,
    input  logic [15:0]     access_address,
    input  logic [31:0]     access_write_data,
    output logic            access_done,
    output logic [1:0]      access_status,
    output logic [31:0]     access_read_data,

    // state already synchronized into host_clk
    input  logic            pll_core_locked,
    input  logic            pll_engine_locked,
    input  logic            ref_clock_present,
    input  logic            sram_clear_busy,
    input  logic [7:0]      rx_clock_present,
    input  logic [3:0]      relay_energized,
    input  logic [3:0][3:0] watchdog_cause,
    input  logic            watchdog_trip,
    input  logic            counter_error_event,
    input  logic            engine_fault_event,

    // configuration
    output logic [3:0]      link_enable,
    output logic [3:0]      link_bypass,
    output logic [3:0]      engine_halt,
    output logic [3:0]      fault_forward,
    output logic            reset_request_core,
    output logic            reset_request_engine,
    output logic            reset_request_sram,
    output logic            reset_request_host,
    output logic [1:0]      phy_reset_n,
    output logic            host_irq_n,

    // PHY management, bit 0 left and bit 1 right
    output logic [1:0]      phy_mdc,
    output logic [1:0]      mdio_out,
    output logic [1:0]      mdio_drive,
    input  logic [1:0]      mdio_in,

    // core_clk register bus
    input  logic            core_clk,
    input  logic            core_reset,
    output logic            core_bus_start,
    output logic            core_bus_write,
    output logic [15:0]     core_bus_address,
    output logic [31:0]     core_bus_write_data,
    input  logic            core_bus_done,
    input  logic [31:0]     core_bus_read_data,
    input  logic            core_bus_not_ready,
    input  logic            core_bus_error,

    // engine_clk register bus
    input  logic            engine_clk,
    input  logic            engine_reset,
    output logic            engine_bus_start,
    output logic            engine_bus_write,
    output logic [15:0]     engine_bus_address,
    output logic [31:0]     engine_bus_write_data,
    input  logic            engine_bus_done,
    input  logic [31:0]     engine_bus_read_data,
    input  logic            engine_bus_not_ready,
    input  logic            engine_bus_error
);

  localparam logic [31:0] DEVICE_ID = 32'h4B41434C;

  localparam logic [15:0] ADDRESS_ID               = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS           = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL          = 16'h0002;
  localparam logic [15:0] ADDRESS_HALTED           = 16'h0003;
  localparam logic [15:0] ADDRESS_INTERRUPT_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_INTERRUPT_ENABLE = 16'h0005;
  localparam logic [15:0] ADDRESS_COUNTER_ECC      = 16'h0006;
  localparam logic [15:0] ADDRESS_FAULT_ACTION     = 16'h0007;
  localparam logic [15:0] ADDRESS_MDIO_LEFT        = 16'h7100;
  localparam logic [15:0] ADDRESS_MDIO_RIGHT       = 16'h7101;
  localparam logic [15:0] ADDRESS_WATCHDOG         = 16'h7200;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_FAILED    = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;

  // Choose the domain of the address
  typedef enum logic [1:0] {
    TARGET_HOST,
    TARGET_CORE,
    TARGET_ENGINE
  } target_t;

  target_t target;

  always_comb begin
    target = TARGET_HOST;
    case (access_address[15:12])
      4'h0: begin
        case (access_address[11:8])
          4'h0: if (access_address == ADDRESS_HALTED || access_address == ADDRESS_COUNTER_ECC)
                  target = TARGET_ENGINE;
          4'h1, 4'h2: target = TARGET_CORE;
          4'h3: if (access_address[3:1] == 3'd0) target = TARGET_ENGINE;
                else target = TARGET_CORE;
          default: ;
        endcase
      end
      4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6: target = TARGET_ENGINE;
      4'h7: if (access_address[11:8] == 4'h0 || access_address[11:8] == 4'h3) target = TARGET_ENGINE;
      default: ;
    endcase
  end

  // Registers kept across a host reset
  // CONTROL, FAULT_ACTION and INTERRUPT_ENABLE restart only from power_reset.
  // The host reset request is the exception. It clears itself with the reset
  // it causes, because the host could never write it back to 0.
  logic [17:0] control;
  logic [3:0]  fault_action;
  logic [3:0]  interrupt_enable;
  logic        host_write;

  assign host_write = access_valid && access_write && target == TARGET_HOST;

  always_ff @(posedge clk) begin
    if (power_reset) begin
      control          <= '0;
      fault_action     <= '0;
      interrupt_enable <= '0;
    end else if (reset) begin
      control[15] <= 1'b0;
    end else if (host_write) begin
      case (access_address)
        ADDRESS_CONTROL:          control          <= access_write_data[17:0];
        ADDRESS_FAULT_ACTION:     fault_action     <= access_write_data[3:0];
        ADDRESS_INTERRUPT_ENABLE: interrupt_enable <= access_write_data[3:0];
        default: ;
      endcase
    end
  end

  assign link_enable          = control[3:0];
  assign link_bypass          = control[7:4];
  assign engine_halt          = control[11:8];
  assign reset_request_core   = control[12];
  assign reset_request_engine = control[13];
  assign reset_request_sram   = control[14];
  assign reset_request_host   = control[15];
  assign fault_forward        = fault_action;

  // Hold the PHYs in reset with the host domain's power-level reset
  always_ff @(posedge clk) begin
    if (power_reset) phy_reset_n <= '0;
    else phy_reset_n <= ~control[17:16];
  end

  // PHY management masters
  logic [1:0]       mdio_start;
  logic [1:0]       mdio_read;
  logic [1:0][4:0]  mdio_phy;
  logic [1:0][4:0]  mdio_register;
  logic [1:0][15:0] mdio_write_data;
  logic [1:0]       mdio_busy;
  logic [1:0][15:0] mdio_read_data;
  logic [1:0]       mdio_turnaround_error;

  for (genvar side = 0; side < 2; side++) begin : management
    logic selected;

    assign selected = host_write && access_address == ADDRESS_MDIO_LEFT + 16'(side);

    // Start a frame unless one is running
    always_ff @(posedge clk) begin
      if (reset) begin
        mdio_start[side]      <= 1'b0;
        mdio_read[side]       <= 1'b0;
        mdio_phy[side]        <= '0;
        mdio_register[side]   <= '0;
        mdio_write_data[side] <= '0;
      end else begin
        mdio_start[side] <= 1'b0;
        if (selected && !mdio_busy[side] && !mdio_start[side]) begin
          mdio_start[side]      <= 1'b1;
          mdio_read[side]       <= access_write_data[26];
          mdio_phy[side]        <= access_write_data[25:21];
          mdio_register[side]   <= access_write_data[20:16];
          mdio_write_data[side] <= access_write_data[15:0];
        end
      end
    end

    mdio_master master (
        .clk            (clk),
        .reset          (reset),
        .mdc_rise       (),
        .mdc_fall       (),
        .start          (mdio_start[side]),
        .read           (mdio_read[side]),
        .phy            (mdio_phy[side]),
        .register_number(mdio_register[side]),
        .write_data     (mdio_write_data[side]),
        .busy           (mdio_busy[side]),
        .read_data      (mdio_read_data[side]),
        .turnaround_error(mdio_turnaround_error[side]),
        .mdc            (phy_mdc[side]),
        .mdio_out       (mdio_out[side]),
        .mdio_drive     (mdio_drive[side]),
        .mdio_in        (mdio_in[side])
    );
  end

  // Interrupt sources
  // The edge detectors start from 0, so a trip already latched when the host
  // domain leaves reset is reported, and a receive clock that was never
  // present is not.
  logic       trip_previous;
  logic [7:0] present_previous;
  logic [3:0] interrupt_event;
  logic [3:0] interrupt_status;
  logic [3:0] interrupt_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      trip_previous    <= 1'b0;
      present_previous <= '0;
    end else begin
      trip_previous    <= watchdog_trip;
      present_previous <= rx_clock_present;
    end
  end

  assign interrupt_event = {
    |(present_previous & ~rx_clock_present),
    engine_fault_event,
    watchdog_trip & ~trip_previous,
    counter_error_event
  };

  assign interrupt_clear = host_write && access_address == ADDRESS_INTERRUPT_STATUS ?
                           access_write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      interrupt_status <= '0;
      host_irq_n       <= 1'b1;
    end else begin
      interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_event;
      host_irq_n       <= ~|(interrupt_status & interrupt_enable);
    end
  end

  // Local reads
  logic        access_failed;
  logic [31:0] status_word;
  logic [31:0] local_data;

  assign status_word = {12'd0, relay_energized, rx_clock_present, 3'd0, sram_clear_busy,
                        ref_clock_present, pll_engine_locked, pll_core_locked, access_failed};

  always_comb begin
    case (access_address)
      ADDRESS_ID:               local_data = DEVICE_ID;
      ADDRESS_STATUS:           local_data = status_word;
      ADDRESS_CONTROL:          local_data = 32'(control);
      ADDRESS_INTERRUPT_STATUS: local_data = 32'(interrupt_status);
      ADDRESS_INTERRUPT_ENABLE: local_data = 32'(interrupt_enable);
      ADDRESS_FAULT_ACTION:     local_data = 32'(fault_action);
      ADDRESS_MDIO_LEFT:        local_data = {mdio_busy[0], mdio_turnaround_error[0], 14'd0,
                                              mdio_read_data[0]};
      ADDRESS_MDIO_RIGHT:       local_data = {mdio_busy[1], mdio_turnaround_error[1], 14'd0,
                                              mdio_read_data[1]};
      ADDRESS_WATCHDOG:         local_data = 32'(watchdog_cause);
      default:                  local_data = '0;
    endcase
  end

  // Bridges into core_clk and engine_clk
  // Each request carries write, address and data, and each response the
  // domain's error and not-ready flags with the read data.
  logic        core_request;
  logic        core_ready;
  logic        core_done;
  logic        core_lost;
  logic [33:0] core_response;
  logic [48:0] core_bus_request;
  logic        engine_request;
  logic        engine_ready;
  logic        engine_done;
  logic        engine_lost;
  logic [33:0] engine_response;
  logic [48:0] engine_bus_request;

  sync_handshake #(
      .WIDTH         (49),
      .RESPONSE_WIDTH(34)
  ) core_bridge (
      .source_clk          (clk),
      .source_reset        (reset),
      .source_valid        (core_request),
      .source_ready        (core_ready),
      .source_data         ({access_write, access_address, access_write_data}),
      .source_done         (core_done),
      .source_error        (core_lost),
      .source_response     (core_response),
      .destination_clk     (core_clk),
      .destination_reset   (core_reset),
      .destination_start   (core_bus_start),
      .destination_data    (core_bus_request),
      .destination_done    (core_bus_done),
      .destination_response({core_bus_error, core_bus_not_ready, core_bus_read_data})
  );

  assign {core_bus_write, core_bus_address, core_bus_write_data} = core_bus_request;

  sync_handshake #(
      .WIDTH         (49),
      .RESPONSE_WIDTH(34)
  ) engine_bridge (
      .source_clk          (clk),
      .source_reset        (reset),
      .source_valid        (engine_request),
      .source_ready        (engine_ready),
      .source_data         ({access_write, access_address, access_write_data}),
      .source_done         (engine_done),
      .source_error        (engine_lost),
      .source_response     (engine_response),
      .destination_clk     (engine_clk),
      .destination_reset   (engine_reset),
      .destination_start   (engine_bus_start),
      .destination_data    (engine_bus_request),
      .destination_done    (engine_bus_done),
      .destination_response({engine_bus_error, engine_bus_not_ready, engine_bus_read_data})
  );

  assign {engine_bus_write, engine_bus_address, engine_bus_write_data} = engine_bus_request;

  // Answer each access
  // The SPI slave holds the access fields until the access is done, so they
  // serve as the bridges' request data.
  logic        domain_done;
  logic        domain_lost;
  logic [33:0] domain_response;

  assign domain_done     = core_done || engine_done;
  assign domain_lost     = core_done ? core_lost : engine_lost;
  assign domain_response = core_done ? core_response : engine_response;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_request     <= 1'b0;
      engine_request   <= 1'b0;
      access_done      <= 1'b0;
      access_status    <= STATUS_OK;
      access_read_data <= '0;
    end else begin
      access_done <= 1'b0;

      if (core_request && core_ready) core_request <= 1'b0;
      if (engine_request && engine_ready) engine_request <= 1'b0;

      if (access_valid) begin
        case (target)
          TARGET_CORE:   core_request   <= 1'b1;
          TARGET_ENGINE: engine_request <= 1'b1;
          default: begin
            access_done      <= 1'b1;
            access_status    <= STATUS_OK;
            access_read_data <= access_write ? 32'd0 : local_data;
          end
        endcase
      end else if (domain_done) begin
        access_done <= 1'b1;
        if (domain_lost || domain_response[33]) begin
          access_status    <= STATUS_FAILED;
          access_read_data <= '0;
        end else if (domain_response[32]) begin
          access_status    <= STATUS_NOT_READY;
          access_read_data <= '0;
        end else begin
          access_status    <= STATUS_OK;
          access_read_data <= domain_response[31:0];
        end
      end
    end
  end

  // Note failed accesses until STATUS is read
  logic status_read;

  assign status_read = access_valid && !access_write && access_address == ADDRESS_STATUS;

  always_ff @(posedge clk) begin
    if (reset) access_failed <= 1'b0;
    else if (domain_done && (domain_lost || domain_response[33])) access_failed <= 1'b1;
    else if (status_read) access_failed <= 1'b0;
  end

`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;

  always @(posedge clk) if (reset) reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && !reset) begin
      if (access_valid && (core_request || engine_request))
        $error("host_registers: access to 0x%04h while a bridge request waits", access_address);
      if (core_done && engine_done)
        $error("host_registers: both bridges answered at once");
    end
`endif

endmodule

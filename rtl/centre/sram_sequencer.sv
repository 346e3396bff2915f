// SRAM operation sequencer

module sram_sequencer #(
    parameter int TAG_WIDTH           = 4,
    parameter int RESPONSE_FREE_WIDTH = 5,
    parameter bit IO_REGISTERS        = 1'b1,
    parameter int STOP_SETTLE_CYCLES  = 1,
    parameter int DESELECT_CYCLES     = 3
) (
    input  logic             sram_clk,
    input  logic             sram_reset,

    input  logic             drain_request,
    output logic             drain_done,
    input  logic             engine_drain_request,
    output logic             engine_drain_done,
    input  logic             engines_stopped,
    input  logic             clear_request,
    output logic             clear_busy,

    input  logic [3:0]       request_valid,
    output logic [3:0]       request_pop,
    input  logic [3:0]       request_write,
    input  logic [3:0][16:0] request_address,
    input  logic [3:0][31:0] request_data,
    input  logic [3:0][TAG_WIDTH-1:0] request_tag,

    input  logic [3:0][RESPONSE_FREE_WIDTH-1:0] response_free,
    output logic [3:0]       response_push,
    output logic [TAG_WIDTH-1:0] response_tag,
    output logic [31:0]      response_data,
    output logic             response_error,

    output logic [18:0]      sram_addr,
    output logic [35:0]      sram_dq_out,
    output logic             sram_dq_drive_next,
    input  logic [35:0]      sram_dq_in,
    output logic [3:0]       sram_bw_n,
    output logic             sram_ce_n,
    output logic             sram_we_n,
    output logic             sram_adv_ld_n,
    output logic             sram_oe_n
);

  // A read is chosen only while its engine's response queue has this many
  // free entries. The credit is registered, and one engine can have at most
  // five reads chosen that the free count does not show yet.
  localparam int CREDIT_FREE = 8;

  logic [3:0] read_credit;

  // Operation pipeline behind the pin registers
  logic [5:1]       stage_valid;
  logic [5:1]       stage_write;
  logic [5:1][1:0]  stage_engine;
  logic [5:1][TAG_WIDTH-1:0] stage_tag;
  logic [2:1][31:0] stage_data;

  // Clear the SRAM after power-up
  // A reset that ends with clear_request set writes zero with good parity to
  // every word, one per cycle, before any engine request is served.
  logic        clearing;
  logic        last_clear;
  logic [18:0] clear_address;
  logic        draining;

  assign draining = drain_request || engine_drain_request;

  // Choose the operation of the next cycle
  // The queue outputs are registers, and the choice is registered as well, so
  // each cycle only multiplexes the chosen queue output into the pins. The
  // engine chosen for this cycle cannot be chosen again until its queue has
  // moved on, which limits one engine to every other cycle.
  // Keep the slot as one-hot engine flags with its own read and write flags,
  // and form the choice as a one-hot grant. Decoding next_engine and
  // multiplexing by an encoded choice made this the longest sram_clk path.
  logic       next_valid;
  logic       next_write;
  logic       next_read;
  logic       next_clear;
  logic [3:0] next_slot;
  logic [1:0] next_engine;
  logic [1:0] last_engine;
  logic [3:0] eligible;
  logic [3:0] grant;
  logic       write_allowed;
  logic       read_allowed;

  // A write is chosen only after two cycles without a read, so the bus enable,
  // which turns on in the cycle of the write data, finds the bus free of the
  // last read's data.
  assign write_allowed = !next_read && !(stage_valid[1] && !stage_write[1]);

  // A read waits one cycle after a write. The write data stays on the bus until
  // the rising edge after the SRAM has taken it, and the SRAM drives a read's
  // data from the SRAM edge before that.
  assign read_allowed = !next_write;

  // Leave clearing out, because the clear branch below ignores the grant
  always_comb begin
    for (int engine = 0; engine < 4; engine++)
      eligible[engine] = request_valid[engine] && !next_slot[engine]
                         && (request_write[engine] ? write_allowed
                                                   : read_credit[engine] && read_allowed);
  end

  // Grant the first eligible engine after the last one served
  logic [3:0][1:0] rank;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) rank[engine] = 2'(engine) - last_engine - 2'd1;
    for (int engine = 0; engine < 4; engine++) begin
      grant[engine] = eligible[engine];
      for (int other = 0; other < 4; other++)
        if (rank[other] < rank[engine]) grant[engine] = grant[engine] && !eligible[other];
    end
  end

  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      next_valid  <= 1'b0;
      next_write  <= 1'b0;
      next_read   <= 1'b0;
      next_clear  <= 1'b0;
      next_slot   <= '0;
      next_engine <= '0;
      last_engine <= '0;
    end else if (clearing) begin
      next_valid <= !draining && write_allowed && !last_clear;
      next_write <= !draining && write_allowed && !last_clear;
      next_read  <= 1'b0;
      next_clear <= 1'b1;
      next_slot  <= '0;
    end else begin
      next_valid  <= grant != '0;
      next_write  <= (grant & request_write) != '0;
      next_read   <= (grant & ~request_write) != '0;
      next_clear  <= 1'b0;
      next_slot   <= grant;
      next_engine <= {grant[3] || grant[2], grant[3] || grant[1]};
      if (grant != '0) last_engine <= {grant[3] || grant[2], grant[3] || grant[1]};
    end
  end

  // Issue the chosen operation
  // An engine's queue can have closed since the choice, and then nothing is
  // issued.
  logic        issue;
  logic        issue_write;
  logic [18:0] issue_address;
  logic [31:0] issue_data;

  // Pop from the one-hot slot, because the pop reaches the queue's read
  // pointer and output register in the same cycle.
  assign request_pop = next_slot & request_valid;
  assign issue = (next_valid && next_clear) || request_pop != '0;
  assign issue_write = next_clear || request_write[next_engine];
  assign issue_address = next_clear ? clear_address : {next_engine, request_address[next_engine]};
  assign issue_data = next_clear ? 32'd0 : request_data[next_engine];

  assign last_clear = issue && next_clear && clear_address == '1;

  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      clearing      <= clear_request;
      clear_address <= '0;
    end else if (issue && next_clear) begin
      clear_address <= clear_address + 1'b1;
      if (last_clear) clearing <= 1'b0;
    end
  end

  assign clear_busy = clearing;

  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      stage_valid  <= '0;
      stage_write  <= '0;
      stage_engine <= '0;
      stage_tag    <= '0;
      stage_data   <= '0;
    end else begin
      stage_valid[1]  <= issue;
      stage_write[1]  <= issue_write;
      stage_engine[1] <= next_engine;
      stage_tag[1]    <= request_tag[next_engine];
      stage_data[1]   <= issue_data;
      for (int stage = 2; stage <= 5; stage++) begin
        stage_valid[stage]  <= stage_valid[stage-1];
        stage_write[stage]  <= stage_write[stage-1];
        stage_engine[stage] <= stage_engine[stage-1];
        stage_tag[stage]    <= stage_tag[stage-1];
      end
      stage_data[2] <= stage_data[1];
    end
  end

  // Pin registers
  // nextpnr packs a flip-flop marked syn_useioff into the IOLOGIC of the pad
  // it alone drives or is alone driven by, and stops with an error if it
  // cannot, so out-of-context runs set IO_REGISTERS to 0. The address keeps
  // its value between operations. Without that enable, address bits 18:17
  // would be the same flop as stage_engine[1], yosys would merge the two, and
  // the merged flop could not go into the I/O cell. The bus enable is
  // registered in the tristate register of each pad's I/O cell, outside this
  // module, so it leaves here one cycle ahead.
  (* syn_useioff = IO_REGISTERS *) logic [18:0] address_register;
  (* syn_useioff = IO_REGISTERS *) logic        ce_n_register;
  (* syn_useioff = IO_REGISTERS *) logic        we_n_register;
  (* syn_useioff = IO_REGISTERS *) logic [35:0] data_register;
  (* syn_useioff = IO_REGISTERS *) logic [35:0] capture_register;
  logic oe_n_register;

  function automatic logic [3:0] byte_parity(input logic [31:0] data);
    for (int lane = 0; lane < 4; lane++) byte_parity[lane] = ^data[8*lane +: 8];
  endfunction

  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      address_register <= '0;
      ce_n_register    <= 1'b1;
      we_n_register    <= 1'b1;
      oe_n_register    <= 1'b1;
      data_register    <= '0;
    end else begin
      if (issue) address_register <= issue_address;
      ce_n_register  <= !issue;
      we_n_register  <= !(issue && issue_write);
      oe_n_register  <= 1'b0;
      data_register  <= {byte_parity(stage_data[2]), stage_data[2]};
    end
  end

  // Read data is valid around the falling edge, one period after the SRAM
  // clock edge that sends it, because the SRAM clock is the inverse of ours.
  // A read's data leaves the SRAM after the edge that follows its address
  // edge, in the same bus slot as a write's data.
  always_ff @(negedge sram_clk) begin
    if (sram_reset) capture_register <= '0;
    else capture_register <= sram_dq_in;
  end

  assign sram_addr     = address_register;
  assign sram_ce_n     = ce_n_register;
  assign sram_we_n     = we_n_register;
  assign sram_oe_n     = oe_n_register;
  assign sram_dq_out   = data_register;
  assign sram_dq_drive_next = stage_valid[2] && stage_write[2];
  assign sram_bw_n     = 4'b0000;
  assign sram_adv_ld_n = 1'b0;

  // Check parity and return the read
  logic [35:0] read_word;
  logic        read_ready;

  always_ff @(posedge sram_clk) begin
    if (sram_reset) read_word <= '0;
    else read_word <= capture_register;
  end

  // A read issued at edge k is captured at the falling edge between k + 2 and
  // k + 3 and reaches read_word at k + 3, while it is in stage 4
  assign read_ready = stage_valid[4] && !stage_write[4];

  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      response_push  <= '0;
      response_tag   <= '0;
      response_data  <= '0;
      response_error <= 1'b0;
    end else begin
      response_push <= '0;
      if (read_ready) response_push[stage_engine[4]] <= 1'b1;
      response_tag   <= stage_tag[4];
      response_data  <= read_word[31:0];
      response_error <= byte_parity(read_word[31:0]) != read_word[35:32];
    end
  end

  // Read credit
  // An engine reset closes the response queue, which then reports no free
  // entry until it has reopened after the reset. A read still in the pipeline
  // at the reset is pushed into the closed queue and lost, or pushed before
  // the queue closes and cleared with it, so no result from before the reset
  // can reach the engine after it.
  always_ff @(posedge sram_clk) begin
    if (sram_reset) read_credit <= '0;
    else
      for (int engine = 0; engine < 4; engine++)
        read_credit[engine] <= response_free[engine] >= RESPONSE_FREE_WIDTH'(CREDIT_FREE);
  end

  // Drain
  // Both drains perform every request already in the queues. After the engine
  // side has stopped accepting and its last pointer update has crossed, a
  // drain waits for empty queues and an empty pipeline. The engine drain is
  // then done. The SRAM drain keeps CE_n high for DESELECT_CYCLES more edges.
  localparam int SETTLE_WIDTH   = $clog2(STOP_SETTLE_CYCLES + 1);
  localparam int DESELECT_WIDTH = $clog2(DESELECT_CYCLES + 1);

  logic [SETTLE_WIDTH-1:0]   settle_count;
  logic [DESELECT_WIDTH-1:0] deselect_count;
  logic                      idle;
  logic                      quiet;

  assign idle = request_valid == '0 && !next_valid && stage_valid == '0 && response_push == '0;
  assign quiet = settle_count == SETTLE_WIDTH'(STOP_SETTLE_CYCLES) && idle;

  always_ff @(posedge sram_clk) begin
    if (sram_reset || !draining) begin
      settle_count      <= '0;
      deselect_count    <= '0;
      drain_done        <= 1'b0;
      engine_drain_done <= 1'b0;
    end else begin
      if (engines_stopped && settle_count != SETTLE_WIDTH'(STOP_SETTLE_CYCLES))
        settle_count <= settle_count + 1'b1;
      if (!quiet) deselect_count <= '0;
      else if (deselect_count != DESELECT_WIDTH'(DESELECT_CYCLES))
        deselect_count <= deselect_count + 1'b1;
      drain_done        <= drain_request && deselect_count == DESELECT_WIDTH'(DESELECT_CYCLES);
      engine_drain_done <= engine_drain_request && quiet;
    end
  end

endmodule

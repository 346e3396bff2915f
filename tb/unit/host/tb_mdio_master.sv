// MDIO master testbench

`timescale 1ns / 1ps

module tb_mdio_master;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  logic   clk = 1'b0;
  logic   reset = 1'b1;
  longint cycle = 0;

  // Run host_clk 100 ppm fast, the reference's limit, so that the clause 22
  // checks in ns see the shortest MDC phases that the board can give
  localparam realtime HOST_PERIOD = 19.998;
  localparam int      MDC_CYCLES = 22;

  always #(HOST_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Design under test
  logic        mdc_rise;
  logic        mdc_fall;
  logic        start = 1'b0;
  logic        read = 1'b0;
  logic [4:0]  phy = '0;
  logic [4:0]  register_number = '0;
  logic [15:0] write_data = '0;
  logic        busy;
  logic [15:0] read_data;
  logic        turnaround_error;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_drive;
  logic        mdio_in;

  mdio_master dut (
      .clk            (clk),
      .reset          (reset),
      .mdc_rise       (mdc_rise),
      .mdc_fall       (mdc_fall),
      .start          (start),
      .read           (read),
      .phy            (phy),
      .register_number(register_number),
      .write_data     (write_data),
      .busy           (busy),
      .read_data      (read_data),
      .turnaround_error(turnaround_error),
      .mdc            (mdc),
      .mdio_out       (mdio_out),
      .mdio_drive     (mdio_drive),
      .mdio_in        (mdio_in)
  );

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_test();
    $display("mdio master: %0d frames seen by the PHY model", frames_seen);
    $display("mdio master: %0d MDC phases timed, shortest high %0.3f ns, low %0.3f ns, period %0.3f ns",
             phases_timed, shortest_high, shortest_low, shortest_period);
    check(phases_timed > 0, "check cannot run: no MDC phase was timed");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mdio master: failed");
    $finish;
  endtask

  // Bus with pull-up, driven by the master or the PHY model
  logic phy_drive = 1'b0;
  logic phy_out = 1'b1;
  logic bus;

  assign bus = mdio_drive ? mdio_out : (phy_drive ? phy_out : 1'b1);
  assign mdio_in = bus;

  always @(posedge clk) begin
    if (!reset && mdio_drive && phy_drive) check(1'b0, "master and PHY drive MDIO together");
  end

  // MDC timing in host_clk cycles
  longint last_rise_cycle = -1;
  longint last_fall_cycle = -1;
  realtime last_rise_time = -1.0;
  realtime last_fall_time = -1.0;
  longint last_rise_enable = -1;
  longint last_fall_enable = -1;
  int rise_offset = -1;
  int fall_offset = -1;
  int periods_checked = 0;
  logic mdc_previous = 1'b0;
  bit   in_reset_window = 1'b1;
  longint last_reset_cycle = -1;

  always @(posedge clk) begin
    if (mdc_rise) begin
      if (last_rise_enable >= 0 && !in_reset_window)
        check(cycle - last_rise_enable == MDC_CYCLES,
              $sformatf("mdc_rise %0d cycles after the last one", cycle - last_rise_enable));
      last_rise_enable = cycle;
    end
    if (mdc_fall) begin
      if (last_fall_enable >= 0 && !in_reset_window)
        check(cycle - last_fall_enable == MDC_CYCLES,
              $sformatf("mdc_fall %0d cycles after the last one", cycle - last_fall_enable));
      last_fall_enable = cycle;
    end
    if (mdc_rise && mdc_fall) check(1'b0, "mdc_rise and mdc_fall in one cycle");
  end

  // Each MDC edge keeps one fixed offset from its phase enable
  // Every high phase lasts half a period, also when a reset lands in it. A low
  // phase that a reset meets ends half a period after the last edge in reset.
  always @(posedge clk) begin
    #1;
    if (reset) last_reset_cycle = cycle;
    if (mdc !== mdc_previous) begin
      if (mdc) begin
        if (last_rise_cycle >= 0 && last_reset_cycle < last_rise_cycle) begin
          check(cycle - last_rise_cycle == MDC_CYCLES,
                $sformatf("MDC period %0d host_clk cycles", cycle - last_rise_cycle));
          periods_checked++;
        end
        if (last_fall_cycle >= 0 && last_reset_cycle >= last_fall_cycle)
          check(cycle - last_reset_cycle == MDC_CYCLES / 2,
                $sformatf("MDC rose %0d cycles after the last edge in reset", cycle - last_reset_cycle));
        else if (last_fall_cycle >= 0)
          check(cycle - last_fall_cycle == MDC_CYCLES / 2,
                $sformatf("MDC low for %0d cycles", cycle - last_fall_cycle));
        if (rise_offset < 0) rise_offset = int'(cycle - last_rise_enable);
        else check(cycle - last_rise_enable == rise_offset && rise_offset <= 1,
                   $sformatf("MDC rose %0d cycles after mdc_rise, earlier %0d", cycle - last_rise_enable,
                             rise_offset));
        last_rise_cycle = cycle;
      end else begin
        if (last_rise_cycle >= 0)
          check(cycle - last_rise_cycle == MDC_CYCLES / 2,
                $sformatf("MDC high for %0d cycles", cycle - last_rise_cycle));
        if (fall_offset < 0) fall_offset = int'(cycle - last_fall_enable);
        else check(cycle - last_fall_enable == fall_offset && fall_offset <= 1,
                   $sformatf("MDC fell %0d cycles after mdc_fall, earlier %0d", cycle - last_fall_enable,
                             fall_offset));
        last_fall_cycle = cycle;
      end
    end
    mdc_previous = mdc;
  end

  // Master's MDIO changes only while MDC is low, one cycle after it falls
  // The 1 ps allows for the rounding of each clock edge to the time step.
  localparam realtime MDIO_HOLD = (MDC_CYCLES / 2 + 1) * HOST_PERIOD - 0.001;
  localparam realtime MDIO_SETUP = (MDC_CYCLES / 2 - 1) * HOST_PERIOD - 0.001;

  logic    master_level;
  realtime master_changed = -1.0;

  assign master_level = mdio_drive ? mdio_out : 1'bz;

  always @(master_level) begin
    if (!reset && $realtime > 0) begin
      check(mdc === 1'b0 && last_fall_time >= last_rise_time,
            $sformatf("master MDIO changed to %b while MDC is %b", master_level, mdc));
      if (last_rise_time >= 0.0)
        check($realtime - last_rise_time >= MDIO_HOLD,
              $sformatf("master MDIO changed %0.3f ns after MDC rose, %0d host_clk cycles are due",
                        $realtime - last_rise_time, MDC_CYCLES / 2 + 1));
      master_changed = $realtime;
    end
  end

  always @(posedge mdc) begin
    if (!reset && master_changed >= 0.0)
      check($realtime - master_changed >= MDIO_SETUP,
            $sformatf("MDIO setup %0.3f ns before MDC rose, %0d host_clk cycles are due",
                      $realtime - master_changed, MDC_CYCLES / 2 - 1));
    last_rise_time = $realtime;
  end

  always @(negedge mdc) last_fall_time = $realtime;

  // Clause 22 limits on every MDC phase
  // IEEE 802.3 clause 22.2.2.11 gives MDC at least 160 ns high and low and a
  // period of at least 400 ns, with no maximum, so MDC may rest low in reset.
  localparam realtime MDC_PHASE_MIN = 160.0;
  localparam realtime MDC_PERIOD_MIN = 400.0;

  realtime phase_rise = -1.0;
  realtime phase_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_period = 1.0e9;
  int      phases_timed = 0;

  always @(posedge mdc) begin
    check(!reset, "MDC rose in reset");
    if (phase_fall >= 0.0) begin
      phases_timed++;
      if ($realtime - phase_fall < shortest_low) shortest_low = $realtime - phase_fall;
      check($realtime - phase_fall >= MDC_PHASE_MIN,
            $sformatf("MDC low for %0.3f ns, clause 22 asks for %0.0f ns", $realtime - phase_fall,
                      MDC_PHASE_MIN));
    end
    if (phase_rise >= 0.0) begin
      if ($realtime - phase_rise < shortest_period) shortest_period = $realtime - phase_rise;
      check($realtime - phase_rise >= MDC_PERIOD_MIN,
            $sformatf("MDC period %0.3f ns, clause 22 asks for %0.0f ns", $realtime - phase_rise,
                      MDC_PERIOD_MIN));
    end
    phase_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (phase_rise >= 0.0) begin
      phases_timed++;
      if ($realtime - phase_rise < shortest_high) shortest_high = $realtime - phase_rise;
      check($realtime - phase_rise >= MDC_PHASE_MIN,
            $sformatf("MDC high for %0.3f ns, clause 22 asks for %0.0f ns", $realtime - phase_rise,
                      MDC_PHASE_MIN));
    end
    phase_fall = $realtime;
  end

  // PHY model, clause 22
  logic [15:0] registers[32][32];
  bit          present[32];
  realtime     response_delay = 100.0;
  bit          late_turnaround = 1'b0;
  int          frames_seen = 0;

  typedef struct {
    bit          read;
    logic [4:0]  phy;
    logic [4:0]  register_number;
    logic [15:0] data;
    int          preamble;
  } frame_t;

  frame_t frames[$];

  // Drive one bit after a rising edge, with the response delay
  task automatic phy_bit(input logic value, input bit drive);
    fork
      begin
        #(response_delay);
        phy_drive = drive;
        phy_out = value;
      end
    join_none
  endtask

  task automatic parse_frames();
    int ones;
    logic [1:0] field_start;
    logic [1:0] opcode;
    logic [4:0] address;
    logic [4:0] register_address;
    logic [15:0] data;
    logic [1:0] turnaround;
    frame_t frame;

    forever begin
      // Preamble and start
      ones = 0;
      forever begin
        @(posedge mdc);
        if (reset) ones = 0;
        else if (bus === 1'b1) ones++;
        else if (bus === 1'b0 && ones > 0) break;
        else ones = 0;
      end
      field_start[1] = 1'b0;
      @(posedge mdc);
      field_start[0] = bus;

      // Opcode and addresses
      for (int position = 1; position >= 0; position--) begin
        @(posedge mdc);
        opcode[position] = bus;
      end
      for (int position = 4; position >= 0; position--) begin
        @(posedge mdc);
        address[position] = bus;
      end
      for (int position = 4; position >= 0; position--) begin
        @(posedge mdc);
        register_address[position] = bus;
      end

      check(ones >= 32, $sformatf("preamble of %0d ones", ones));
      check(field_start == 2'b01, $sformatf("start field %b", field_start));
      check(opcode == 2'b10 || opcode == 2'b01, $sformatf("opcode %b", opcode));
      frame.preamble = ones;
      frame.phy = address;
      frame.register_number = register_address;
      frame.read = opcode == 2'b10;

      if (opcode == 2'b10) begin
        // Read: first turnaround bit released by both, then the PHY drives 0
        // and the data, changing each bit after a rising edge
        @(posedge mdc);
        check(!mdio_drive, "master drives the first turnaround bit of a read");
        turnaround[1] = bus;
        data = registers[address][register_address];
        if (present[address]) phy_bit(1'b0, !late_turnaround);
        @(posedge mdc);
        check(!mdio_drive, "master drives the second turnaround bit of a read");
        turnaround[0] = bus;
        check(!present[address] || turnaround == {1'b1, late_turnaround},
              $sformatf("read turnaround %b", turnaround));
        if (present[address]) phy_bit(data[15], 1'b1);
        for (int position = 15; position >= 0; position--) begin
          @(posedge mdc);
          check(!mdio_drive, "master drives MDIO while the PHY answers a read");
          if (present[address]) begin
            if (position > 0) phy_bit(data[position - 1], 1'b1);
            else phy_bit(1'b1, 1'b0);
          end
        end
        frame.data = present[address] ? data : 16'hffff;
      end else if (opcode == 2'b01) begin
        for (int position = 1; position >= 0; position--) begin
          @(posedge mdc);
          turnaround[position] = bus;
          check(mdio_drive, "master releases MDIO in the turnaround of a write");
        end
        check(turnaround == 2'b10, $sformatf("write turnaround %b", turnaround));
        for (int position = 15; position >= 0; position--) begin
          @(posedge mdc);
          data[position] = bus;
          check(mdio_drive, "master releases MDIO in the data of a write");
        end
        if (present[address]) registers[address][register_address] = data;
        frame.data = data;
      end
      frames.push_back(frame);
      frames_seen++;
    end
  endtask

  // Restart the PHY model at a master reset, which a real PHY would only do
  // after the next 32 ones of preamble
  initial begin
    forever begin
      fork
        parse_frames();
        @(posedge reset);
      join_any
      disable fork;
      phy_drive = 1'b0;
      phy_out = 1'b1;
      @(negedge reset);
    end
  end

  // Reset lengths of the phase sweep, in host_clk cycles
  int reset_lengths[] = '{1, 2, 5, 11, 12, 22, 33};
  int resets_swept = 0;

  // Requests
  task automatic request(input bit is_read, input int phy_address, input int register_address,
                         input logic [15:0] data);
    @(negedge clk);
    start = 1'b1;
    read = is_read;
    phy = 5'(phy_address);
    register_number = 5'(register_address);
    write_data = data;
    @(negedge clk);
    start = 1'b0;
    read = 1'bx;
    phy = 'x;
    register_number = 'x;
    write_data = 'x;
    check(busy === 1'b1, "busy not set after start");
  endtask

  task automatic wait_idle(output longint cycles);
    cycles = 0;
    while (busy !== 1'b0 && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < 5000, "busy never fell");
  endtask

  // One frame through the PHY model
  task automatic transaction(input bit is_read, input int phy_address, input int register_address,
                             input logic [15:0] data);
    longint cycles;
    frame_t frame;
    logic [15:0] expected;

    expected = is_read ? (present[phy_address] ? registers[phy_address][register_address] : 16'hffff)
                       : data;
    request(is_read, phy_address, register_address, data);
    wait_idle(cycles);
    repeat (40) @(negedge clk);

    // The first bit leaves at the next data step, 1 to MDC_CYCLES cycles after
    // start, and busy falls one period after the last bit began
    check(cycles > 64 * MDC_CYCLES && cycles <= 65 * MDC_CYCLES,
          $sformatf("busy fell %0d cycles after start was taken", cycles));
    if (frames.size() != 1) begin
      check(1'b0, $sformatf("%0d frames seen for one request", frames.size()));
      frames.delete();
      return;
    end
    frame = frames.pop_front();
    check(frame.read == is_read && frame.phy == 5'(phy_address) &&
          frame.register_number == 5'(register_address),
          $sformatf("frame %s PHY %0d register %0d, expected %s %0d %0d",
                    frame.read ? "read" : "write", frame.phy, frame.register_number,
                    is_read ? "read" : "write", phy_address, register_address));
    check(frame.data == expected, $sformatf("frame data %h, expected %h", frame.data, expected));
    if (is_read) begin
      check(read_data == expected, $sformatf("read_data %h, expected %h (PHY %0d register %0d)",
                                             read_data, expected, phy_address, register_address));
      check(turnaround_error == (!present[phy_address] || late_turnaround),
            $sformatf("turnaround_error %b after a read of PHY %0d", turnaround_error, phy_address));
    end
  endtask

  initial begin
    #20ms;
    check(1'b0, "timeout");
    finish_test();
  end

  initial begin
    longint cycles;
    logic [15:0] previous;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("mdio master: seed %0d", seed);
    for (int address = 0; address < 32; address++) begin
      present[address] = address < 4 || address == 17;
      for (int register_address = 0; register_address < 32; register_address++)
        registers[address][register_address] = 16'($urandom);
    end

    // Reset
    repeat (10) @(negedge clk);
    check(!mdio_drive && !busy, "MDIO driven or busy in reset");
    reset = 1'b0;
    repeat (45) @(negedge clk);
    in_reset_window = 1'b0;
    check(!busy && !mdio_drive, "busy or MDIO driven while idle");

    // Writes and reads, PHY answering 100 ns after the rising edge
    $display("mdio master: writes and reads");
    transaction(1'b0, 1, 4, 16'h1234);
    transaction(1'b1, 1, 4, 'x);
    transaction(1'b0, 17, 31, 16'h8001);
    transaction(1'b1, 17, 31, 'x);
    transaction(1'b1, 0, 0, 'x);
    transaction(1'b1, 3, 1, 'x);
    check(periods_checked > 100, $sformatf("only %0d MDC periods measured", periods_checked));

    // Extremes of the clause 22 read delay, 0 to 300 ns
    $display("mdio master: PHY read delay 5 ns and 295 ns");
    response_delay = 5.0;
    for (int trial = 0; trial < 3; trial++) transaction(1'b1, trial, 2 + trial, 'x);
    response_delay = 295.0;
    for (int trial = 0; trial < 3; trial++) transaction(1'b1, trial, 9 + trial, 'x);
    response_delay = 100.0;

    // Absent PHY reads all ones with the turnaround error, which the next good read clears
    $display("mdio master: read of an absent PHY");
    transaction(1'b1, 9, 3, 'x);
    transaction(1'b0, 9, 3, 16'h0f0f);
    check(turnaround_error === 1'b1, "a write cleared the turnaround error");
    transaction(1'b1, 2, 3, 'x);

    // PHY that leaves the second turnaround bit released
    $display("mdio master: PHY late in the turnaround");
    late_turnaround = 1'b1;
    transaction(1'b1, 1, 6, 'x);
    late_turnaround = 1'b0;
    transaction(1'b1, 1, 6, 'x);

    // Random frames
    $display("mdio master: random frames");
    for (int trial = 0; trial < 20; trial++) begin
      int address;
      address = $urandom_range(0, 4);
      if (address == 4) address = 17;
      transaction($urandom_range(0, 1), address, $urandom_range(0, 31), 16'($urandom));
    end

    // Start while busy is ignored
    $display("mdio master: start while busy");
    previous = registers[2][7];
    request(1'b0, 1, 5, 16'haaaa);
    repeat (300) @(negedge clk);
    start = 1'b1;
    read = 1'b0;
    phy = 5'd2;
    register_number = 5'd7;
    write_data = 16'h5555;
    @(negedge clk);
    start = 1'b0;
    wait_idle(cycles);
    repeat (100) @(negedge clk);
    check(frames.size() == 1, $sformatf("%0d frames for a start while busy", frames.size()));
    frames.delete();
    check(registers[1][5] == 16'haaaa && registers[2][7] == previous,
          "start while busy was not ignored");

    // Back-to-back requests
    $display("mdio master: back-to-back requests");
    transaction(1'b0, 3, 30, 16'hc3c3);
    transaction(1'b1, 3, 30, 'x);

    // Reset at every MDC phase
    // Each reset cuts a frame after 1 to 60 of its bits. It is raised phase
    // and a half host_clk cycles after MDC rose, so the master first sees it
    // phase + 1 cycles after the rise, and phases 0 to 10 land in the high half.
    $display("mdio master: reset at each of the %0d MDC phases, %0d lengths from %0d to %0d cycles",
             MDC_CYCLES, $size(reset_lengths), reset_lengths[0], reset_lengths[$size(reset_lengths) - 1]);
    in_reset_window = 1'b1;
    foreach (reset_lengths[index]) begin
      for (int phase_index = 0; phase_index < MDC_CYCLES; phase_index++) begin
        request(phase_index % 2 == 1, 1, phase_index, 16'($urandom));
        repeat ($urandom_range(1, 60)) @(posedge mdc);
        @(negedge clk);
        repeat (phase_index) @(negedge clk);
        reset = 1'b1;
        @(negedge clk);
        check(!mdio_drive, $sformatf("MDIO driven one cycle into a reset at phase %0d", phase_index));
        repeat (reset_lengths[index] - 1) @(negedge clk);
        reset = 1'b0;
        resets_swept++;
        repeat (60) @(negedge clk);
      end
      $display("mdio master: %0d resets so far, the last %0d of %0d cycles, shortest MDC high %0.3f ns, low %0.3f ns, period %0.3f ns",
               resets_swept, MDC_CYCLES, reset_lengths[index], shortest_high, shortest_low, shortest_period);
    end
    repeat (100) @(negedge clk);
    frames.delete();
    in_reset_window = 1'b0;

    // The master works again after the sweep
    transaction(1'b0, 2, 20, 16'h6b6b);
    transaction(1'b1, 2, 20, 'x);

    // Reset in mid-frame, then a request in the first cycle after it
    $display("mdio master: reset in mid-frame");
    request(1'b1, 2, 3, 'x);
    repeat (800) @(negedge clk);
    reset = 1'b1;
    in_reset_window = 1'b1;
    repeat (3) @(negedge clk);
    check(!busy && !mdio_drive, "busy or MDIO driven in reset");
    repeat (5) @(negedge clk);
    reset = 1'b0;
    frames.delete();
    start = 1'b1;
    read = 1'b1;
    phy = 5'd3;
    register_number = 5'd12;
    @(negedge clk);
    start = 1'b0;
    check(busy === 1'b1, "start in the first cycle after reset not taken");
    wait_idle(cycles);
    in_reset_window = 1'b0;
    repeat (40) @(negedge clk);

    // The cut frame must not have completed as a read at the PHY
    while (frames.size() > 1) void'(frames.pop_front());
    if (frames.size() == 1) begin
      frame_t frame;
      frame = frames.pop_front();
      check(frame.read && frame.phy == 5'd3 && frame.register_number == 5'd12,
            $sformatf("frame after reset is PHY %0d register %0d", frame.phy, frame.register_number));
      check(read_data == registers[3][12], $sformatf("read after reset gives %h, expected %h",
                                                     read_data, registers[3][12]));
    end else check(1'b0, "no frame after reset");

    finish_test();
  end

endmodule

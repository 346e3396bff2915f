// Core register block

module core_registers (
    input  logic            clk,
    input  logic            reset,

    input  logic            bus_start,
    input  logic            bus_write,
    input  logic [15:0]     bus_address,
    input  logic [31:0]     bus_write_data,
    output logic            bus_done,
    output logic [31:0]     bus_read_data,
    output logic            bus_not_ready,
    output logic            bus_error,

    // statistics of the ports and links
    output logic [3:0]      mac_stat_select,
    input  logic [7:0][31:0] mac_stat_value,
    output logic [1:0]      link_stat_select,
    input  logic [7:0][31:0] buffer_stat,
    input  logic [3:0][31:0] dispatch_stat
);

  // Statistics selects that read as zero in every unit
  localparam logic [3:0] MAC_NONE  = 4'd15;
  localparam logic [1:0] LINK_NONE = 2'd3;

  // Decode the counter
  // Port k is bus_address bits 6:4 and counter n bits 3:0. Engine status
  // words 2 to 4 of link e are the dispatch statistics 0 to 2.
  logic       mac_read;
  logic       buffer_read;
  logic       dispatch_read;
  logic [2:0] port;
  logic [1:0] link;
  logic [3:0] counter;
  logic [1:0] dispatch_counter;

  assign port             = bus_address[6:4];
  assign link             = bus_address[5:4];
  assign counter          = bus_address[3:0];
  assign dispatch_counter = 2'(counter - 4'd2);

  assign mac_read      = bus_address[15:7] == 9'h002 && counter < 4'd10;
  assign buffer_read   = bus_address[15:7] == 9'h004 && counter < 4'd2;
  assign dispatch_read = bus_address[15:6] == 10'h00C && counter >= 4'd2 && counter <= 4'd4;

  // Steer the selects
  // Only the addressed port or link gets a live select, and the others read
  // zero, so the value can be gathered with an OR over the die.
  logic [7:0] mac_pick;
  logic [7:0] buffer_pick;
  logic [3:0] dispatch_pick;
  logic [3:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      mac_stat_select  <= MAC_NONE;
      link_stat_select <= LINK_NONE;
      mac_pick         <= '0;
      buffer_pick      <= '0;
      dispatch_pick    <= '0;
    end else if (bus_start) begin
      mac_stat_select  <= mac_read ? counter : MAC_NONE;
      link_stat_select <= buffer_read ? counter[1:0] : dispatch_read ? dispatch_counter : LINK_NONE;
      mac_pick         <= mac_read && !bus_write ? 8'(1) << port : 8'd0;
      buffer_pick      <= buffer_read && !bus_write ? 8'(1) << port : 8'd0;
      dispatch_pick    <= dispatch_read && !bus_write ? 4'(1) << link : 4'd0;
    end
  end

  // Gather per link, then across links
  logic [3:0][31:0] link_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_value <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        link_value[e] <= (mac_pick[2*e]     ? mac_stat_value[2*e]     : 32'd0)
                       | (mac_pick[2*e+1]   ? mac_stat_value[2*e+1]   : 32'd0)
                       | (buffer_pick[2*e]   ? buffer_stat[2*e]       : 32'd0)
                       | (buffer_pick[2*e+1] ? buffer_stat[2*e+1]     : 32'd0)
                       | (dispatch_pick[e]   ? dispatch_stat[e]       : 32'd0);
      end
    end
  end

  // Answer five cycles after the start
  // The top level registers the selects and the values once each on their
  // way across the die.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage         <= '0;
      bus_done      <= 1'b0;
      bus_read_data <= '0;
    end else begin
      stage    <= {stage[2:0], bus_start};
      bus_done <= stage[3];
      if (stage[3]) bus_read_data <= link_value[0] | link_value[1] | link_value[2] | link_value[3];
    end
  end

  assign bus_not_ready = 1'b0;
  assign bus_error     = 1'b0;

endmodule

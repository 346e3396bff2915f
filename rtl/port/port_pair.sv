// Link port pair

module port_pair
  import kenema_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset,

  input  logic                     link_bypass,
  input  logic                     fault_forward,
  input  logic                     engine_in_reset,
  input  logic                     engine_idle,

  input  logic [1:0]               frame_word_valid,
  input  logic [1:0][31:0]         frame_word,
  input  logic [1:0]               frame_end,
  input  logic [1:0][2:0]          frame_status,
  input  logic [1:0][10:0]         frame_length,
  input  logic [1:0]               frame_length_agrees,

  output logic                     header_write,
  output logic [8:0]               header_address,
  output logic [31:0]              header_data,

  output logic                     desc_valid,
  input  logic                     desc_ready,
  output logic [DESC_WIDTH-1:0]    desc_data,

  input  logic                     verdict_valid,
  output logic                     verdict_ready,
  input  logic [VERDICT_WIDTH-1:0] verdict_data,

  output logic                     count_valid,
  output logic [11:0]              count_rule,
  output logic [10:0]              count_bytes,
  input  logic [4:0]               count_free,

  output logic [1:0]               push_valid,
  output logic [1:0][31:0]         push_word,
  output logic [1:0]               push_last,
  output logic [1:0][1:0]          push_bytes,
  input  logic [1:0]               push_ready,
  output logic [1:0]               gap_short,
  input  logic [1:0]               tx_frame_done,

  output logic [1:0]               frame_waiting,
  output logic [1:0]               frame_released,

  input  logic [1:0]               stat_select,
  output logic [1:0][31:0]         buffer_stat,
  output logic [31:0]              dispatch_stat
);

  logic [1:0][12:0] commit_pointer;
  logic [1:0][12:0] release_pointer;
  logic [1:0]       egress_read;
  logic [1:0][11:0] egress_address;
  logic [1:0]       egress_grant;
  logic [1:0]       egress_data_valid;
  logic [1:0]       dispatch_read;
  logic [11:0]      dispatch_address;
  logic [1:0]       dispatch_grant;
  logic [1:0][35:0] read_data;
  logic [1:0][5:0]  head_seq;
  logic [1:0]       resolve_valid;
  logic [5:0]       resolve_seq;
  logic [1:0]       resolve_code;
  logic [21:0]      stamp_count;

  // Ring and egress per ingress port
  // Frames received on port d leave on port d xor 1, so the transmit side
  // signals are crossed here.
  for (genvar d = 0; d < 2; d++) begin : port
    packet_buffer buffer (
      .core_clk            (core_clk),
      .core_reset          (core_reset),
      .frame_word_valid    (frame_word_valid[d]),
      .frame_word          (frame_word[d]),
      .frame_end           (frame_end[d]),
      .frame_status        (frame_status[d]),
      .frame_length        (frame_length[d]),
      .frame_length_agrees (frame_length_agrees[d]),
      .stamp_count         (stamp_count),
      .commit_pointer      (commit_pointer[d]),
      .release_pointer     (release_pointer[d]),
      .egress_read         (egress_read[d]),
      .egress_address      (egress_address[d]),
      .dispatch_read       (dispatch_read[d]),
      .dispatch_address    (dispatch_address),
      .egress_grant        (egress_grant[d]),
      .dispatch_grant      (dispatch_grant[d]),
      .egress_data_valid   (egress_data_valid[d]),
      .read_data           (read_data[d]),
      .stat_select         (stat_select),
      .stat_value          (buffer_stat[d])
    );

    egress egress (
      .core_clk          (core_clk),
      .core_reset        (core_reset),
      .resolve_valid     (resolve_valid[d]),
      .resolve_seq       (resolve_seq),
      .resolve_code      (resolve_code),
      .head_seq          (head_seq[d]),
      .egress_read       (egress_read[d]),
      .egress_address    (egress_address[d]),
      .egress_grant      (egress_grant[d]),
      .egress_data_valid (egress_data_valid[d]),
      .read_data         (read_data[d]),
      .release_pointer   (release_pointer[d]),
      .frame_released    (frame_released[d]),
      .push_valid        (push_valid[d ^ 1]),
      .push_word         (push_word[d ^ 1]),
      .push_last         (push_last[d ^ 1]),
      .push_bytes        (push_bytes[d ^ 1]),
      .push_ready        (push_ready[d ^ 1]),
      .gap_short         (gap_short[d ^ 1]),
      .tx_frame_done     (tx_frame_done[d ^ 1])
    );
  end

  // Flag a ring that holds frames not yet released
  always_ff @(posedge core_clk)
    if (core_reset)
      frame_waiting <= '0;
    else
      for (int d = 0; d < 2; d++)
        frame_waiting[d] <= commit_pointer[d] != release_pointer[d];

  header_dispatch dispatch (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .link_bypass         (link_bypass),
    .fault_forward       (fault_forward),
    .engine_in_reset     (engine_in_reset),
    .engine_idle         (engine_idle),
    .commit_pointer      (commit_pointer),
    .dispatch_read       (dispatch_read),
    .dispatch_address    (dispatch_address),
    .dispatch_grant      (dispatch_grant),
    .read_data           (read_data),
    .head_seq            (head_seq),
    .resolve_valid       (resolve_valid),
    .resolve_seq         (resolve_seq),
    .resolve_code        (resolve_code),
    .header_write        (header_write),
    .header_address      (header_address),
    .header_data         (header_data),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .verdict_valid       (verdict_valid),
    .verdict_ready       (verdict_ready),
    .verdict_data        (verdict_data),
    .count_valid         (count_valid),
    .count_rule          (count_rule),
    .count_bytes         (count_bytes),
    .count_free          (count_free),
    .stamp_count         (stamp_count),
    .stat_select         (stat_select),
    .stat_value          (dispatch_stat)
  );

endmodule

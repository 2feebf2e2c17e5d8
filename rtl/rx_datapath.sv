// ============================================================================
// rx_datapath.sv : receive combining pipeline and decoder feed
// ============================================================================

module rx_datapath (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // configuration shadow
  input  logic         core_ready,
  input  logic [23:0]  cfg_rot_base,
  input  logic [5:0]   cfg_rot_step,

  // demodulator
  input  logic         rx_valid,
  input  logic [255:0] rx_llr,
  input  logic [2:0]   rx_pid,
  input  logic [1:0]   rx_rv,
  input  logic [3:0]   rx_beat,
  input  logic         rx_ndi,
  input  logic         rx_erased,
  input  logic [3:0]   rx_weight,

  // process control
  output logic         hdr_valid,
  output logic [2:0]   hdr_pid,
  output logic [1:0]   hdr_rv,
  output logic [3:0]   hdr_beat,
  output logic         hdr_ndi,
  output logic         hdr_erased,
  output logic         ev_rx_dropped,
  input  logic         beat_accept,
  input  logic         beat_new,
  input  logic         beat_release,
  input  logic         beat_complete,
  input  logic [7:0]   process_released,
  input  logic [15:0]  replay_tags,
  output logic         replay_empty_valid,
  output logic [2:0]   replay_empty_pid,
  output logic [1:0]   replay_empty_tag,

  // decoder feed
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [383:0] dec_data,
  output logic [2:0]   dec_pid,
  output logic [3:0]   dec_row,
  output logic [1:0]   dec_tag,
  output logic         dec_last,
  output logic         dec_abort
);

  // --------------------------------------------------------------------------
  // Row-map stage
  // --------------------------------------------------------------------------

  logic [255:0] beat_llr;
  logic [31:0]  beat_weight;
  logic         weight_load;
  logic         combine_read;
  logic [6:0]   combine_address;
  logic         rotate_valid;
  logic [6:0]   rotate_address;
  logic         rotate_stale;
  logic [47:0]  rotate_amount;
  logic [127:0] row_valid_map;

  rx_ingress u_rx_ingress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .cfg_rot_base    (cfg_rot_base),
    .cfg_rot_step    (cfg_rot_step),
    .rx_valid        (rx_valid),
    .rx_llr          (rx_llr),
    .rx_pid          (rx_pid),
    .rx_rv           (rx_rv),
    .rx_beat         (rx_beat),
    .rx_ndi          (rx_ndi),
    .rx_erased       (rx_erased),
    .rx_weight       (rx_weight),
    .hdr_valid       (hdr_valid),
    .hdr_pid         (hdr_pid),
    .hdr_rv          (hdr_rv),
    .hdr_beat        (hdr_beat),
    .hdr_ndi         (hdr_ndi),
    .hdr_erased      (hdr_erased),
    .ev_rx_dropped   (ev_rx_dropped),
    .beat_accept     (beat_accept),
    .beat_new        (beat_new),
    .beat_llr        (beat_llr),
    .beat_weight     (beat_weight),
    .weight_load     (weight_load),
    .combine_read    (combine_read),
    .combine_address (combine_address),
    .rotate_valid    (rotate_valid),
    .rotate_address  (rotate_address),
    .rotate_stale    (rotate_stale),
    .rotate_amount   (rotate_amount),
    .row_valid_map   (row_valid_map)
  );

  logic [383:0] weighted_beat;

  llr_weight u_llr_weight (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .beat_llr      (beat_llr),
    .beat_weight   (beat_weight),
    .weight_load   (weight_load),
    .weighted_beat (weighted_beat)
  );

  // --------------------------------------------------------------------------
  // Rotate stage
  // --------------------------------------------------------------------------

  logic         add_valid;
  logic [6:0]   add_address;
  logic [7:0]   add_stale;
  logic [383:0] add_beat;

  lane_rotator u_lane_rotator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .weighted_beat  (weighted_beat),
    .rotate_valid   (rotate_valid),
    .rotate_address (rotate_address),
    .rotate_stale   (rotate_stale),
    .rotate_amount  (rotate_amount),
    .add_valid      (add_valid),
    .add_address    (add_address),
    .add_stale      (add_stale),
    .add_beat       (add_beat)
  );

  // --------------------------------------------------------------------------
  // Add and write stages
  // --------------------------------------------------------------------------

  logic [383:0] read_data;
  logic         write_valid;
  logic [6:0]   write_address;
  logic [383:0] write_data;
  logic         replay_read;
  logic [6:0]   replay_address;

  combine_lanes u_combine_lanes (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .add_valid     (add_valid),
    .add_address   (add_address),
    .add_stale     (add_stale),
    .add_beat      (add_beat),
    .read_data     (read_data),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  soft_buffer u_soft_buffer (
    .clk             (clk),
    .reset           (reset),
    .combine_read    (combine_read),
    .combine_address (combine_address),
    .replay_read     (replay_read),
    .replay_address  (replay_address),
    .read_data       (read_data),
    .add_valid       (add_valid),
    .add_address     (add_address),
    .write_data      (write_data)
  );

  // --------------------------------------------------------------------------
  // Replay
  // --------------------------------------------------------------------------

  replay_feed u_replay_feed (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .row_valid_map      (row_valid_map),
    .hdr_pid            (hdr_pid),
    .beat_new           (beat_new),
    .beat_release       (beat_release),
    .beat_complete      (beat_complete),
    .process_released   (process_released),
    .combine_read       (combine_read),
    .replay_tags        (replay_tags),
    .replay_read        (replay_read),
    .replay_address     (replay_address),
    .add_valid          (add_valid),
    .add_address        (add_address),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_data          (read_data),
    .replay_empty_valid (replay_empty_valid),
    .replay_empty_pid   (replay_empty_pid),
    .replay_empty_tag   (replay_empty_tag),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (dec_data),
    .dec_pid            (dec_pid),
    .dec_row            (dec_row),
    .dec_tag            (dec_tag),
    .dec_last           (dec_last),
    .dec_abort          (dec_abort)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // acceptance from process control
  assert property (@(posedge clk) disable iff (reset) !beat_accept || hdr_valid);
  assert property (@(posedge clk) disable iff (reset) !beat_new || (beat_accept && hdr_rv == 2'd0 && hdr_beat == 4'd0));
  assert property (@(posedge clk) disable iff (reset) !beat_release || (hdr_valid && !beat_accept));
  assert property (@(posedge clk) disable iff (reset)
    !beat_complete || (beat_accept && hdr_beat == ((hdr_rv == 2'd0) ? 4'd9 : 4'd1)));

endmodule

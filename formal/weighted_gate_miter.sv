// ============================================================================
// weighted_gate_miter.sv : rx_datapath against its weighted-gate mutant
// ============================================================================

module weighted_gate_miter (
  input  logic         next_reset,
  input  logic         next_scan_en,
  input  logic         next_core_ready,
  input  logic [23:0]  next_cfg_rot_base,
  input  logic [5:0]   next_cfg_rot_step,
  input  logic [15:0]  next_cfg_rx_timeout,
  input  logic         next_rx_valid,
  input  logic [255:0] next_rx_llr,
  input  logic [2:0]   next_rx_pid,
  input  logic [1:0]   next_rx_rv,
  input  logic [3:0]   next_rx_beat,
  input  logic         next_rx_ndi,
  input  logic         next_rx_erased,
  input  logic [3:0]   next_rx_weight,
  input  logic         next_vrd_valid,
  input  logic [2:0]   next_vrd_pid,
  input  logic [1:0]   next_vrd_tag,
  input  logic         next_vrd_pass,
  input  logic         next_dec_ready
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  // One core_clk period is two solver steps. Every input changes just after
  // a rising edge, as it does when a register of the core drives it.
  logic clk;
  logic first;

  core_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  logic         reset;
  logic         scan_en;
  logic         core_ready;
  logic [23:0]  cfg_rot_base;
  logic [5:0]   cfg_rot_step;
  logic [15:0]  cfg_rx_timeout;
  logic         rx_valid;
  logic [255:0] rx_llr;
  logic [2:0]   rx_pid;
  logic [1:0]   rx_rv;
  logic [3:0]   rx_beat;
  logic         rx_ndi;
  logic         rx_erased;
  logic [3:0]   rx_weight;
  logic         vrd_valid;
  logic [2:0]   vrd_pid;
  logic [1:0]   vrd_tag;
  logic         vrd_pass;
  logic         dec_ready;

  always_ff @(posedge clk) begin
    reset          <= next_reset;
    scan_en        <= next_scan_en;
    core_ready     <= next_core_ready;
    cfg_rot_base   <= next_cfg_rot_base;
    cfg_rot_step   <= next_cfg_rot_step;
    cfg_rx_timeout <= next_cfg_rx_timeout;
    rx_valid       <= next_rx_valid;
    rx_llr         <= next_rx_llr;
    rx_pid         <= next_rx_pid;
    rx_rv          <= next_rx_rv;
    rx_beat        <= next_rx_beat;
    rx_ndi         <= next_rx_ndi;
    rx_erased      <= next_rx_erased;
    rx_weight      <= next_rx_weight;
    vrd_valid      <= next_vrd_valid;
    vrd_pid        <= next_vrd_pid;
    vrd_tag        <= next_vrd_tag;
    vrd_pass       <= next_vrd_pass;
    dec_ready      <= next_dec_ready;
  end

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  logic               original_hdr_valid;
  logic [2:0]         original_hdr_pid;
  logic [1:0]         original_hdr_rv;
  logic [3:0]         original_hdr_beat;
  logic               original_hdr_ndi;
  logic               original_hdr_erased;
  logic               original_ev_rx_dropped;
  logic               original_replay_empty_valid;
  logic [2:0]         original_replay_empty_pid;
  logic [1:0]         original_replay_empty_tag;
  logic               original_dec_valid;
  logic [383:0]       original_dec_data;
  logic [2:0]         original_dec_pid;
  logic [3:0]         original_dec_row;
  logic [1:0]         original_dec_tag;
  logic               original_dec_last;
  logic               original_dec_abort;

  logic               mutant_hdr_valid;
  logic [2:0]         mutant_hdr_pid;
  logic [1:0]         mutant_hdr_rv;
  logic [3:0]         mutant_hdr_beat;
  logic               mutant_hdr_ndi;
  logic               mutant_hdr_erased;
  logic               mutant_ev_rx_dropped;
  logic               mutant_replay_empty_valid;
  logic [2:0]         mutant_replay_empty_pid;
  logic [1:0]         mutant_replay_empty_tag;
  logic               mutant_dec_valid;
  logic [383:0]       mutant_dec_data;
  logic [2:0]         mutant_dec_pid;
  logic [3:0]         mutant_dec_row;
  logic [1:0]         mutant_dec_tag;
  logic               mutant_dec_last;
  logic               mutant_dec_abort;

  logic        beat_accept;
  logic        beat_new;
  logic        beat_release;
  logic        beat_complete;
  logic [7:0]  process_released;
  logic [15:0] replay_tags;

  rx_datapath u_original (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .cfg_rot_base       (cfg_rot_base),
    .cfg_rot_step       (cfg_rot_step),
    .rx_valid           (rx_valid),
    .rx_llr             (rx_llr),
    .rx_pid             (rx_pid),
    .rx_rv              (rx_rv),
    .rx_beat            (rx_beat),
    .rx_ndi             (rx_ndi),
    .rx_erased          (rx_erased),
    .rx_weight          (rx_weight),
    .hdr_valid          (original_hdr_valid),
    .hdr_pid            (original_hdr_pid),
    .hdr_rv             (original_hdr_rv),
    .hdr_beat           (original_hdr_beat),
    .hdr_ndi            (original_hdr_ndi),
    .hdr_erased         (original_hdr_erased),
    .ev_rx_dropped      (original_ev_rx_dropped),
    .beat_accept        (beat_accept),
    .beat_new           (beat_new),
    .beat_release       (beat_release),
    .beat_complete      (beat_complete),
    .process_released   (process_released),
    .replay_tags        (replay_tags),
    .replay_empty_valid (original_replay_empty_valid),
    .replay_empty_pid   (original_replay_empty_pid),
    .replay_empty_tag   (original_replay_empty_tag),
    .dec_valid          (original_dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (original_dec_data),
    .dec_pid            (original_dec_pid),
    .dec_row            (original_dec_row),
    .dec_tag            (original_dec_tag),
    .dec_last           (original_dec_last),
    .dec_abort          (original_dec_abort)
  );

  rx_datapath_mutant u_mutant (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .cfg_rot_base       (cfg_rot_base),
    .cfg_rot_step       (cfg_rot_step),
    .rx_valid           (rx_valid),
    .rx_llr             (rx_llr),
    .rx_pid             (rx_pid),
    .rx_rv              (rx_rv),
    .rx_beat            (rx_beat),
    .rx_ndi             (rx_ndi),
    .rx_erased          (rx_erased),
    .rx_weight          (rx_weight),
    .hdr_valid          (mutant_hdr_valid),
    .hdr_pid            (mutant_hdr_pid),
    .hdr_rv             (mutant_hdr_rv),
    .hdr_beat           (mutant_hdr_beat),
    .hdr_ndi            (mutant_hdr_ndi),
    .hdr_erased         (mutant_hdr_erased),
    .ev_rx_dropped      (mutant_ev_rx_dropped),
    .beat_accept        (beat_accept),
    .beat_new           (beat_new),
    .beat_release       (beat_release),
    .beat_complete      (beat_complete),
    .process_released   (process_released),
    .replay_tags        (replay_tags),
    .replay_empty_valid (mutant_replay_empty_valid),
    .replay_empty_pid   (mutant_replay_empty_pid),
    .replay_empty_tag   (mutant_replay_empty_tag),
    .dec_valid          (mutant_dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (mutant_dec_data),
    .dec_pid            (mutant_dec_pid),
    .dec_row            (mutant_dec_row),
    .dec_tag            (mutant_dec_tag),
    .dec_last           (mutant_dec_last),
    .dec_abort          (mutant_dec_abort)
  );

  // --------------------------------------------------------------------------
  // Process control
  // --------------------------------------------------------------------------

  // One proc_ctrl serves both copies and takes the original's header and
  // empty replays. The port check below holds the mutant's to the same
  // values, so its own proc_ctrl would act alike.
  proc_ctrl u_proc_ctrl (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .cfg_rx_timeout     (cfg_rx_timeout),
    .hdr_valid          (original_hdr_valid),
    .hdr_pid            (original_hdr_pid),
    .hdr_rv             (original_hdr_rv),
    .hdr_beat           (original_hdr_beat),
    .hdr_ndi            (original_hdr_ndi),
    .beat_accept        (beat_accept),
    .beat_new           (beat_new),
    .beat_release       (beat_release),
    .beat_complete      (beat_complete),
    .process_released   (process_released),
    .replay_tags        (replay_tags),
    .replay_empty_valid (original_replay_empty_valid),
    .replay_empty_pid   (original_replay_empty_pid),
    .replay_empty_tag   (original_replay_empty_tag),
    .vrd_valid          (vrd_valid),
    .vrd_pid            (vrd_pid),
    .vrd_tag            (vrd_tag),
    .vrd_pass           (vrd_pass),
    .fbo_valid          (),
    .fbo_pid            (),
    .fbo_rv             (),
    .fbo_nack           (),
    .fbo_ndi            (),
    .ev_rx_unexpected   (),
    .ev_rx_released     ()
  );

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic [414:0] original_ports;
  logic [414:0] mutant_ports;

  assign original_ports = {original_hdr_valid, original_hdr_pid, original_hdr_rv, original_hdr_beat, original_hdr_ndi, original_hdr_erased, original_ev_rx_dropped, original_replay_empty_valid, original_replay_empty_pid, original_replay_empty_tag, original_dec_valid, original_dec_data, original_dec_pid, original_dec_row, original_dec_tag, original_dec_last, original_dec_abort};
  assign mutant_ports   = {mutant_hdr_valid, mutant_hdr_pid, mutant_hdr_rv, mutant_hdr_beat, mutant_hdr_ndi, mutant_hdr_erased, mutant_ev_rx_dropped, mutant_replay_empty_valid, mutant_replay_empty_pid, mutant_replay_empty_tag, mutant_dec_valid, mutant_dec_data, mutant_dec_pid, mutant_dec_row, mutant_dec_tag, mutant_dec_last, mutant_dec_abort};

  always_comb begin
    if (!first) begin
      assert (original_ports == mutant_ports);
    end
  end

  // --------------------------------------------------------------------------
  // Soft-buffer macros
  // --------------------------------------------------------------------------

  // Both copies of a macro read one free value, which stands for contents
  // they share. That holds while they see the same reads and the same
  // writes, which is checked here in every step.
  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    logic [63:0] read_value;

    free_word u_read_value (
      .value (read_value)
    );

    assign u_original.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.read_value = read_value;
    assign u_mutant.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.read_value   = read_value;

    always_comb begin
      if (!first) begin
        assert (u_original.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.ren_in
                == u_mutant.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.ren_in);
        assert (u_original.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.raddr_in
                == u_mutant.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.raddr_in);
        assert (u_original.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.wen_in
                == u_mutant.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.wen_in);
        assert (u_original.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.waddr_in
                == u_mutant.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.waddr_in);
        assert (!u_original.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.wen_in
                || u_original.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.wdata_in
                   == u_mutant.u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.wdata_in);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start state and invariants
  // --------------------------------------------------------------------------

  // Both copies start from the same state, any state, and every register
  // outside the weighted beat, its clock gate, the add-stage beat and the
  // result register stays equal. The three banks differ only where no stage
  // reads them.
  `define SAME(path) (u_original.path == u_mutant.path)

  logic [59:0] same;
  logic        cone_same;

  assign cone_same = `SAME(u_llr_weight.weighted_beat) & `SAME(u_lane_rotator.add_beat) & `SAME(u_combine_lanes.write_data)
                   & `SAME(u_llr_weight.u_weighted_gate.g_wide.u_icg.enable_held);

  // ingress register and row-map stage
  assign same[0]  = `SAME(u_rx_ingress.ingress_valid);
  assign same[1]  = `SAME(u_rx_ingress.ingress_llr);
  assign same[2]  = `SAME(u_rx_ingress.ingress_pid) & `SAME(u_rx_ingress.ingress_rv) & `SAME(u_rx_ingress.ingress_beat);
  assign same[3]  = `SAME(u_rx_ingress.ingress_ndi) & `SAME(u_rx_ingress.ingress_erased);
  assign same[4]  = `SAME(u_rx_ingress.ingress_weight);
  assign same[5]  = `SAME(u_rx_ingress.row_valid_map);
  assign same[6]  = `SAME(u_rx_ingress.rotate_valid) & `SAME(u_rx_ingress.rotate_address) & `SAME(u_rx_ingress.rotate_stale);
  assign same[7]  = `SAME(u_rx_ingress.rotate_amount);
  assign same[8]  = `SAME(u_rx_ingress.u_ingress_gate.g_wide.u_icg.enable_held);

  // add and write stages
  assign same[9]  = `SAME(u_lane_rotator.add_valid) & `SAME(u_lane_rotator.add_address) & `SAME(u_lane_rotator.add_stale);
  assign same[10] = `SAME(u_lane_rotator.u_add_gate.g_wide.u_icg.enable_held);
  assign same[11] = `SAME(u_combine_lanes.write_valid) & `SAME(u_combine_lanes.write_address);
  assign same[12] = `SAME(u_combine_lanes.u_result_gate.g_wide.u_icg.enable_held);

  // replay sequencer
  assign same[13] = `SAME(u_replay_feed.pending) & `SAME(u_replay_feed.head_tags) & `SAME(u_replay_feed.priority_mask);
  assign same[14] = `SAME(u_replay_feed.active) & `SAME(u_replay_feed.aborting);
  assign same[15] = `SAME(u_replay_feed.active_process) & `SAME(u_replay_feed.active_pid) & `SAME(u_replay_feed.active_tag);
  assign same[16] = `SAME(u_replay_feed.row_mask);
  assign same[17] = `SAME(u_replay_feed.replay_empty_valid) & `SAME(u_replay_feed.replay_empty_pid)
                  & `SAME(u_replay_feed.replay_empty_tag);

  // fetch and merge stages
  assign same[18] = `SAME(u_replay_feed.fetch_valid) & `SAME(u_replay_feed.fetch_abort) & `SAME(u_replay_feed.fetch_last);
  assign same[19] = `SAME(u_replay_feed.fetch_pid) & `SAME(u_replay_feed.fetch_row) & `SAME(u_replay_feed.fetch_tag);
  assign same[20] = `SAME(u_replay_feed.merge_valid) & `SAME(u_replay_feed.merge_abort) & `SAME(u_replay_feed.merge_last);
  assign same[21] = `SAME(u_replay_feed.merge_pid) & `SAME(u_replay_feed.merge_row) & `SAME(u_replay_feed.merge_tag);
  assign same[22] = `SAME(u_replay_feed.merge_from_result) & `SAME(u_replay_feed.merge_from_macro);

  // output FIFO, decoder register and read credit
  assign same[23] = `SAME(u_replay_feed.fifo_entries);
  assign same[24] = `SAME(u_replay_feed.fifo_count) & `SAME(u_replay_feed.fifo_write_pointer)
                  & `SAME(u_replay_feed.fifo_read_pointer);
  assign same[25] = `SAME(u_replay_feed.dec_valid) & `SAME(u_replay_feed.dec_abort) & `SAME(u_replay_feed.dec_last);
  assign same[26] = `SAME(u_replay_feed.dec_tag) & `SAME(u_replay_feed.dec_row) & `SAME(u_replay_feed.dec_pid);
  assign same[27] = `SAME(u_replay_feed.dec_data);
  assign same[28] = `SAME(u_replay_feed.departed) & `SAME(u_replay_feed.slots);
  assign same[29] = `SAME(u_replay_feed.u_dec_gate.g_wide.u_icg.enable_held);

  // per-copy banks
  for (genvar index = 0; index < 8; index++) begin : g_bank
    assign same[30+index] = `SAME(u_rx_ingress.g_map_word[index].u_word_gate.g_narrow.u_icg.enable_held);
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    assign same[38+index] = `SAME(u_replay_feed.g_fifo_entry[index].u_entry_gate.g_wide.u_icg.enable_held);
  end

  for (genvar macro = 0; macro < 6; macro++) begin : g_port
    assign same[42+3*macro] = `SAME(u_soft_buffer.g_macro[macro].read_enable) & `SAME(u_soft_buffer.g_macro[macro].write_enable);
    assign same[43+3*macro] = `SAME(u_soft_buffer.g_macro[macro].read_address) & `SAME(u_soft_buffer.g_macro[macro].write_address);
    assign same[44+3*macro] = `SAME(u_soft_buffer.g_macro[macro].u_sram.g_128x64.u_macro.rdata_out);
  end

  // The weighted beat is read by the rotate stage, the add-stage beat by the
  // add stage, also when a reset loads the result register with a write
  // still in it, and the result register by the write and merge stages.
  // The original's weighted gate opens whenever the mutant's does.
  logic weighted_read;
  logic add_read;
  logic result_read;

  assign weighted_read = u_original.u_rx_ingress.rotate_valid;
  assign add_read      = u_original.u_lane_rotator.add_valid | u_original.u_combine_lanes.write_valid;
  assign result_read   = u_original.u_combine_lanes.write_valid | (u_original.u_replay_feed.merge_from_result != 6'd0);

  always_comb begin
    if (first) begin
      assume ((same == '1) & cone_same);
    end
  end

  always_comb begin
    if (!first) begin
      for (int index = 0; index < 60; index++) begin
        assert (same[index]);
      end
      assert (!u_mutant.u_llr_weight.u_weighted_gate.g_wide.u_icg.enable_held
              | u_original.u_llr_weight.u_weighted_gate.g_wide.u_icg.enable_held);
      assert (!weighted_read | `SAME(u_llr_weight.weighted_beat));
      assert (!add_read | `SAME(u_lane_rotator.add_beat));
      assert (!result_read | `SAME(u_combine_lanes.write_data));
    end
  end

  `undef SAME

endmodule

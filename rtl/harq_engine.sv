// ============================================================================
// harq_engine.sv : hybrid-ARQ soft-combining engine, top level
// ============================================================================

module harq_engine (
  // clock, reset, test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // demodulator
  input  logic         rx_valid,
  input  logic [255:0] rx_llr,
  input  logic [2:0]   rx_pid,
  input  logic [1:0]   rx_rv,
  input  logic [3:0]   rx_beat,
  input  logic         rx_ndi,
  input  logic         rx_erased,
  input  logic [3:0]   rx_weight,

  // modulator
  output logic         tx_valid,
  output logic [63:0]  tx_data,
  output logic [2:0]   tx_pid,
  output logic [1:0]   tx_rv,
  output logic [3:0]   tx_beat,
  output logic         tx_ndi,

  // far-end feedback in
  input  logic         fbi_valid,
  input  logic [2:0]   fbi_pid,
  input  logic [1:0]   fbi_rv,
  input  logic         fbi_nack,
  input  logic         fbi_ndi,

  // feedback out
  output logic         fbo_valid,
  output logic [2:0]   fbo_pid,
  output logic [1:0]   fbo_rv,
  output logic         fbo_nack,
  output logic         fbo_ndi,

  // decoder feed
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [383:0] dec_data,
  output logic [2:0]   dec_pid,
  output logic [3:0]   dec_row,
  output logic [1:0]   dec_tag,
  output logic         dec_last,
  output logic         dec_abort,

  // verdict
  input  logic         vrd_valid,
  input  logic [2:0]   vrd_pid,
  input  logic [1:0]   vrd_tag,
  input  logic         vrd_pass,

  // encoder
  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic [63:0]  enc_data,
  input  logic [3:0]   enc_beat,

  // APB3
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic apb_reset;

  rst_sync #(
    .STAGES (3)
  ) u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  rst_sync #(
    .STAGES (2)
  ) u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // Core reset as seen from the APB side, so that CORE_READY falls within
  // one apb_clk cycle of core_rst_n and not only after the core has reset.
  logic apb_core_reset;

  rst_sync #(
    .STAGES (2)
  ) u_core_rst_apb_sync (
    .clk       (apb_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (apb_core_reset)
  );

  // APB reset as seen from the core side, so that the transfer loop waits
  // out an APB reset.
  logic core_apb_reset;

  rst_sync #(
    .STAGES (3)
  ) u_apb_rst_core_sync (
    .clk       (core_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_apb_reset)
  );

  // --------------------------------------------------------------------------
  // Configuration shadow and counters
  // --------------------------------------------------------------------------

  logic        core_ready;
  logic [23:0] cfg_rot_base;
  logic [5:0]  cfg_rot_step;
  logic [15:0] cfg_rx_timeout;
  logic [15:0] cfg_tx_timeout;

  logic        ev_rx_dropped;
  logic [1:0]  ev_rx_unexpected;
  logic [3:0]  ev_rx_released;
  logic [3:0]  ev_tx_dropped;
  logic        ev_tx_aborted;
  logic        ev_fb_unexpected;

  logic [95:0] counts;
  logic [61:0] cfg_value;
  logic        cfg_fresh;
  logic        cfg_taken;
  logic        apb_core_ready;
  logic        apb_counts_load;
  logic [95:0] apb_counts;

  event_counters u_event_counters (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .ev_rx_dropped    (ev_rx_dropped),
    .ev_rx_unexpected (ev_rx_unexpected),
    .ev_rx_released   (ev_rx_released),
    .ev_tx_dropped    (ev_tx_dropped),
    .ev_tx_aborted    (ev_tx_aborted),
    .ev_fb_unexpected (ev_fb_unexpected),
    .counts           (counts)
  );

  cdc_bridge u_cdc_bridge (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_apb_reset  (core_apb_reset),
    .scan_en         (scan_en),
    .counts          (counts),
    .core_ready      (core_ready),
    .cfg_rot_base    (cfg_rot_base),
    .cfg_rot_step    (cfg_rot_step),
    .cfg_rx_timeout  (cfg_rx_timeout),
    .cfg_tx_timeout  (cfg_tx_timeout),
    .apb_clk         (apb_clk),
    .apb_reset       (apb_reset),
    .apb_core_reset  (apb_core_reset),
    .cfg_value       (cfg_value),
    .cfg_fresh       (cfg_fresh),
    .cfg_taken       (cfg_taken),
    .apb_core_ready  (apb_core_ready),
    .apb_counts_load (apb_counts_load),
    .apb_counts      (apb_counts)
  );

  apb_regs u_apb_regs (
    .clk         (apb_clk),
    .reset       (apb_reset),
    .scan_en     (scan_en),
    .paddr       (apb_paddr),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .irq         (apb_irq),
    .cfg_value   (cfg_value),
    .cfg_fresh   (cfg_fresh),
    .cfg_taken   (cfg_taken),
    .core_ready  (apb_core_ready),
    .counts_load (apb_counts_load),
    .counts      (apb_counts)
  );

  // --------------------------------------------------------------------------
  // Receive path
  // --------------------------------------------------------------------------

  logic         hdr_valid;
  logic [2:0]   hdr_pid;
  logic [1:0]   hdr_rv;
  logic [3:0]   hdr_beat;
  logic         hdr_ndi;
  logic         hdr_erased;
  logic         beat_accept;
  logic         beat_new;
  logic         beat_release;
  logic         beat_complete;
  logic [7:0]   process_released;
  logic [15:0]  replay_tags;
  logic         replay_empty_valid;
  logic [2:0]   replay_empty_pid;
  logic [1:0]   replay_empty_tag;

  rx_datapath u_rx_datapath (
    .clk                (core_clk),
    .reset              (core_reset),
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
    .hdr_valid          (hdr_valid),
    .hdr_pid            (hdr_pid),
    .hdr_rv             (hdr_rv),
    .hdr_beat           (hdr_beat),
    .hdr_ndi            (hdr_ndi),
    .hdr_erased         (hdr_erased),
    .ev_rx_dropped      (ev_rx_dropped),
    .beat_accept        (beat_accept),
    .beat_new           (beat_new),
    .beat_release       (beat_release),
    .beat_complete      (beat_complete),
    .process_released   (process_released),
    .replay_tags        (replay_tags),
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
  // Process control
  // --------------------------------------------------------------------------

  proc_ctrl u_proc_ctrl (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .cfg_rx_timeout     (cfg_rx_timeout),
    .hdr_valid          (hdr_valid),
    .hdr_pid            (hdr_pid),
    .hdr_rv             (hdr_rv),
    .hdr_beat           (hdr_beat),
    .hdr_ndi            (hdr_ndi),
    .beat_accept        (beat_accept),
    .beat_new           (beat_new),
    .beat_release       (beat_release),
    .beat_complete      (beat_complete),
    .process_released   (process_released),
    .replay_tags        (replay_tags),
    .replay_empty_valid (replay_empty_valid),
    .replay_empty_pid   (replay_empty_pid),
    .replay_empty_tag   (replay_empty_tag),
    .vrd_valid          (vrd_valid),
    .vrd_pid            (vrd_pid),
    .vrd_tag            (vrd_tag),
    .vrd_pass           (vrd_pass),
    .fbo_valid          (fbo_valid),
    .fbo_pid            (fbo_pid),
    .fbo_rv             (fbo_rv),
    .fbo_nack           (fbo_nack),
    .fbo_ndi            (fbo_ndi),
    .ev_rx_unexpected   (ev_rx_unexpected),
    .ev_rx_released     (ev_rx_released)
  );

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------

  logic        assign_valid;
  logic [2:0]  assign_pid;
  logic        abort_valid;
  logic [2:0]  abort_pid;
  logic        parity_valid;
  logic [2:0]  parity_pid;
  logic        final_valid;
  logic [2:0]  final_pid;
  logic        final_sent_valid;
  logic [2:0]  final_sent_pid;
  logic        retx_sent_valid;
  logic [2:0]  retx_sent_pid;
  logic [1:0]  retx_sent_rv;
  logic        retx_sent_ndi;
  logic        retx_sent_taken;
  logic [7:0]  tx_idle;
  logic        tx_idle_next;
  logic [7:0]  tx_ndi_state;
  logic [7:0]  retx_ready;
  logic [15:0] retx_rv;

  tx_path u_tx_path (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .enc_valid        (enc_valid),
    .enc_ready        (enc_ready),
    .enc_data         (enc_data),
    .enc_beat         (enc_beat),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data),
    .tx_pid           (tx_pid),
    .tx_rv            (tx_rv),
    .tx_beat          (tx_beat),
    .tx_ndi           (tx_ndi),
    .assign_valid     (assign_valid),
    .assign_pid       (assign_pid),
    .abort_valid      (abort_valid),
    .abort_pid        (abort_pid),
    .parity_valid     (parity_valid),
    .parity_pid       (parity_pid),
    .final_valid      (final_valid),
    .final_pid        (final_pid),
    .final_sent_valid (final_sent_valid),
    .final_sent_pid   (final_sent_pid),
    .retx_sent_valid  (retx_sent_valid),
    .retx_sent_pid    (retx_sent_pid),
    .retx_sent_rv     (retx_sent_rv),
    .retx_sent_ndi    (retx_sent_ndi),
    .retx_sent_taken  (retx_sent_taken),
    .idle             (tx_idle),
    .idle_next        (tx_idle_next),
    .ndi              (tx_ndi_state),
    .retx_ready       (retx_ready),
    .retx_rv          (retx_rv),
    .ev_tx_aborted    (ev_tx_aborted)
  );

  tx_table u_tx_table (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .cfg_tx_timeout   (cfg_tx_timeout),
    .fbi_valid        (fbi_valid),
    .fbi_pid          (fbi_pid),
    .fbi_rv           (fbi_rv),
    .fbi_nack         (fbi_nack),
    .fbi_ndi          (fbi_ndi),
    .assign_valid     (assign_valid),
    .assign_pid       (assign_pid),
    .abort_valid      (abort_valid),
    .abort_pid        (abort_pid),
    .parity_valid     (parity_valid),
    .parity_pid       (parity_pid),
    .final_valid      (final_valid),
    .final_pid        (final_pid),
    .final_sent_valid (final_sent_valid),
    .final_sent_pid   (final_sent_pid),
    .retx_sent_valid  (retx_sent_valid),
    .retx_sent_pid    (retx_sent_pid),
    .retx_sent_rv     (retx_sent_rv),
    .retx_sent_ndi    (retx_sent_ndi),
    .retx_sent_taken  (retx_sent_taken),
    .idle             (tx_idle),
    .idle_next        (tx_idle_next),
    .ndi              (tx_ndi_state),
    .retx_ready       (retx_ready),
    .retx_rv          (retx_rv),
    .ev_tx_dropped    (ev_tx_dropped),
    .ev_fb_unexpected (ev_fb_unexpected)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, which drives these ports.
  assign scan_out = '0;

endmodule

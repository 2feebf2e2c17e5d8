// ============================================================================
// retx_state_miter.sv : proc_ctrl against its AWAIT_RETX mutant
// ============================================================================

module retx_state_miter (
  input  logic         next_reset,
  input  logic         next_scan_en,
  input  logic         next_core_ready,
  input  logic [15:0]  next_cfg_rx_timeout,
  input  logic         next_rx_valid,
  input  logic [2:0]   next_rx_pid,
  input  logic [1:0]   next_rx_rv,
  input  logic [3:0]   next_rx_beat,
  input  logic         next_rx_ndi,
  input  logic         next_rx_erased,
  input  logic         next_replay_empty_valid,
  input  logic [2:0]   next_replay_empty_pid,
  input  logic [1:0]   next_replay_empty_tag,
  input  logic         next_vrd_valid,
  input  logic [2:0]   next_vrd_pid,
  input  logic [1:0]   next_vrd_tag,
  input  logic         next_vrd_pass
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  // One core_clk period is two solver steps. Every input changes just after
  // a rising edge, as it does when a register of the core drives it.
  logic clk;

  core_clock u_clock (
    .clk   (clk),
    .first ()
  );

  logic        reset;
  logic        scan_en;
  logic        core_ready;
  logic [15:0] cfg_rx_timeout;
  logic        rx_valid;
  logic [2:0]  rx_pid;
  logic [1:0]  rx_rv;
  logic [3:0]  rx_beat;
  logic        rx_ndi;
  logic        rx_erased;
  logic        replay_empty_valid;
  logic [2:0]  replay_empty_pid;
  logic [1:0]  replay_empty_tag;
  logic        vrd_valid;
  logic [2:0]  vrd_pid;
  logic [1:0]  vrd_tag;
  logic        vrd_pass;

  always_ff @(posedge clk) begin
    reset              <= next_reset;
    scan_en            <= next_scan_en;
    core_ready         <= next_core_ready;
    cfg_rx_timeout     <= next_cfg_rx_timeout;
    rx_valid           <= next_rx_valid;
    rx_pid             <= next_rx_pid;
    rx_rv              <= next_rx_rv;
    rx_beat            <= next_rx_beat;
    rx_ndi             <= next_rx_ndi;
    rx_erased          <= next_rx_erased;
    replay_empty_valid <= next_replay_empty_valid;
    replay_empty_pid   <= next_replay_empty_pid;
    replay_empty_tag   <= next_replay_empty_tag;
    vrd_valid          <= next_vrd_valid;
    vrd_pid            <= next_vrd_pid;
    vrd_tag            <= next_vrd_tag;
    vrd_pass           <= next_vrd_pass;
  end

  // --------------------------------------------------------------------------
  // Reset at the start
  // --------------------------------------------------------------------------

  // Both copies start from any state and see reset in their first two
  // cycles. Later resets are free inputs like the rest.
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles != 2'd2) begin
      assume (reset);
    end
  end

  // --------------------------------------------------------------------------
  // Header from the ingress register
  // --------------------------------------------------------------------------

  logic       hdr_valid;
  logic [2:0] hdr_pid;
  logic [1:0] hdr_rv;
  logic [3:0] hdr_beat;
  logic       hdr_ndi;

  logic       original_accept;
  logic       original_new;

  // The row-valid map takes the original's acceptance, and no header output
  // depends on it.
  rx_ingress u_rx_ingress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .cfg_rot_base    (24'd0),
    .cfg_rot_step    (6'd0),
    .rx_valid        (rx_valid),
    .rx_llr          (256'd0),
    .rx_pid          (rx_pid),
    .rx_rv           (rx_rv),
    .rx_beat         (rx_beat),
    .rx_ndi          (rx_ndi),
    .rx_erased       (rx_erased),
    .rx_weight       (4'd0),
    .hdr_valid       (hdr_valid),
    .hdr_pid         (hdr_pid),
    .hdr_rv          (hdr_rv),
    .hdr_beat        (hdr_beat),
    .hdr_ndi         (hdr_ndi),
    .hdr_erased      (),
    .ev_rx_dropped   (),
    .beat_accept     (original_accept),
    .beat_new        (original_new),
    .beat_llr        (),
    .beat_weight     (),
    .weight_load     (),
    .combine_read    (),
    .combine_address (),
    .rotate_valid    (),
    .rotate_address  (),
    .rotate_stale    (),
    .rotate_amount   (),
    .row_valid_map   ()
  );

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  localparam int PORT_BITS = 34;

  logic [PORT_BITS-1:0] original_ports;
  logic [PORT_BITS-1:0] mutant_ports;

  assign original_accept = original_ports[0];
  assign original_new    = original_ports[1];

  proc_ctrl u_original (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .cfg_rx_timeout     (cfg_rx_timeout),
    .hdr_valid          (hdr_valid),
    .hdr_pid            (hdr_pid),
    .hdr_rv             (hdr_rv),
    .hdr_beat           (hdr_beat),
    .hdr_ndi            (hdr_ndi),
    .beat_accept        (original_ports[0]),
    .beat_new           (original_ports[1]),
    .beat_release       (original_ports[2]),
    .beat_complete      (original_ports[3]),
    .replay_tags        (original_ports[19:4]),
    .replay_empty_valid (replay_empty_valid),
    .replay_empty_pid   (replay_empty_pid),
    .replay_empty_tag   (replay_empty_tag),
    .vrd_valid          (vrd_valid),
    .vrd_pid            (vrd_pid),
    .vrd_tag            (vrd_tag),
    .vrd_pass           (vrd_pass),
    .fbo_valid          (original_ports[20]),
    .fbo_pid            (original_ports[23:21]),
    .fbo_rv             (original_ports[25:24]),
    .fbo_nack           (original_ports[26]),
    .fbo_ndi            (original_ports[27]),
    .ev_rx_unexpected   (original_ports[29:28]),
    .ev_rx_released     (original_ports[33:30])
  );

  proc_ctrl_mutant u_mutant (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .cfg_rx_timeout     (cfg_rx_timeout),
    .hdr_valid          (hdr_valid),
    .hdr_pid            (hdr_pid),
    .hdr_rv             (hdr_rv),
    .hdr_beat           (hdr_beat),
    .hdr_ndi            (hdr_ndi),
    .beat_accept        (mutant_ports[0]),
    .beat_new           (mutant_ports[1]),
    .beat_release       (mutant_ports[2]),
    .beat_complete      (mutant_ports[3]),
    .replay_tags        (mutant_ports[19:4]),
    .replay_empty_valid (replay_empty_valid),
    .replay_empty_pid   (replay_empty_pid),
    .replay_empty_tag   (replay_empty_tag),
    .vrd_valid          (vrd_valid),
    .vrd_pid            (vrd_pid),
    .vrd_tag            (vrd_tag),
    .vrd_pass           (vrd_pass),
    .fbo_valid          (mutant_ports[20]),
    .fbo_pid            (mutant_ports[23:21]),
    .fbo_rv             (mutant_ports[25:24]),
    .fbo_nack           (mutant_ports[26]),
    .fbo_ndi            (mutant_ports[27]),
    .ev_rx_unexpected   (mutant_ports[29:28]),
    .ev_rx_released     (mutant_ports[33:30])
  );

  // --------------------------------------------------------------------------
  // Ports equal after the first reset
  // --------------------------------------------------------------------------

  always_comb begin
    if (cycles == 2'd2) begin
      assert (original_ports == mutant_ports);
    end
  end

`ifndef NO_INVARIANTS
  // --------------------------------------------------------------------------
  // Invariants that make the port check inductive
  // --------------------------------------------------------------------------

  localparam logic [1:0] RECEIVING     = 2'd1;
  localparam logic [1:0] AWAIT_VERDICT = 2'd2;
  localparam logic [1:0] AWAIT_RETX    = 2'd3;

  // input registers
  always_comb begin
    if (cycles == 2'd2) begin
      assert (u_original.verdict_valid == u_mutant.verdict_valid);
      assert (u_original.ready_delayed == u_mutant.ready_delayed);
      assert (u_original.verdict_pid == u_mutant.verdict_pid);
      assert (u_original.verdict_tag == u_mutant.verdict_tag);
      assert (u_original.verdict_pass == u_mutant.verdict_pass);
      assert (u_original.last_served == u_mutant.last_served);
    end
  end

  // Every register of an entry is equal, but for the state of process 7 in
  // AWAIT_RETX, which the mutant holds as RECEIVING. The timer has no reset
  // and is equal only while it counts, since every way into a counting state
  // loads it.
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic [1:0] state;
    logic [1:0] state_mutant;
    logic       counting;

    assign state        = u_original.g_process[index].entry_state;
    assign state_mutant = u_mutant.g_process[index].entry_state;
    assign counting     = (state == RECEIVING) | (state == AWAIT_RETX) | u_original.g_process[index].entry_acked;

    always_comb begin
      if (cycles == 2'd2) begin
        if (index == 7) begin
          assert ((state_mutant == state) | ((state == AWAIT_RETX) & (state_mutant == RECEIVING)));
        end else begin
          assert (state_mutant == state);
        end
        assert (u_original.g_process[index].entry_rv == u_mutant.g_process[index].entry_rv);
        assert (u_original.g_process[index].entry_beat == u_mutant.g_process[index].entry_beat);
        assert (u_original.g_process[index].entry_ndi == u_mutant.g_process[index].entry_ndi);
        assert (u_original.g_process[index].entry_acked == u_mutant.g_process[index].entry_acked);
        assert (u_original.g_process[index].entry_tag == u_mutant.g_process[index].entry_tag);
        assert (!counting | (u_original.g_process[index].entry_timer == u_mutant.g_process[index].entry_timer));
        assert (u_original.g_process[index].u_entry_gate.g_narrow.u_icg.enable_held
                == u_mutant.g_process[index].u_entry_gate.g_narrow.u_icg.enable_held);
        assert (u_original.g_process[index].u_timer_gate.g_narrow.u_icg.enable_held
                == u_mutant.g_process[index].u_timer_gate.g_narrow.u_icg.enable_held);
        assert (u_original.slot_valid[index] == u_mutant.slot_valid[index]);
        assert (u_original.slot_rv[index] == u_mutant.slot_rv[index]);
        assert (u_original.slot_nack[index] == u_mutant.slot_nack[index]);
        assert (u_original.slot_ndi[index] == u_mutant.slot_ndi[index]);
      end
    end

    // A process that awaits a verdict or a retransmission holds the last
    // beat of its RV, so no later beat of that RV exists.
    always_comb begin
      if (cycles == 2'd2 && (state == AWAIT_VERDICT || state == AWAIT_RETX)) begin
        assert (u_original.g_process[index].entry_beat == ((u_original.g_process[index].entry_rv == 2'd0) ? 4'd9 : 4'd1));
      end
    end
  end

`endif
endmodule

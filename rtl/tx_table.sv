// ============================================================================
// tx_table.sv : transmit process table, timers and feedback in
// ============================================================================

module tx_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic [15:0] cfg_tx_timeout,

  input  logic        fbi_valid,
  input  logic [2:0]  fbi_pid,
  input  logic [1:0]  fbi_rv,
  input  logic        fbi_nack,
  input  logic        fbi_ndi,

  input  logic        assign_valid,
  input  logic [2:0]  assign_pid,
  input  logic        abort_valid,
  input  logic [2:0]  abort_pid,
  input  logic        parity_valid,
  input  logic [2:0]  parity_pid,
  input  logic        final_valid,
  input  logic [2:0]  final_pid,
  input  logic        final_sent_valid,
  input  logic [2:0]  final_sent_pid,
  input  logic        retx_sent_valid,
  input  logic [2:0]  retx_sent_pid,
  input  logic [1:0]  retx_sent_rv,
  input  logic        retx_sent_ndi,
  output logic        retx_sent_taken,

  output logic [7:0]  idle,
  output logic        idle_next,
  output logic [7:0]  ndi,
  output logic [7:0]  retx_ready,
  output logic [15:0] retx_rv,

  output logic [3:0]  ev_tx_dropped,
  output logic        ev_fb_unexpected
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] SENDING = 2'd1;
  localparam logic [1:0] ACTIVE  = 2'd2;
  localparam logic [1:0] HELD    = 2'd3;

  // --------------------------------------------------------------------------
  // Feedback input register
  // --------------------------------------------------------------------------

  logic       feedback_valid;
  logic [2:0] feedback_pid;
  logic [1:0] feedback_rv;
  logic       feedback_nack;
  logic       feedback_ndi;
  logic       ready_delayed;
  logic       feedback_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      feedback_valid <= 1'b0;
      ready_delayed  <= 1'b0;
    end else begin
      feedback_valid <= fbi_valid;
      ready_delayed  <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    feedback_pid  <= fbi_pid;
    feedback_rv   <= fbi_rv;
    feedback_nack <= fbi_nack;
    feedback_ndi  <= fbi_ndi;
  end

  assign feedback_in = feedback_valid & ready_delayed;

  // --------------------------------------------------------------------------
  // Process entries
  // --------------------------------------------------------------------------

  // Events of one cycle act in this order: encoder beat (abort, assignment
  // or parity), timer expiry, feedback, beats entering tx_*. An abort and an
  // assignment never meet on one process, because only an idle process is
  // assigned.
  logic [7:0] idle_after;
  logic [7:0] dropped;
  logic [7:0] feedback_drop;
  logic [7:0] retx_completed;

  for (genvar index = 0; index < 8; index++) begin : g_process
    logic [1:0]  entry_state;
    logic [1:0]  entry_rv;
    logic        entry_queued;
    logic [2:0]  entry_parity;
    logic        entry_ndi;
    logic        entry_final;
    logic [15:0] entry_timer;

    // encoder beat
    logic abort_hit;
    logic assign_hit;
    logic parity_hit;
    logic final_hit;
    logic restart;

    // An ACK can release a codeword before its last encoder beat, and an
    // abort after that leaves the process idle.
    assign abort_hit  = abort_valid & (abort_pid == index) & (entry_state != IDLE);
    assign assign_hit = assign_valid & (assign_pid == index);
    assign parity_hit = parity_valid & (parity_pid == index);
    assign final_hit  = final_valid & (final_pid == index);
    assign restart    = abort_hit | assign_hit;

    logic [1:0] state_encoder;

    always_comb begin
      if (assign_hit) begin
        state_encoder = SENDING;
      end else if (abort_hit) begin
        state_encoder = HELD;
      end else begin
        state_encoder = entry_state;
      end
    end

    // timer expiry, acting as a NACK for the last RV or ending HELD
    logic timer_zero;
    logic expire;
    logic expire_queue;
    logic expire_drop;
    logic held_end;

    assign timer_zero   = entry_timer[15:1] == 15'd0;
    assign expire       = (entry_state == ACTIVE) & ~entry_queued & ~restart & timer_zero;
    assign expire_queue = expire & (entry_rv != 2'd3);
    assign expire_drop  = expire & (entry_rv == 2'd3);
    assign held_end     = (entry_state == HELD) & timer_zero;

    logic       active_expiry;
    logic       queued_expiry;
    logic [1:0] rv_expiry;

    assign active_expiry = (state_encoder == ACTIVE) & ~expire_drop;
    assign queued_expiry = (entry_queued & ~restart) | expire_queue;
    assign rv_expiry     = entry_rv + {1'b0, expire_queue};

    // feedback
    logic feedback_hit;
    logic feedback_current;
    logic ack_taken;
    logic nack_taken;
    logic nack_queue;
    logic nack_drop;

    assign feedback_hit     = feedback_in & (feedback_pid == index);
    assign feedback_current = feedback_hit & (feedback_ndi == entry_ndi) & active_expiry;
    assign ack_taken        = feedback_current & ~feedback_nack & (feedback_rv <= rv_expiry);
    assign nack_taken       = feedback_current & feedback_nack & ~queued_expiry
                              & (feedback_rv == rv_expiry);
    assign nack_queue       = nack_taken & (rv_expiry != 2'd3);
    assign nack_drop        = nack_taken & (rv_expiry == 2'd3);

    assign feedback_drop[index] = feedback_hit & ~ack_taken & ~nack_taken;

    // Expiry and NACK never both queue in one cycle, because an expiry
    // leaves the process queued or idle.
    logic       queue;
    logic       release_entry;
    logic [1:0] rv_queued;

    assign queue          = expire_queue | nack_queue;
    assign rv_queued      = entry_rv + {1'b0, queue};
    assign dropped[index] = expire_drop | nack_drop;
    assign release_entry  = ack_taken | dropped[index];

    logic [1:0] state_feedback;
    logic       queued_feedback;

    assign state_feedback  = (release_entry | held_end) ? IDLE : state_encoder;
    assign queued_feedback = ~release_entry & (queued_expiry | nack_queue);

    // Beats entering tx_*. A second retransmission beat can still be in the
    // pipeline when its retransmission is cancelled, so it is sent, and
    // completes the retransmission, only while that RV of that codeword is
    // still queued.
    logic final_sent_hit;
    logic retx_sent_hit;
    logic activate;
    logic retx_done;

    assign final_sent_hit = final_sent_valid & (final_sent_pid == index);
    assign retx_sent_hit  = retx_sent_valid & (retx_sent_pid == index);
    assign activate       = final_sent_hit & (state_feedback == SENDING) & entry_final & ~restart;
    assign retx_done      = retx_sent_hit & (state_feedback == ACTIVE) & queued_feedback
                            & (retx_sent_rv == rv_queued) & (retx_sent_ndi == entry_ndi);

    assign retx_completed[index] = retx_done;

    assign idle_after[index] = (state_feedback == IDLE);

    // entry bank
    logic entry_clk;

    clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (restart | parity_hit | final_hit | expire | held_end | feedback_hit
                    | final_sent_hit | retx_sent_hit),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_state  <= IDLE;
        entry_rv     <= 2'd0;
        entry_queued <= 1'b0;
        entry_parity <= 3'd0;
        entry_ndi    <= 1'b0;
        entry_final  <= 1'b0;
      end else begin
        entry_state  <= activate ? ACTIVE : state_feedback;
        entry_rv     <= assign_hit ? 2'd0 : rv_queued;
        entry_queued <= queued_feedback & ~retx_done;
        entry_parity <= assign_hit ? 3'd0 : entry_parity + {2'd0, parity_hit};
        entry_ndi    <= entry_ndi ^ assign_hit;
        entry_final  <= ~restart & (entry_final | final_hit);
      end
    end

    // Transmit timer. Its value is used only in HELD and in ACTIVE while not
    // queued, and every way into those conditions loads it.
    logic timer_clk;
    logic counting;

    assign counting = ((entry_state == ACTIVE) & ~entry_queued) | (entry_state == HELD);

    clk_gate u_timer_gate (
      .clk         (clk),
      .enable      (counting | abort_hit | final_sent_hit | retx_sent_hit),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (abort_hit | activate | retx_done) begin
        entry_timer <= cfg_tx_timeout;
      end else begin
        entry_timer <= entry_timer - 16'd1;
      end
    end

    // outputs to the transmit path
    assign idle[index]           = (entry_state == IDLE);
    assign ndi[index]            = entry_ndi;
    assign retx_ready[index]     = (entry_state == ACTIVE) & entry_queued
                                   & (entry_parity >= {entry_rv, 1'b0});
    assign retx_rv[2*index +: 2] = entry_rv;

    queued_above_rv0 : assert property (@(posedge clk) disable iff (reset)
      !entry_queued || (entry_rv != 2'd0));

    retx_sent_queued : assert property (@(posedge clk) disable iff (reset)
      !(retx_sent_hit && (entry_state == ACTIVE) && (retx_sent_rv == entry_rv)
        && (retx_sent_ndi == entry_ndi)) || entry_queued);

    parity_bound : assert property (@(posedge clk) disable iff (reset)
      entry_parity <= 3'd6);

    held_untouched : assert property (@(posedge clk) disable iff (reset)
      (entry_state != HELD) || !(assign_hit || abort_hit || parity_hit || final_hit));
  end

  assign idle_next       = (idle_after != 8'd0);
  assign retx_sent_taken = (retx_completed != 8'd0);

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  assign ev_fb_unexpected = (feedback_drop != 8'd0);

  always_comb begin
    ev_tx_dropped = 4'd0;
    for (int index = 0; index < 8; index++) begin
      ev_tx_dropped = ev_tx_dropped + {3'd0, dropped[index]};
    end
  end

endmodule

// ============================================================================
// proc_ctrl.sv : receive process table and feedback-out queue
// ============================================================================

module proc_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic [15:0] cfg_rx_timeout,

  input  logic        hdr_valid,
  input  logic [2:0]  hdr_pid,
  input  logic [1:0]  hdr_rv,
  input  logic [3:0]  hdr_beat,
  input  logic        hdr_ndi,
  output logic        beat_accept,
  output logic        beat_new,
  output logic        beat_release,
  output logic        beat_complete,
  output logic [7:0]  process_released,
  output logic [15:0] replay_tags,
  input  logic        replay_empty_valid,
  input  logic [2:0]  replay_empty_pid,
  input  logic [1:0]  replay_empty_tag,

  input  logic        vrd_valid,
  input  logic [2:0]  vrd_pid,
  input  logic [1:0]  vrd_tag,
  input  logic        vrd_pass,

  output logic        fbo_valid,
  output logic [2:0]  fbo_pid,
  output logic [1:0]  fbo_rv,
  output logic        fbo_nack,
  output logic        fbo_ndi,

  output logic [1:0]  ev_rx_unexpected,
  output logic [3:0]  ev_rx_released
);

  localparam logic [1:0] IDLE          = 2'd0;
  localparam logic [1:0] RECEIVING     = 2'd1;
  localparam logic [1:0] AWAIT_VERDICT = 2'd2;
  localparam logic [1:0] AWAIT_RETX    = 2'd3;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest = index[2:0];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Verdict input register
  // --------------------------------------------------------------------------

  logic       verdict_valid;
  logic [2:0] verdict_pid;
  logic [1:0] verdict_tag;
  logic       verdict_pass;
  logic       ready_delayed;
  logic       verdict_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      verdict_valid <= vrd_valid;
      ready_delayed <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    verdict_pid  <= vrd_pid;
    verdict_tag  <= vrd_tag;
    verdict_pass <= vrd_pass;
  end

  // A verdict is judged by core_ready in its own port cycle.
  assign verdict_in = verdict_valid & ready_delayed;

  // --------------------------------------------------------------------------
  // Table signals
  // --------------------------------------------------------------------------

  logic [7:0]      verdict_take;
  logic [7:0]      empty_take;
  logic [7:0]      slot_valid;
  logic [7:0][1:0] slot_rv;
  logic [7:0]      slot_nack;
  logic [7:0]      slot_ndi;
  logic [7:0]      slot_sent;

  // --------------------------------------------------------------------------
  // Beat decision
  // --------------------------------------------------------------------------

  // Every process judges the beat against its own entry, as timer expiry,
  // verdict and empty replay of this cycle have left it. This keeps the
  // process-select mux off the path from the table to beat_accept.
  logic       first_beat;
  logic       last_beat;
  logic [7:0] beat_take;
  logic [7:0] beat_message;
  logic [7:0] beat_reject;
  logic [7:0] beat_release_hit;
  logic       beat_drop;

  // RV1 to RV3 carry beats 0 and 1 only after the header check.
  assign first_beat = (hdr_rv == 2'd0) & (hdr_beat == 4'd0);
  assign last_beat  = (hdr_rv == 2'd0) ? (hdr_beat == 4'd9) : hdr_beat[0];

  assign beat_new      = hdr_valid & first_beat;
  assign beat_accept   = beat_take != 8'd0;
  assign beat_complete = beat_accept & last_beat;
  assign beat_release  = beat_release_hit != 8'd0;
  assign beat_drop     = beat_reject != 8'd0;

  // --------------------------------------------------------------------------
  // Process entries
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < 8; index++) begin : g_process
    logic [1:0]  entry_state;
    logic [1:0]  entry_rv;
    logic [3:0]  entry_beat;
    logic        entry_ndi;
    logic        entry_acked;
    logic [1:0]  entry_tag;
    logic [15:0] entry_timer;

    // timer expiry
    logic timer_zero;
    logic expire;
    logic expire_acked;

    assign timer_zero   = entry_timer[15:1] == 15'd0;
    assign expire       = ((entry_state == RECEIVING) | (entry_state == AWAIT_RETX)) & timer_zero;
    assign expire_acked = entry_acked & timer_zero;

    // verdict and empty replay
    logic verdict_hit;
    logic empty_hit;
    logic pass;
    logic fail;
    logic retx_wait;

    assign verdict_hit         = verdict_in & (verdict_pid == index);
    assign empty_hit           = replay_empty_valid & (replay_empty_pid == index);
    assign verdict_take[index] = verdict_hit & (entry_state == AWAIT_VERDICT) & (verdict_tag == entry_tag);
    assign empty_take[index]   = empty_hit & (entry_state == AWAIT_VERDICT) & ~verdict_take[index]
                                 & (replay_empty_tag == entry_tag);
    assign pass                = verdict_take[index] & verdict_pass;
    assign fail                = (verdict_take[index] & ~verdict_pass) | empty_take[index];
    assign retx_wait           = fail & (entry_rv != 2'd3);

    logic       freed;
    logic [1:0] state_mid;
    logic       acked_mid;

    assign freed = expire | (fail & (entry_rv == 2'd3));

    always_comb begin
      if (freed | pass) begin
        state_mid = IDLE;
      end else if (retx_wait) begin
        state_mid = AWAIT_RETX;
      end else begin
        state_mid = entry_state;
      end
    end

    assign acked_mid = pass | (entry_acked & ~expire_acked);

    // beat
    logic beat_hit;
    logic ndi_match;
    logic other_ndi;
    logic higher_rv;
    logic later_beat;
    logic continues;
    logic repeat_ack;

    assign beat_hit   = hdr_valid & (hdr_pid == index);
    assign ndi_match  = hdr_ndi == entry_ndi;
    assign other_ndi  = beat_hit & ~first_beat & ~ndi_match;
    assign higher_rv  = hdr_rv > entry_rv;
    assign later_beat = (hdr_rv == entry_rv) & (hdr_beat > entry_beat);

    always_comb begin
      case (state_mid)
        RECEIVING:     continues = ndi_match & (higher_rv | later_beat);
        AWAIT_VERDICT: continues = ndi_match & higher_rv;
        AWAIT_RETX:    continues = ndi_match & higher_rv;
        default:       continues = 1'b0;
      endcase
    end

    assign repeat_ack = (state_mid == IDLE) & acked_mid & ndi_match & (hdr_rv != 2'd0);

    assign beat_take[index]    = beat_hit & (first_beat | continues);
    assign beat_message[index] = beat_hit & ~first_beat & repeat_ack & hdr_beat[0];
    assign beat_reject[index]  = beat_hit & ~first_beat & ~continues & ~repeat_ack;

    // A beat of another codeword gives up an open one and its replay.
    assign beat_release_hit[index] = other_ndi & (state_mid != IDLE);
    assign process_released[index] = freed | beat_release_hit[index];

    // entry bank
    logic entry_clk;

    clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (expire | expire_acked | verdict_hit | empty_hit | beat_hit),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_state <= IDLE;
        entry_rv    <= 2'd0;
        entry_beat  <= 4'd0;
        entry_ndi   <= 1'b0;
        entry_acked <= 1'b0;
        entry_tag   <= 2'd0;
      end else if (beat_take[index]) begin
        entry_state <= last_beat ? AWAIT_VERDICT : RECEIVING;
        entry_rv    <= hdr_rv;
        entry_beat  <= hdr_beat;
        entry_ndi   <= hdr_ndi;
        entry_acked <= 1'b0;
        entry_tag   <= entry_tag + {1'b0, last_beat};
      end else begin
        entry_state <= other_ndi ? IDLE : state_mid;
        entry_acked <= acked_mid & ~other_ndi;
      end
    end

    // Receive timer. A dropped beat or verdict can also step it outside the
    // counting states, which is harmless because every way into RECEIVING,
    // AWAIT_RETX or the acknowledged IDLE loads it.
    logic timer_clk;
    logic counting;
    logic timer_load;

    assign counting   = (entry_state == RECEIVING) | (entry_state == AWAIT_RETX) | entry_acked;
    assign timer_load = beat_take[index] | verdict_take[index] | empty_take[index];

    clk_gate u_timer_gate (
      .clk         (clk),
      .enable      (counting | verdict_hit | empty_hit | beat_hit),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (timer_load) begin
        entry_timer <= cfg_rx_timeout;
      end else begin
        entry_timer <= entry_timer - 16'd1;
      end
    end

    // waiting feedback message
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[index] <= 1'b0;
        slot_rv[index]    <= 2'd0;
        slot_nack[index]  <= 1'b0;
        slot_ndi[index]   <= 1'b0;
      end else if (beat_message[index]) begin
        slot_valid[index] <= 1'b1;
        slot_rv[index]    <= hdr_rv;
        slot_nack[index]  <= 1'b0;
        slot_ndi[index]   <= entry_ndi;
      end else if (verdict_take[index] | empty_take[index]) begin
        slot_valid[index] <= 1'b1;
        slot_rv[index]    <= entry_rv;
        slot_nack[index]  <= ~pass;
        slot_ndi[index]   <= entry_ndi;
      end else if (slot_sent[index]) begin
        slot_valid[index] <= 1'b0;
      end
    end

    retx_below_rv3 : assert property (@(posedge clk) disable iff (reset)
      (entry_state != AWAIT_RETX) || (entry_rv != 2'd3));

    acked_in_idle : assert property (@(posedge clk) disable iff (reset)
      !entry_acked || (entry_state == IDLE));

    assign replay_tags[2*index +: 2] = entry_tag;
  end

  // --------------------------------------------------------------------------
  // Feedback out
  // --------------------------------------------------------------------------

  logic [2:0] last_served;
  logic [7:0] above_last;
  logic [2:0] selected_slot;
  logic       slot_waiting;

  assign above_last    = slot_valid & (8'hFE << last_served);
  assign selected_slot = (above_last != 8'd0) ? lowest(above_last) : lowest(slot_valid);
  assign slot_waiting  = slot_valid != 8'd0;
  assign slot_sent     = slot_waiting ? (8'd1 << selected_slot) : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fbo_valid   <= 1'b0;
      fbo_pid     <= 3'd0;
      fbo_rv      <= 2'd0;
      fbo_nack    <= 1'b0;
      fbo_ndi     <= 1'b0;
      last_served <= 3'd7;
    end else begin
      fbo_valid <= slot_waiting;
      if (slot_waiting) begin
        fbo_pid     <= selected_slot;
        fbo_rv      <= slot_rv[selected_slot];
        fbo_nack    <= slot_nack[selected_slot];
        fbo_ndi     <= slot_ndi[selected_slot];
        last_served <= selected_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // A message that replaces a waiting one counts with RX_UNEXPECTED. One
  // verdict, one empty replay and one beat can each add one per cycle.
  logic [7:0] slot_kept;
  logic       verdict_count;
  logic       empty_count;
  logic       beat_count;

  assign slot_kept = slot_valid & ~slot_sent;

  assign verdict_count = (verdict_in & (verdict_take == 8'd0))
                       | ((verdict_take & slot_kept) != 8'd0);
  assign empty_count   = (replay_empty_valid & (empty_take == 8'd0))
                       | ((empty_take & slot_kept) != 8'd0);
  assign beat_count    = beat_drop
                       | ((beat_message & (slot_kept | verdict_take | empty_take)) != 8'd0);

  assign ev_rx_unexpected = {1'b0, verdict_count} + {1'b0, empty_count} + {1'b0, beat_count};

  always_comb begin
    ev_rx_released = 4'd0;
    for (int index = 0; index < 8; index++) begin
      ev_rx_released = ev_rx_released + {3'd0, process_released[index]};
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  header_range : assert property (@(posedge clk) disable iff (reset)
    !hdr_valid || ((hdr_rv == 2'd0) ? (hdr_beat <= 4'd9) : (hdr_beat <= 4'd1)));

  accept_no_drop : assert property (@(posedge clk) disable iff (reset)
    !beat_accept || !beat_drop);

  release_is_drop : assert property (@(posedge clk) disable iff (reset)
    !beat_release || beat_drop);

endmodule

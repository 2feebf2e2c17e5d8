// ============================================================================
// harq_model.svh : reference model and scoreboard
// ============================================================================

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int NONE              = -1;
  localparam int PROCESSES         = 8;
  localparam int REPLAY_SLOTS      = 32;
  localparam int FEEDBACK_SLOTS    = 32;

  localparam int RX_IDLE           = 0;
  localparam int RX_RECEIVING      = 1;
  localparam int RX_AWAIT_VERDICT  = 2;
  localparam int RX_AWAIT_RETX     = 3;

  localparam int TX_IDLE           = 0;
  localparam int TX_SENDING        = 1;
  localparam int TX_ACTIVE         = 2;
  localparam int TX_HELD           = 3;

  localparam int COUNT_RX_DROPPED    = 0;
  localparam int COUNT_RX_UNEXPECTED = 1;
  localparam int COUNT_RX_RELEASED   = 2;
  localparam int COUNT_TX_DROPPED    = 3;
  localparam int COUNT_TX_ABORTED    = 4;
  localparam int COUNT_FB_UNEXPECTED = 5;

  localparam int FEEDBACK_VERDICT  = 0;
  localparam int FEEDBACK_EMPTY    = 1;
  localparam int FEEDBACK_REPEAT   = 2;

  // Guard bands around events whose exact cycle is free
  localparam int GUARD_BEAT_VERDICT = 4;
  localparam int GUARD_TIMER        = 12;
  localparam int GUARD_ABORT        = 6;
  localparam int IDLE_SETTLE        = 16;
  localparam int RETX_SETTLE        = 16;

  // A queued replay starts within a few cycles once the decoder port is free, so one still
  // waiting after this many idle cycles with dec_ready high was dropped.
  localparam int REPLAY_OVERDUE     = 12;
  localparam int REPLAY_LOG         = 8;

  // A retransmission beat chosen before the event that cancels it still reaches tx_*. These
  // are the latest cycles after that event on the ports for a first and a second beat.
  localparam int RETX_FIRST_LATE    = 4;
  localparam int RETX_SECOND_LATE   = 1;

  // An aborted process leaves HELD this many cycles after TX_TIMEOUT from the abort beat on
  // enc_*. The model frees it HELD_EARLY cycles before that, as it does for the ACTIVE timer.
  localparam int HELD_LATENCY       = 1;
  localparam int HELD_EARLY         = 4;

  // ==========================================================================
  // Errors
  // ==========================================================================
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 25) begin
      $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $realtime, text);
    end
  endfunction

  bit quiet_notes = 0;

  function automatic void note(string text);
    if (!quiet_notes) $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      COUNT_RX_DROPPED    : return "RX_DROPPED";
      COUNT_RX_UNEXPECTED : return "RX_UNEXPECTED";
      COUNT_RX_RELEASED   : return "RX_RELEASED";
      COUNT_TX_DROPPED    : return "TX_DROPPED";
      COUNT_TX_ABORTED    : return "TX_ABORTED";
      default             : return "FB_UNEXPECTED";
    endcase
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  // configuration shadow
  int           shadow_base [4];
  int           shadow_step          = 0;
  int           shadow_rx_timeout    = 'h400;
  int           shadow_tx_timeout    = 'h400;

  // event counters
  int           count_value  [6];
  int           count_slack  [6];
  bit           count_moved  [6];
  bit           count_unsure [6];
  int           count_moved_at [6];

  // receive process table and soft buffer
  int           rx_state         [PROCESSES];
  int           rx_rv_last       [PROCESSES];
  int           rx_beat_last     [PROCESSES];
  bit           rx_ndi_taken     [PROCESSES];
  bit           rx_acked         [PROCESSES];
  int           rx_replays       [PROCESSES];
  bit           rx_tag_known     [PROCESSES];
  int           rx_tag_base      [PROCESSES];
  int           rx_expiry        [PROCESSES];
  int           rx_expiry_margin [PROCESSES];
  int           rx_ack_expiry    [PROCESSES];
  logic [15:0]  rx_map           [PROCESSES];
  int           rx_row_visible   [PROCESSES][16];
  logic [383:0] soft_row         [PROCESSES][16];
  int           rx_last_beat     [PROCESSES];
  int           rx_last_verdict  [PROCESSES];
  int           rx_any_beat      = -100;

  // queued and running replays
  bit           replay_used      [REPLAY_SLOTS];
  int           replay_pid       [REPLAY_SLOTS];
  int           replay_index     [REPLAY_SLOTS];
  int           replay_rv        [REPLAY_SLOTS];
  logic [15:0]  replay_required  [REPLAY_SLOTS];
  logic [15:0]  replay_allowed   [REPLAY_SLOTS];
  logic [383:0] replay_rows      [REPLAY_SLOTS][16];
  bit           replay_aborted   [REPLAY_SLOTS];
  bit           replay_empty     [REPLAY_SLOTS];
  bit           replay_started   [REPLAY_SLOTS];
  int           replay_queued    [REPLAY_SLOTS];
  bit           replay_alone     [REPLAY_SLOTS];
  bit           replay_waiting   [REPLAY_SLOTS];
  bit           replay_unanswered[REPLAY_SLOTS];
  bit           replay_unsure    [REPLAY_SLOTS];
  bit           replay_released  [REPLAY_SLOTS];

  // replay on the decoder port
  int           dec_slot          = NONE;
  int           dec_previous_row  = NONE;
  logic [15:0]  dec_sent          = '0;
  int           dec_first_cycle   = 0;
  int           dec_shown         = 0;
  int           dec_first_shown   = 0;
  int           dec_rows          = 0;
  bit           dec_clean         = 0;
  int           dec_ready_low     = -100;
  bit           dec_held          = 0;
  int           dec_busy_cycle    = -100;
  int           dec_read_bound    = 0;
  int           dec_leave         [16];
  logic [383:0] held_data         = '0;
  logic [12:0]  held_fields       = '0;

  // expected feedback messages
  bit           expect_used      [FEEDBACK_SLOTS];
  int           expect_pid       [FEEDBACK_SLOTS];
  int           expect_rv        [FEEDBACK_SLOTS];
  bit           expect_nack      [FEEDBACK_SLOTS];
  bit           expect_ndi       [FEEDBACK_SLOTS];
  int           expect_kind      [FEEDBACK_SLOTS];
  int           expect_created   [FEEDBACK_SLOTS];
  int           expect_deadline  [FEEDBACK_SLOTS];
  bit           expect_optional  [FEEDBACK_SLOTS];
  int           expect_slot     [FEEDBACK_SLOTS];
  int           last_fbo_cycle   = -100;

  // transmit process table and parity store
  int           tx_state         [PROCESSES];
  int           tx_rv_last       [PROCESSES];
  bit           tx_queued        [PROCESSES];
  int           tx_queued_at     [PROCESSES];
  int           tx_parity_count  [PROCESSES];
  bit           tx_ndi_model     [PROCESSES];
  int           tx_expiry        [PROCESSES];
  int           tx_guard_from    [PROCESSES];
  int           tx_guard_until   [PROCESSES];
  int           tx_abort_cycle   [PROCESSES];
  int           tx_active_cycle  [PROCESSES];
  int           tx_idle_since    [PROCESSES];
  int           tx_codeword      [PROCESSES];
  logic [63:0]  tx_parity        [PROCESSES][6];
  int           tx_parity_at     [PROCESSES][6];
  int           tx_release_cycle [PROCESSES];
  int           tx_release_rv    [PROCESSES];
  int           tx_release_serial[PROCESSES];
  bit           tx_release_ndi   [PROCESSES];

  // transmit timer loads, for the delay to the retransmission that an expiry queues
  int           tx_load_cycle    [PROCESSES];
  int           tx_load_timeout  [PROCESSES];
  bit           tx_by_timer      [PROCESSES];
  int           timer_reference  = NONE;
  int           timer_compared   = 0;
  int           tx_last_beat     = -100;
  bit           tx_slot_before   = 0;

  // encoder stream
  int           encoder_expected   = 0;
  bit           encoder_open       = 0;
  bit           encoder_discarding = 0;
  int           codeword_serial    = 0;
  int           codeword_pid       [16];
  bit           codeword_tentative [16];
  bit           codeword_idle      [16][PROCESSES];
  int           codeword_settled   [16][PROCESSES];
  int           codeword_fallback  [16];

  // tentative process as it was before the codeword
  int           prior_idle_since   [16];
  int           prior_abort_cycle  [16];

  // encoder beats due on tx_* four cycles after they are taken
  bit           due_valid  [16];
  int           due_cycle  [16];
  int           due_serial [16];
  int           due_beat   [16];
  logic [63:0]  due_data   [16];
  bit           due_ndi    [16];

  // retransmission between its two beats
  int           retx_pid         = NONE;
  int           retx_rv          = 0;
  int           retx_first_cycle = 0;
  logic [63:0]  retx_second      = '0;
  bit           retx_ndi         = 0;
  int           retx_serial      = NONE;
  bit           retx_withheld    = 0;
  int           retx_stop_cycle  = 0;

  // observations for directed tests
  int           replay_done_count  [PROCESSES];
  logic [15:0]  replay_done_rows   [PROCESSES];
  int           replay_done_tag    [PROCESSES];
  bit           replay_done_abort  [PROCESSES];
  int           replay_done_cycle  [PROCESSES];
  int           replay_seen_count  [PROCESSES];
  logic [15:0]  replay_log_rows    [PROCESSES][REPLAY_LOG];
  int           replay_log_tag     [PROCESSES][REPLAY_LOG];
  bit           replay_log_abort   [PROCESSES][REPLAY_LOG];
  int           feedback_count     [PROCESSES];
  int           feedback_rv_seen   [PROCESSES];
  bit           feedback_nack_seen [PROCESSES];
  bit           feedback_ndi_seen  [PROCESSES];
  int           feedback_cycle     [PROCESSES];
  int           retx_count         [PROCESSES];
  int           retx_last_cycle    [PROCESSES];
  int           retx_start_cycle   [PROCESSES];
  logic [383:0] replay_row_data    [PROCESSES][16];
  int           replay_row_cycle   [PROCESSES][16];
  int           assigned_last      = NONE;
  int           assigned_count     = 0;

  // activity, printed at the end of a run
  int           seen_beats      = 0;
  int           seen_rows       = 0;
  int           seen_replays    = 0;
  int           seen_aborts     = 0;
  int           seen_verdicts   = 0;
  int           seen_feedback   = 0;
  int           seen_tx_beats   = 0;
  int           seen_retx       = 0;
  int           seen_codewords  = 0;
  int           seen_fbi        = 0;
  int           replay_behind   = 0;
  int           replay_depth    = 0;
  int           replay_filled   = 0;
  int           rows_joined     = 0;

  // figures
  int           replay_latency_max = NONE;
  int           ack_latency_max    = NONE;
  int           rate_replays       = 0;
  longint       rate_rows          = 0;
  longint       rate_cycles        = 0;
  int           tx_window_start    = NONE;
  int           tx_window_end      = NONE;
  int           tx_window_beats    = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic int rotation(int rv, int beat);
    return (shadow_base[rv] + shadow_step * beat) % 64;
  endfunction

  function automatic int mother_row(int rv, int beat);
    return (rv == 0) ? beat : 8 + 2 * rv + beat;
  endfunction

  function automatic bit last_beat_of(int rv, int beat);
    return (rv == 0) ? (beat == 9) : (beat == 1);
  endfunction

  function automatic int current_tag(int pid);
    return (rx_tag_base[pid] + rx_replays[pid]) & 3;
  endfunction

  // w = floor(llr * weight / 4), lane j to mother lane (j + shift) mod 64
  function automatic logic [383:0] weigh_and_rotate(logic [255:0] llr, int weight, int shift);
    logic [383:0] row;
    int           value;
    row = '0;
    for (int j = 0; j < 64; j++) begin
      value = $signed(llr[4*j +: 4]);
      value = (value * weight) >>> 2;
      row[6 * ((j + shift) % 64) +: 6] = value[5:0];
    end
    return row;
  endfunction

  // sat31(old + w), with old taken as zero for a stale row
  function automatic logic [383:0] combine(logic [383:0] old, bit stale, logic [383:0] weighted);
    logic [383:0] row;
    int           sum;
    int           previous;
    int           added;
    for (int i = 0; i < 64; i++) begin
      previous = stale ? 0 : $signed(old[6*i +: 6]);
      added    = $signed(weighted[6*i +: 6]);
      sum      = previous + added;
      if (sum > 31) sum = 31;
      if (sum < -31) sum = -31;
      row[6*i +: 6] = sum[5:0];
    end
    return row;
  endfunction

  function automatic int first_difference(logic [383:0] seen, logic [383:0] wanted);
    for (int i = 0; i < 64; i++) begin
      if (seen[6*i +: 6] != wanted[6*i +: 6]) return i;
    end
    return NONE;
  endfunction

  function automatic void count_add(int index);
    if (count_value[index] < 'hFFFF) count_value[index]++;
    count_moved[index]    = 1;
    count_moved_at[index] = cycle;
  endfunction

  function automatic void count_allow(int index);
    count_slack[index]++;
    count_unsure[index] = 1;
  endfunction

  function automatic int open_replays();
    int total;
    total = 0;
    for (int i = 0; i < REPLAY_SLOTS; i++) total += replay_used[i];
    return total;
  endfunction

  function automatic bit replay_pending(int pid);
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && replay_pid[i] == pid && !replay_aborted[i]) return 1;
    end
    return 0;
  endfunction

  // a replay of the process is queued or empty and not yet seen on dec_*
  function automatic bit replay_unseen(int pid);
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && replay_pid[i] == pid && !replay_aborted[i] && (!replay_started[i] || replay_empty[i])) return 1;
    end
    return 0;
  endfunction

  // rows still to read above the held beat of the replay on dec_*
  function automatic int held_rows();
    int slot;
    int rows;
    if (!dec_valid || dec_abort) return 0;
    slot = (dec_slot != NONE) ? dec_slot : find_replay(dec_pid, dec_tag);
    if (slot == NONE || replay_aborted[slot]) return 0;
    rows = 0;
    for (int r = int'(dec_row) + 1; r < 16; r++) rows += replay_required[slot][r] & rx_map[dec_pid][r];
    return rows;
  endfunction

  // The sequencer is on a replay of another process, which still has a row to read that
  // was valid when it was queued. At most five reads are in flight, counting the beat on
  // dec_*, so five such rows above that beat mean that no later replay has been taken.
  function automatic bit sequencer_busy(int pid);
    return dec_valid && int'(dec_pid) != pid && held_rows() >= 5;
  endfunction

  // replays of the process that have certainly not started
  function automatic int queued_behind(int pid);
    int total;
    total = 0;
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      total += replay_used[i] && replay_pid[i] == pid && replay_waiting[i] && !replay_aborted[i] && !replay_started[i];
    end
    return total;
  endfunction

  function automatic bit empty_expected(int slot);
    for (int k = 0; k < FEEDBACK_SLOTS; k++) begin
      if (expect_used[k] && expect_slot[k] == slot && expect_kind[k] == FEEDBACK_EMPTY && !expect_optional[k]) return 1;
    end
    return 0;
  endfunction

  // remove the NACK of an empty replay, or keep it as an allowed message tied to no slot
  function automatic void detach_empty(int slot, bit keep);
    for (int k = 0; k < FEEDBACK_SLOTS; k++) begin
      if (expect_used[k] && expect_slot[k] == slot && expect_kind[k] == FEEDBACK_EMPTY) begin
        if (keep) begin
          expect_optional[k] = 1;
          expect_slot[k]     = NONE;
        end else begin
          expect_used[k] = 0;
        end
      end
    end
  endfunction

  function automatic int lowest_idle();
    for (int q = 0; q < PROCESSES; q++) begin
      if (tx_state[q] == TX_IDLE) return q;
    end
    return NONE;
  endfunction

  // Until beat 0 of a tentative codeword is on tx_*, the design may have given that codeword
  // to its fallback process, so the fallback is not certainly idle.
  function automatic bit maybe_assigned(int q);
    for (int i = 0; i < 16; i++) begin
      if (due_valid[i] && due_beat[i] == 0 && codeword_tentative[due_serial[i] % 16] &&
          codeword_fallback[due_serial[i] % 16] == q) return 1;
    end
    return 0;
  endfunction

  // a transmit process that the design has certainly seen idle
  function automatic bit settled_idle(int q);
    return tx_state[q] == TX_IDLE && tx_idle_since[q] <= cycle - IDLE_SETTLE && !maybe_assigned(q);
  endfunction

  function automatic bit idle_settled();
    for (int q = 0; q < PROCESSES; q++) begin
      if (settled_idle(q)) return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  function automatic void model_reset();
    for (int p = 0; p < PROCESSES; p++) begin
      rx_state[p]         = RX_IDLE;
      rx_rv_last[p]       = 0;
      rx_beat_last[p]     = 0;
      rx_ndi_taken[p]     = 0;
      rx_acked[p]         = 0;
      rx_replays[p]       = 0;
      rx_tag_known[p]     = 0;
      rx_tag_base[p]      = 0;
      rx_expiry[p]        = NONE;
      rx_expiry_margin[p] = 0;
      rx_ack_expiry[p]    = NONE;
      rx_map[p]           = '0;
      rx_last_beat[p]     = -100;
      rx_last_verdict[p]  = -100;
      tx_state[p]         = TX_IDLE;
      tx_rv_last[p]       = 0;
      tx_queued[p]        = 0;
      tx_queued_at[p]     = 0;
      tx_parity_count[p]  = 0;
      tx_ndi_model[p]     = 0;
      tx_expiry[p]        = NONE;
      tx_guard_from[p]    = NONE;
      tx_guard_until[p]   = NONE;
      tx_abort_cycle[p]   = -100;
      tx_active_cycle[p]  = -100;
      tx_idle_since[p]    = cycle;
      tx_codeword[p]      = NONE;
      tx_release_cycle[p] = NONE;
      tx_load_cycle[p]    = NONE;
      tx_by_timer[p]      = 0;
    end
    for (int i = 0; i < REPLAY_SLOTS; i++) replay_used[i] = 0;
    for (int i = 0; i < FEEDBACK_SLOTS; i++) expect_used[i] = 0;
    for (int i = 0; i < 16; i++) due_valid[i] = 0;
    for (int i = 0; i < 6; i++) begin
      if (count_value[i] != 0) count_moved[i] = 1;
      count_value[i]  = 0;
      count_slack[i]  = 0;
      count_unsure[i] = 1;
    end
    dec_slot           = NONE;
    dec_held           = 0;
    retx_pid           = NONE;
    encoder_expected   = 0;
    encoder_open       = 0;
    encoder_discarding = 0;
    shadow_base        = '{0, 0, 0, 0};
    shadow_step        = 0;
    shadow_rx_timeout  = 'h400;
    shadow_tx_timeout  = 'h400;
  endfunction

  // ==========================================================================
  // Receive side
  // ==========================================================================
  function automatic void feedback_expect(int pid, int rv, bit nack, int kind, int slot);
    int free;
    free = NONE;
    for (int i = 0; i < FEEDBACK_SLOTS; i++) begin
      if (expect_used[i] && expect_pid[i] == pid && !expect_optional[i]) begin
        // A newer message replaces a waiting one (FB_REPLACED counts in RX_UNEXPECTED).
        expect_optional[i] = 1;
        count_allow(COUNT_RX_UNEXPECTED);
      end
      if (!expect_used[i] && free == NONE) free = i;
    end
    if (free == NONE) begin
      fail("model: feedback table full");
      return;
    end
    expect_used[free]     = 1;
    expect_pid[free]      = pid;
    expect_rv[free]       = rv;
    expect_nack[free]     = nack;
    expect_ndi[free]      = rx_ndi_taken[pid];
    expect_kind[free]     = kind;
    expect_created[free]  = cycle;
    expect_deadline[free] = cycle + ((kind == FEEDBACK_EMPTY) ? 4000 : 24);
    expect_optional[free] = 0;
    expect_slot[free]     = slot;
  endfunction

  function automatic void abort_replays(int pid);
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && replay_pid[i] == pid) begin
        if (replay_empty[i]) begin
          // Its NACK may already be out, or it may be removed or dropped as unexpected.
          for (int k = 0; k < FEEDBACK_SLOTS; k++) begin
            if (expect_used[k] && expect_slot[k] == i && expect_kind[k] == FEEDBACK_EMPTY) expect_optional[k] = 1;
          end
          count_allow(COUNT_RX_UNEXPECTED);
          replay_used[i] = 0;
        end else begin
          replay_aborted[i] = 1;
        end
      end
    end
  endfunction

  function automatic void extend_replays(int pid, int row);
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && replay_pid[i] == pid && !replay_aborted[i]) begin
        replay_allowed[i][row] = 1'b1;
        replay_rows[i][row]    = soft_row[pid][row];
      end
    end
  endfunction

  // A release removes the process's queued replays unsent. The model's release can be a
  // cycle or two away from the design's, so only a replay that waits behind three more rows
  // of another replay than the sequencer can have in flight is surely still queued. Any other
  // may have been taken, and is then sent whole with its verdict dropped.
  function automatic void release_replays(logic [7:0] processes);
    int rows;
    bit removed [REPLAY_SLOTS];
    bit released [REPLAY_SLOTS];
    rows = held_rows();
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      removed[i]  = 0;
      released[i] = 0;
      if (!replay_used[i] || !processes[replay_pid[i]] || replay_aborted[i] || replay_started[i]) continue;
      if (replay_waiting[i] && int'(dec_pid) != replay_pid[i] && rows >= 8) begin
        removed[i]     = 1;
        replay_used[i] = 0;
      end else begin
        if (replay_empty[i] && !replay_released[i]) count_allow(COUNT_RX_UNEXPECTED);
        released[i]        = 1;
        replay_released[i] = 1;
      end
    end

    // the NACK of a removed empty replay is never sent, that of a released one may be
    for (int k = 0; k < FEEDBACK_SLOTS; k++) begin
      if (expect_used[k] && expect_kind[k] == FEEDBACK_EMPTY && expect_slot[k] != NONE) begin
        if (removed[expect_slot[k]]) begin
          expect_used[k] = 0;
        end else if (released[expect_slot[k]]) begin
          expect_optional[k] = 1;
          expect_slot[k]     = NONE;
        end
      end
    end
  endfunction

  function automatic void queue_replay(int pid, int rv);
    int slot;
    bit behind;
    int depth;
    slot = NONE;
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (!replay_used[i] && slot == NONE) slot = i;
    end

    // queue depth behind another process
    behind = sequencer_busy(pid);
    depth  = behind ? queued_behind(pid) + 1 : 0;
    if (depth > replay_depth) replay_depth = depth;
    if (depth > 1) begin
      replay_behind++;
      note($sformatf("process %0d completed a transmission while %0d of its replays wait behind process %0d", pid,
                     depth - 1, dec_pid));
    end
    rx_replays[pid]++;
    rx_state[pid] = RX_AWAIT_VERDICT;
    if (slot == NONE) begin
      fail("model: replay table full");
      return;
    end
    replay_alone[slot]    = (open_replays() == 0) && (dec_slot == NONE);
    replay_used[slot]     = 1;
    replay_pid[slot]      = pid;
    replay_index[slot]    = rx_replays[pid];
    replay_rv[slot]       = rv;
    replay_required[slot] = rx_map[pid];
    replay_allowed[slot]  = rx_map[pid];
    for (int r = 0; r < 16; r++) replay_rows[slot][r] = soft_row[pid][r];
    replay_aborted[slot]  = 0;
    replay_started[slot]  = 0;
    replay_queued[slot]   = cycle;
    replay_waiting[slot]  = behind;
    replay_unanswered[slot] = 0;
    replay_unsure[slot]   = 0;
    replay_released[slot] = 0;
    replay_empty[slot]    = (rx_map[pid] == 16'h0000);
    if (replay_empty[slot]) feedback_expect(pid, rv, 1'b1, FEEDBACK_EMPTY, slot);
  endfunction

  // Emptiness is decided as a replay starts. An accepted beat takes the process out of
  // AWAIT_VERDICT, so the failed verdict of an empty replay that starts later is dropped.
  // Where the replay may already have started, both outcomes stay allowed.
  function automatic void empty_replays_beat(int pid, bit erased);
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && replay_pid[i] == pid && replay_empty[i] && !replay_aborted[i]) begin
        if (replay_waiting[i]) begin
          detach_empty(i, 0);
          replay_unanswered[i] = 1;
        end else begin
          if (empty_expected(i)) count_allow(COUNT_RX_UNEXPECTED);
          detach_empty(i, 1);
          if (!erased && !replay_unsure[i]) begin
            replay_unsure[i] = 1;
            if (replay_unanswered[i]) count_allow(COUNT_RX_UNEXPECTED);
          end
        end
      end
    end
  endfunction

  // A queued empty replay that is still waiting when a row of its process becomes visible
  // will read that row, so it is sent like any other. Once the wait can no longer be shown
  // it may start in any cycle.
  function automatic void track_waiting_replays();
    int  pid;
    bit  seen;
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (!replay_used[i] || !replay_waiting[i]) continue;
      pid = replay_pid[i];
      if (replay_aborted[i] || replay_started[i] || !sequencer_busy(pid)) begin
        replay_waiting[i] = 0;
        if (replay_empty[i] && !replay_aborted[i] && rx_map[pid] != 16'h0000 && !replay_unsure[i]) begin
          replay_unsure[i] = 1;
          if (replay_unanswered[i]) count_allow(COUNT_RX_UNEXPECTED);
        end
      end else if (replay_empty[i]) begin
        seen = 0;
        for (int r = 0; r < 16; r++) seen |= rx_map[pid][r] && rx_row_visible[pid][r] <= cycle + 1;
        if (seen) begin
          note($sformatf("queued replay %0d of process %0d, empty when queued, has valid rows %04h before it starts",
                         replay_index[i], pid, rx_map[pid]));
          replay_filled++;
          detach_empty(i, 0);
          replay_empty[i]      = 0;
          replay_unanswered[i] = 0;
          replay_required[i]   = rx_map[pid];
          replay_allowed[i]    = rx_map[pid];
          for (int r = 0; r < 16; r++) replay_rows[i][r] = soft_row[pid][r];
        end
      end
    end
  endfunction

  // beat on rx_* in this cycle, taken in the row-map stage
  function automatic void model_ingress(int pid, int rv, int beat, bit ndi, bit erased, int weight, logic [255:0] llr);
    bit           take;
    int           row;
    logic [383:0] weighted;
    seen_beats++;
    if ((rv == 0 && beat > 9) || (rv != 0 && beat > 1)) begin
      count_add(COUNT_RX_DROPPED);
      return;
    end

    take = 0;
    if (rv == 0 && beat == 0) begin
      abort_replays(pid);
      rx_map[pid]        = '0;
      rx_ndi_taken[pid]  = ndi;
      rx_acked[pid]      = 0;
      rx_ack_expiry[pid] = NONE;
      take               = 1;
    end else if (rx_state[pid] == RX_IDLE) begin
      if (rx_acked[pid] && ndi == rx_ndi_taken[pid] && rv != 0) begin
        if (beat == 1) feedback_expect(pid, rv, 1'b0, FEEDBACK_REPEAT, NONE);
      end else begin
        if (ndi != rx_ndi_taken[pid]) rx_acked[pid] = 0;
        count_add(COUNT_RX_UNEXPECTED);
      end
      return;
    end else if (ndi != rx_ndi_taken[pid]) begin
      // a beat of another codeword gives up the open one
      abort_replays(pid);
      rx_state[pid]  = RX_IDLE;
      rx_acked[pid]  = 0;
      rx_expiry[pid] = NONE;
      count_add(COUNT_RX_UNEXPECTED);
      count_add(COUNT_RX_RELEASED);
      return;
    end else begin
      take = (rv > rx_rv_last[pid]) ||
             (rx_state[pid] == RX_RECEIVING && rv == rx_rv_last[pid] && beat > rx_beat_last[pid]);
    end
    if (!take) begin
      count_add(COUNT_RX_UNEXPECTED);
      return;
    end
    empty_replays_beat(pid, erased);

    rx_state[pid]         = RX_RECEIVING;
    rx_expiry[pid]        = cycle + 1 + shadow_rx_timeout;
    rx_expiry_margin[pid] = GUARD_TIMER;
    rx_rv_last[pid]   = rv;
    rx_beat_last[pid] = beat;
    row = mother_row(rv, beat);
    if (!erased) begin
      weighted           = weigh_and_rotate(llr, weight, rotation(rv, beat));
      soft_row[pid][row] = combine(soft_row[pid][row], !rx_map[pid][row], weighted);
      rx_map[pid][row]   = 1'b1;
      rx_row_visible[pid][row] = cycle + 2;
      extend_replays(pid, row);
    end
    if (last_beat_of(rv, beat)) queue_replay(pid, rv);
  endfunction

  function automatic void model_verdict(int pid, int tag, bit pass);
    seen_verdicts++;
    if (rx_state[pid] != RX_AWAIT_VERDICT || !rx_tag_known[pid] || tag != current_tag(pid)) begin
      if (rx_state[pid] == RX_AWAIT_VERDICT && !rx_tag_known[pid]) fail("model: verdict before the replay tag was seen");
      count_add(COUNT_RX_UNEXPECTED);
      return;
    end
    if (pass) begin
      feedback_expect(pid, rx_rv_last[pid], 1'b0, FEEDBACK_VERDICT, NONE);
      rx_state[pid]      = RX_IDLE;
      rx_acked[pid]      = 1;
      rx_ack_expiry[pid] = cycle + 1 + shadow_rx_timeout;
    end else if (rx_rv_last[pid] < 3) begin
      feedback_expect(pid, rx_rv_last[pid], 1'b1, FEEDBACK_VERDICT, NONE);
      rx_state[pid]         = RX_AWAIT_RETX;
      rx_expiry[pid]        = cycle + 1 + shadow_rx_timeout;
      rx_expiry_margin[pid] = GUARD_TIMER;
    end else begin
      feedback_expect(pid, 3, 1'b1, FEEDBACK_VERDICT, NONE);
      rx_state[pid] = RX_IDLE;
      rx_acked[pid] = 0;
      count_add(COUNT_RX_RELEASED);
      release_replays(8'(1 << pid));
    end
  endfunction

  // the failed verdict of an empty replay, seen as its NACK
  function automatic void apply_empty(int slot, int pid);
    bit latest;
    latest = 0;
    if (slot != NONE && replay_used[slot] && replay_empty[slot] && replay_pid[slot] == pid) begin
      latest = (replay_index[slot] == rx_replays[pid]);
      replay_used[slot] = 0;
    end
    if (!latest || rx_state[pid] != RX_AWAIT_VERDICT) return;
    if (rx_rv_last[pid] < 3) begin
      rx_state[pid]         = RX_AWAIT_RETX;
      rx_expiry[pid]        = cycle - 2 + shadow_rx_timeout;
      rx_expiry_margin[pid] = 2 * GUARD_TIMER;
    end else begin
      rx_state[pid] = RX_IDLE;
      rx_acked[pid] = 0;
      count_add(COUNT_RX_RELEASED);
      release_replays(8'(1 << pid));
    end
  endfunction

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  function automatic void transmit_release(int q);
    if (retx_pid == q && !retx_withheld) begin
      retx_withheld   = 1;
      retx_stop_cycle = cycle;
    end
    tx_release_cycle[q] = NONE;
    if (tx_state[q] == TX_ACTIVE && tx_queued[q] && tx_parity_count[q] >= 2 * tx_rv_last[q]) begin
      tx_release_cycle[q]  = cycle;
      tx_release_rv[q]     = tx_rv_last[q];
      tx_release_serial[q] = tx_codeword[q];
      tx_release_ndi[q]    = tx_ndi_model[q];
    end
    tx_state[q]      = TX_IDLE;
    tx_queued[q]     = 0;
    tx_expiry[q]     = NONE;
    tx_idle_since[q] = cycle;
  endfunction

  // An aborted codeword's process is held for TX_TIMEOUT, so that an answer to that
  // codeword cannot reach a later one. 0 acts as 1.
  function automatic void transmit_hold(int q);
    transmit_release(q);
    tx_state[q]  = TX_HELD;
    tx_expiry[q] = cycle + ((shadow_tx_timeout == 0) ? 1 : shadow_tx_timeout) + HELD_LATENCY;
  endfunction

  function automatic void transmit_nack_last(int q, bit by_timer);
    if (tx_rv_last[q] < 3) begin
      tx_rv_last[q]   = tx_rv_last[q] + 1;
      tx_queued[q]    = 1;
      tx_queued_at[q] = cycle;
      tx_expiry[q]    = NONE;
      tx_by_timer[q]  = by_timer;
    end else begin
      transmit_release(q);
      count_add(COUNT_TX_DROPPED);
    end
  endfunction

  function automatic void model_feedback_in(int q, int rv, bit nack, bit ndi);
    seen_fbi++;
    if (tx_state[q] != TX_ACTIVE || ndi != tx_ndi_model[q]) begin
      count_add(COUNT_FB_UNEXPECTED);
    end else if (!nack) begin
      if (rv <= tx_rv_last[q]) transmit_release(q);
      else count_add(COUNT_FB_UNEXPECTED);
    end else if (!tx_queued[q] && rv == tx_rv_last[q]) begin
      tx_guard_from[q]  = NONE;
      tx_guard_until[q] = NONE;
      transmit_nack_last(q, 1'b0);
    end else begin
      count_add(COUNT_FB_UNEXPECTED);
    end
  endfunction

  function automatic void start_codeword();
    int q;
    int slot;
    q = lowest_idle();
    codeword_serial++;
    seen_codewords++;
    slot = codeword_serial % 16;
    if (q == NONE) begin
      fail("encoder beat 0 taken while every transmit process is busy");
      q = 0;
    end
    codeword_fallback[slot] = NONE;
    for (int p = PROCESSES - 1; p >= 0; p--) begin
      codeword_idle[slot][p]    = (tx_state[p] == TX_IDLE);
      codeword_settled[slot][p] = (tx_state[p] == TX_IDLE) && (tx_idle_since[p] <= cycle - IDLE_SETTLE);
      if (codeword_settled[slot][p]) codeword_fallback[slot] = p;
    end
    if (codeword_fallback[slot] == q) codeword_fallback[slot] = NONE;
    codeword_pid[slot]       = q;
    codeword_tentative[slot] = 1;
    prior_idle_since[slot]   = tx_idle_since[q];
    prior_abort_cycle[slot]  = tx_abort_cycle[q];
    tx_state[q]        = TX_SENDING;
    tx_ndi_model[q]    = !tx_ndi_model[q];
    tx_rv_last[q]      = 0;
    tx_queued[q]       = 0;
    tx_parity_count[q] = 0;
    tx_expiry[q]       = NONE;
    tx_codeword[q]     = codeword_serial;
  endfunction

  function automatic void abort_codeword();
    int q;
    q = codeword_pid[codeword_serial % 16];
    if (tx_codeword[q] == codeword_serial && tx_state[q] != TX_IDLE) transmit_hold(q);
    tx_abort_cycle[q] = cycle;
    count_add(COUNT_TX_ABORTED);
  endfunction

  function automatic void take_encoder_beat(int beat, logic [63:0] data);
    int q;
    int slot;
    q = codeword_pid[codeword_serial % 16];
    if (beat <= 9) begin
      slot = (cycle + 4) % 16;
      due_valid[slot]  = 1;
      due_cycle[slot]  = cycle + 4;
      due_serial[slot] = codeword_serial;
      due_beat[slot]   = beat;
      due_data[slot]   = data;
      due_ndi[slot]    = tx_ndi_model[q];
    end else if (tx_codeword[q] == codeword_serial) begin
      tx_parity[q][beat - 10]    = data;
      tx_parity_at[q][beat - 10] = cycle;
      if (tx_state[q] != TX_IDLE) tx_parity_count[q]++;
    end
  endfunction

  function automatic void model_encoder(int beat, logic [63:0] data);
    if (beat == encoder_expected && !encoder_discarding) begin
      if (beat == 0) start_codeword();
      take_encoder_beat(beat, data);
      encoder_expected = (beat + 1) % 16;
      encoder_open     = (encoder_expected != 0);
      return;
    end
    if (beat == 0) begin
      if (encoder_open) abort_codeword();
      encoder_discarding = 0;

      // with no other process idle the beat is dropped like any out-of-sequence beat
      if (encoder_open && lowest_idle() == NONE) begin
        note("out-of-sequence beat 0 dropped, no transmit process idle");
        encoder_discarding = 1;
        encoder_expected   = 0;
        encoder_open       = 0;
        return;
      end
      start_codeword();
      take_encoder_beat(0, data);
      encoder_expected = 1;
      encoder_open     = 1;
      return;
    end
    if (encoder_open) begin
      abort_codeword();
    end else if (!encoder_discarding) begin
      // No codeword is open here, so a count is allowed but not required.
      count_allow(COUNT_TX_ABORTED);
    end
    encoder_discarding = 1;
    encoder_expected   = 0;
    encoder_open       = 0;
  endfunction

  // beat 0 on tx_* names the process that the encoder codeword was given
  function automatic void settle_assignment(int slot, int seen);
    int q;
    int serial;
    q = codeword_pid[slot];
    serial = due_serial[cycle % 16];
    codeword_tentative[slot] = 0;
    assigned_last = seen;
    assigned_count++;
    if (seen == q) return;

    // A lower process released too recently to be seen explains another choice. Any other
    // choice fails, and the model then follows the design so that later beats are checked.
    if (!codeword_idle[slot][seen] || tx_state[seen] != TX_IDLE) begin
      fail($sformatf("codeword given to transmit process %0d, which was busy (expected %0d)", seen, q));
    end else begin
      for (int p = 0; p < seen; p++) begin
        if (codeword_settled[slot][p]) begin
          fail($sformatf("codeword given to transmit process %0d while lower process %0d was idle", seen, p));
          break;
        end
      end
    end

    // An abort before this beat held the tentative process, but the design held the seen one.
    if (!(serial == codeword_serial && encoder_open) && tx_codeword[q] == serial && tx_state[seen] == TX_IDLE) begin
      tx_state[seen]        = tx_state[q];
      tx_rv_last[seen]      = 0;
      tx_queued[seen]       = 0;
      tx_parity_count[seen] = 0;
      tx_expiry[seen]       = tx_expiry[q];
      tx_idle_since[seen]   = tx_idle_since[q];
      tx_abort_cycle[seen]  = tx_abort_cycle[q];
      tx_codeword[seen]     = serial;
    end

    // tentative process back as before
    if (tx_codeword[q] == serial) begin
      tx_state[q]       = TX_IDLE;
      tx_ndi_model[q]   = !tx_ndi_model[q];
      tx_expiry[q]      = NONE;
      tx_idle_since[q]  = prior_idle_since[slot];
      tx_abort_cycle[q] = prior_abort_cycle[slot];
      tx_codeword[q]    = NONE;
    end
    tx_ndi_model[seen] = !tx_ndi_model[seen];
    if (serial == codeword_serial && encoder_open) begin
      tx_state[seen]        = TX_SENDING;
      tx_rv_last[seen]      = 0;
      tx_queued[seen]       = 0;
      tx_parity_count[seen] = 0;
      tx_expiry[seen]       = NONE;
      tx_codeword[seen]     = serial;
    end
    codeword_pid[slot] = seen;
    due_ndi[cycle % 16] = tx_ndi_model[seen];
    for (int s = 1; s < 4; s++) begin
      if (due_valid[(cycle + s) % 16] && due_serial[(cycle + s) % 16] == serial) due_ndi[(cycle + s) % 16] = tx_ndi_model[seen];
    end
  endfunction

  // ==========================================================================
  // Timers and deadlines
  // ==========================================================================
  function automatic void model_timers();
    logic [7:0] released;
    released = '0;
    for (int p = 0; p < PROCESSES; p++) begin
      // The expiry cycles stay set, so the far end keeps clear of them on both sides.
      if ((rx_state[p] == RX_AWAIT_RETX || rx_state[p] == RX_RECEIVING) && rx_expiry[p] != NONE && cycle >= rx_expiry[p]) begin
        rx_state[p] = RX_IDLE;
        rx_acked[p] = 0;
        count_add(COUNT_RX_RELEASED);
        released[p] = 1'b1;
      end
      if (rx_state[p] == RX_IDLE && rx_acked[p] && cycle >= rx_ack_expiry[p]) rx_acked[p] = 0;
    end
    if (released != '0) release_replays(released);
    for (int q = 0; q < PROCESSES; q++) begin
      // The model acts a few cycles early and the far end keeps away from the expiry.
      if (tx_state[q] == TX_ACTIVE && !tx_queued[q] && tx_expiry[q] != NONE && cycle >= tx_expiry[q] - 4) begin
        tx_guard_from[q]  = tx_expiry[q] - GUARD_TIMER;
        tx_guard_until[q] = tx_expiry[q] + GUARD_TIMER;
        transmit_nack_last(q, 1'b1);
      end
      if (tx_state[q] == TX_HELD && cycle >= tx_expiry[q] - HELD_EARLY) begin
        tx_state[q]      = TX_IDLE;
        tx_expiry[q]     = NONE;
        tx_idle_since[q] = cycle;
      end
    end
    for (int i = 0; i < FEEDBACK_SLOTS; i++) begin
      if (expect_used[i] && cycle > expect_deadline[i]) begin
        if (!expect_optional[i]) begin
          fail($sformatf("feedback for process %0d RV%0d %s did not appear on fbo_*", expect_pid[i], expect_rv[i],
                         expect_nack[i] ? "NACK" : "ACK"));
        end
        expect_used[i] = 0;
      end
    end
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && !replay_aborted[i] && !replay_empty[i] && !replay_started[i] && cycle - replay_queued[i] > 6000) begin
        fail($sformatf("replay of process %0d queued at cycle %0d never started", replay_pid[i], replay_queued[i]));
        replay_used[i] = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Decoder port
  // ==========================================================================
  // The tag picks the replay once it is known; the row data decides between an aborted
  // replay that may have been removed and the one queued after it.
  function automatic int find_replay(int pid, int tag);
    int  best;
    bit  fits;
    bit  best_fits;
    best      = NONE;
    best_fits = 0;
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && replay_pid[i] == pid && (!replay_empty[i] || replay_unsure[i]) && !replay_started[i] &&
          (!rx_tag_known[pid] || ((rx_tag_base[pid] + replay_index[i]) & 3) == tag)) begin
        fits = dec_abort ? replay_aborted[i] : (replay_allowed[i][dec_row] && replay_rows[i][dec_row] == dec_data);
        if (best == NONE || (fits && !best_fits) || (fits == best_fits && replay_index[i] < replay_index[best])) begin
          best      = i;
          best_fits = fits;
        end
      end
    end
    return best;
  endfunction

  function automatic void finish_replay(bit aborted);
    int pid;
    pid = replay_pid[dec_slot];
    replay_log_rows[pid][replay_done_count[pid] % REPLAY_LOG]  = dec_sent;
    replay_log_tag[pid][replay_done_count[pid] % REPLAY_LOG]   = dec_tag;
    replay_log_abort[pid][replay_done_count[pid] % REPLAY_LOG] = aborted;
    replay_done_count[pid]++;
    replay_done_rows[pid]  = dec_sent;
    replay_done_tag[pid]   = dec_tag;
    replay_done_abort[pid] = aborted;
    replay_done_cycle[pid] = cycle;
    replay_used[dec_slot]  = 0;
    dec_slot = NONE;
  endfunction

  function automatic void start_replay(int slot);
    int pid;
    int older;
    pid = replay_pid[slot];
    if (!rx_tag_known[pid]) begin
      rx_tag_known[pid] = 1;
      rx_tag_base[pid]  = (dec_tag - replay_index[slot]) & 3;
    end
    // A process sends its own replays oldest first. Older ones that were aborted or released
    // before they started are gone, and an empty one sends nothing. An older one still owed
    // is kept, so that it is checked when it comes.
    older = NONE;
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && replay_pid[i] == pid && i != slot && replay_index[i] < replay_index[slot] && !replay_empty[i] &&
          !replay_started[i]) begin
        if (replay_aborted[i] || replay_released[i]) replay_used[i] = 0;
        else if (older == NONE || replay_index[i] < replay_index[older]) older = i;
      end
    end
    if (older != NONE) begin
      fail($sformatf("replay %0d of process %0d (tag %0d) sent before its older replay %0d (tag %0d)", replay_index[slot], pid,
                     dec_tag, replay_index[older], (rx_tag_base[pid] + replay_index[older]) & 3));
    end
    if (replay_empty[slot]) begin
      detach_empty(slot, 0);
      replay_empty[slot] = 0;
    end
    replay_started[slot] = 1;
    replay_seen_count[pid]++;
    dec_slot         = slot;
    dec_previous_row = NONE;
    dec_sent         = '0;
    dec_rows         = 0;
    dec_first_cycle  = cycle;
    dec_first_shown  = dec_shown;
    dec_clean        = (rx_any_beat < cycle - 6) && (dec_ready_low < cycle);
    if (replay_alone[slot] && !replay_aborted[slot] && dec_ready_low < replay_queued[slot]) begin
      if (cycle - replay_queued[slot] > replay_latency_max) replay_latency_max = cycle - replay_queued[slot];
    end
  endfunction

  function automatic void dec_transfer();
    int slot;
    int lane;
    slot = dec_slot;
    if (slot == NONE) begin
      slot = find_replay(dec_pid, dec_tag);
      if (slot == NONE) begin
        fail($sformatf("replay beat of process %0d tag %0d row %0d with no replay queued", dec_pid, dec_tag, dec_row));
        return;
      end
      start_replay(slot);
    end else if (dec_pid != replay_pid[slot]) begin
      fail($sformatf("replay of process %0d cut into by process %0d", replay_pid[slot], dec_pid));
      return;
    end
    if (dec_tag != ((rx_tag_base[dec_pid] + replay_index[slot]) & 3)) begin
      fail($sformatf("replay of process %0d carries tag %0d, expected %0d", dec_pid, dec_tag,
                     (rx_tag_base[dec_pid] + replay_index[slot]) & 3));
    end

    if (dec_abort) begin
      if (!dec_last || dec_row != 0 || dec_data != '0) fail("dec_abort beat without dec_last, row 0 and zero data");
      if (!replay_aborted[slot]) fail($sformatf("replay of process %0d ended with dec_abort but was not aborted", dec_pid));
      seen_aborts++;
      finish_replay(1);
      return;
    end

    // Rows are read at each read. A row that the sequencer could see before it read past the
    // row's place must be in the replay. The bound is the earliest cycle of this read: two
    // cycles after the last beat, one read per cycle, and five reads in flight at most.
    if (dec_rows == 0) dec_read_bound = replay_queued[slot] + 2;
    else dec_read_bound++;
    if (dec_rows >= 5 && dec_leave[dec_rows - 5] + 1 > dec_read_bound) dec_read_bound = dec_leave[dec_rows - 5] + 1;
    if (!replay_aborted[slot]) begin
      for (int r = dec_previous_row + 1; r < 16; r++) begin
        if ((r < int'(dec_row) || (dec_last && r > int'(dec_row))) && rx_map[dec_pid][r] &&
            rx_row_visible[dec_pid][r] <= dec_read_bound) begin
          fail($sformatf("replay of process %0d %s row %0d, valid from cycle %0d, at a read in cycle %0d or later", dec_pid,
                         (r < int'(dec_row)) ? "skipped" : "ended without", r, rx_row_visible[dec_pid][r], dec_read_bound));
        end
      end
      if (dec_rows > 0 && rx_row_visible[dec_pid][dec_row] > dec_first_shown - 3) rows_joined++;
    end
    if (dec_rows < 16) dec_leave[dec_rows] = cycle;

    if (int'(dec_row) <= dec_previous_row) begin
      fail($sformatf("replay of process %0d sent row %0d after row %0d", dec_pid, dec_row, dec_previous_row));
    end else if (!replay_allowed[slot][dec_row]) begin
      fail($sformatf("replay of process %0d sent row %0d, which holds no valid data (valid rows %04h)", dec_pid, dec_row,
                     replay_allowed[slot]));
    end else if (dec_data != replay_rows[slot][dec_row]) begin
      lane = first_difference(dec_data, replay_rows[slot][dec_row]);
      fail($sformatf("replay of process %0d row %0d lane %0d is %0d, expected %0d", dec_pid, dec_row, lane,
                     $signed(dec_data[6*lane +: 6]), $signed(replay_rows[slot][dec_row][6*lane +: 6])));
    end
    replay_row_data[dec_pid][dec_row]  = dec_data;
    replay_row_cycle[dec_pid][dec_row] = cycle;
    dec_previous_row  = dec_row;
    dec_sent[dec_row] = 1'b1;
    dec_rows++;
    seen_rows++;

    if (dec_last) begin
      if ((replay_required[slot] & ~dec_sent) != 16'h0000) begin
        fail($sformatf("replay of process %0d ended at row %0d without rows %04h", dec_pid, dec_row,
                       replay_required[slot] & ~dec_sent));
      end
      if (dec_clean && !replay_aborted[slot]) begin
        rate_replays++;
        rate_rows   += dec_rows;
        rate_cycles += cycle - dec_first_cycle + 1;
      end
      seen_replays++;
      finish_replay(0);
      decoder_replay_done(dec_pid, dec_tag);
    end
  endfunction

  function automatic void check_decoder_port();
    if (dec_valid && !dec_held) dec_shown = cycle;
    if (dec_held) begin
      if (!dec_valid || dec_data != held_data || {dec_pid, dec_row, dec_tag, dec_last, dec_abort} != held_fields) begin
        fail("dec_* changed before the decoder took the beat");
      end
    end
    track_waiting_replays();
    dec_held    = dec_valid && !dec_ready;
    held_data   = dec_data;
    held_fields = {dec_pid, dec_row, dec_tag, dec_last, dec_abort};
    if (dec_valid && dec_ready) dec_transfer();
    check_replays_sent();
  endfunction

  // every queued replay is sent whole, so none may be left behind on an idle port
  function automatic void check_replays_sent();
    if (dec_valid || !dec_ready) dec_busy_cycle = cycle;
    if (dec_slot != NONE || cycle - dec_busy_cycle <= REPLAY_OVERDUE) return;
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && replay_released[i] && !replay_started[i] && cycle - replay_queued[i] > REPLAY_OVERDUE) begin
        replay_used[i] = 0;
      end
      if (replay_used[i] && !replay_aborted[i] && !replay_empty[i] && !replay_started[i] &&
          cycle - replay_queued[i] > REPLAY_OVERDUE) begin
        fail($sformatf("replay %0d of process %0d (tag %0d), queued at cycle %0d, was not sent; dec_* idle since cycle %0d",
                       replay_index[i], replay_pid[i], (rx_tag_base[replay_pid[i]] + replay_index[i]) & 3, replay_queued[i],
                       dec_busy_cycle));
        replay_used[i] = 0;
      end

      // an empty replay whose failed verdict was dropped, or which was not sent after all
      if (replay_used[i] && replay_empty[i] && !replay_aborted[i] && !replay_waiting[i] && !empty_expected(i) &&
          cycle - replay_queued[i] > REPLAY_OVERDUE) begin
        if (replay_unanswered[i] && !replay_unsure[i]) count_add(COUNT_RX_UNEXPECTED);
        detach_empty(i, 1);
        replay_used[i] = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Feedback out
  // ==========================================================================
  function automatic void check_feedback_out();
    int best;
    if (!fbo_valid) return;
    best = NONE;
    for (int i = 0; i < FEEDBACK_SLOTS; i++) begin
      if (expect_used[i] && expect_pid[i] == fbo_pid && expect_rv[i] == fbo_rv && expect_nack[i] == fbo_nack &&
          expect_ndi[i] == fbo_ndi) begin
        if (best == NONE || (expect_optional[best] && !expect_optional[i])) best = i;
      end
    end
    if (best == NONE) begin
      fail($sformatf("unexpected feedback on fbo_*: process %0d RV%0d %s fbo_ndi %0d", fbo_pid, fbo_rv,
                     fbo_nack ? "NACK" : "ACK", fbo_ndi));
    end else begin
      if (expect_kind[best] == FEEDBACK_VERDICT && last_fbo_cycle < expect_created[best]) begin
        if (cycle - expect_created[best] > ack_latency_max) ack_latency_max = cycle - expect_created[best];
      end
      if (expect_kind[best] == FEEDBACK_EMPTY) apply_empty(expect_slot[best], fbo_pid);
      for (int i = 0; i < FEEDBACK_SLOTS; i++) begin
        if (i != best && expect_used[i] && expect_pid[i] == fbo_pid && expect_optional[i] &&
            expect_created[i] <= expect_created[best]) expect_used[i] = 0;
      end
      expect_used[best] = 0;
    end
    seen_feedback++;
    feedback_count[fbo_pid]++;
    feedback_rv_seen[fbo_pid]   = fbo_rv;
    feedback_nack_seen[fbo_pid] = fbo_nack;
    feedback_ndi_seen[fbo_pid]  = fbo_ndi;
    feedback_cycle[fbo_pid]     = cycle;
    last_fbo_cycle = cycle;
    far_transmitter_feedback(fbo_pid, fbo_rv, fbo_nack, fbo_ndi);
  endfunction

  // ==========================================================================
  // Modulator port
  // ==========================================================================
  function automatic int retx_waiting_since();
    int oldest;
    int ready;
    oldest = NONE;
    if (retx_pid != NONE) oldest = retx_first_cycle;
    for (int q = 0; q < PROCESSES; q++) begin
      if (tx_state[q] == TX_ACTIVE && tx_queued[q] && q != retx_pid && tx_parity_count[q] >= 2 * tx_rv_last[q]) begin
        ready = tx_queued_at[q];
        if (tx_parity_at[q][2 * tx_rv_last[q] - 1] + 2 > ready) ready = tx_parity_at[q][2 * tx_rv_last[q] - 1] + 2;
        if (oldest == NONE || ready < oldest) oldest = ready;
      end
    end
    return oldest;
  endfunction

  // Both kinds of load happen at a beat on tx_*, so every uncontended expiry takes equally
  // long. A beat in the slot before, or parity written after the load, means contention.
  function automatic void check_timer_delay(int q);
    int delay;
    if (!tx_by_timer[q] || tx_load_cycle[q] == NONE || tx_slot_before) return;
    if (tx_parity_at[q][2 * tx_rv_last[q] - 1] >= tx_load_cycle[q]) return;
    delay = cycle - tx_load_cycle[q] - tx_load_timeout[q];
    timer_compared++;
    if (timer_reference == NONE) begin
      timer_reference = delay;
      note($sformatf("transmit timer: retransmission TX_TIMEOUT + %0d cycles after the load", delay));
    end else if (delay != timer_reference) begin
      fail($sformatf("retransmission of process %0d RV%0d %0d cycles after its timer load of %0d, expected %0d",
                     q, tx_rv_last[q], cycle - tx_load_cycle[q], tx_load_timeout[q], tx_load_timeout[q] + timer_reference));
    end
  endfunction

  function automatic void load_timer(int q);
    tx_expiry[q]       = cycle + shadow_tx_timeout;
    tx_load_cycle[q]   = cycle;
    tx_load_timeout[q] = shadow_tx_timeout;
  endfunction

  function automatic void check_retransmission();
    int q;
    int rv;
    bit current;
    q  = tx_pid;
    rv = tx_rv;

    // A second beat is sent only while its RV is still queued.
    if (retx_pid != NONE && retx_withheld) begin
      if (q == retx_pid && rv == retx_rv && tx_beat == 1 && cycle - retx_stop_cycle > RETX_SECOND_LATE) begin
        fail($sformatf("second beat of process %0d RV%0d sent %0d cycles after the process left that RV", q, rv,
                       cycle - retx_stop_cycle));
        retx_pid = NONE;
        return;
      end else if (!(q == retx_pid && rv == retx_rv && tx_beat == 1)) begin
        retx_pid = NONE;
      end
    end
    if (retx_pid != NONE) begin
      if (q != retx_pid || rv != retx_rv || tx_beat != 1) begin
        fail($sformatf("tx beat process %0d RV%0d beat %0d while the second beat of process %0d RV%0d was due",
                       q, rv, tx_beat, retx_pid, retx_rv));
      end else if (tx_data != retx_second && tx_data != tx_parity[q][2 * rv - 1]) begin
        fail($sformatf("retransmission process %0d RV%0d beat 1 carries %h, expected %h", q, rv, tx_data, retx_second));
      end else if (tx_ndi != retx_ndi && tx_ndi != tx_ndi_model[q]) begin
        fail($sformatf("retransmission process %0d RV%0d beat 1 has the wrong tx_ndi", q, rv));
      end

      // the second beat of a released codeword moves nothing of the next one
      current = (tx_codeword[retx_pid] == retx_serial);
      if (current && tx_state[retx_pid] == TX_ACTIVE && tx_queued[retx_pid] && tx_rv_last[retx_pid] == retx_rv) begin
        tx_queued[retx_pid] = 0;
        load_timer(retx_pid);
      end
      retx_count[retx_pid]++;
      seen_retx++;
      retx_last_cycle[retx_pid] = cycle;
      if (current) far_receiver_done(retx_pid, retx_rv, retx_ndi);
      retx_pid = NONE;
      return;
    end
    if (rv == 0 || tx_beat != 0) begin
      fail($sformatf("tx beat process %0d RV%0d beat %0d that no encoder beat or retransmission explains", q, rv, tx_beat));
      return;
    end

    // picked before a release that reached the table first
    if (tx_release_cycle[q] != NONE && cycle - tx_release_cycle[q] <= RETX_FIRST_LATE && tx_release_rv[q] == rv &&
        !(tx_state[q] == TX_ACTIVE && tx_queued[q])) begin
      if (tx_data != tx_parity[q][2 * rv - 2]) begin
        fail($sformatf("retransmission process %0d RV%0d beat 0 carries %h, expected %h", q, rv, tx_data, tx_parity[q][2 * rv - 2]));
      end
      if (tx_ndi != tx_release_ndi[q]) fail($sformatf("retransmission of released process %0d has tx_ndi %0d", q, tx_ndi));
      note($sformatf("retransmission of process %0d RV%0d picked before its release", q, rv));
      retx_pid         = q;
      retx_rv          = rv;
      retx_first_cycle = cycle;
      retx_second      = tx_parity[q][2 * rv - 1];
      retx_ndi         = tx_release_ndi[q];
      retx_serial      = tx_release_serial[q];
      retx_withheld    = 1;
      retx_stop_cycle  = tx_release_cycle[q];
      tx_release_cycle[q] = NONE;
      retx_start_cycle[q] = cycle;
      return;
    end

    if (tx_state[q] != TX_ACTIVE || !tx_queued[q] || tx_rv_last[q] != rv) begin
      fail($sformatf("retransmission of process %0d RV%0d that was not queued", q, rv));
      return;
    end
    if (tx_parity_count[q] < 2 * rv || tx_parity_at[q][2 * rv - 1] >= cycle - 1) begin
      fail($sformatf("retransmission of process %0d RV%0d before its parity beats were written", q, rv));
    end else if (tx_data != tx_parity[q][2 * rv - 2]) begin
      fail($sformatf("retransmission process %0d RV%0d beat 0 carries %h, expected %h", q, rv, tx_data, tx_parity[q][2 * rv - 2]));
    end
    if (tx_ndi != tx_ndi_model[q]) fail($sformatf("retransmission of process %0d has tx_ndi %0d", q, tx_ndi));
    check_timer_delay(q);
    retx_pid         = q;
    retx_rv          = rv;
    retx_first_cycle = cycle;
    retx_second      = tx_parity[q][2 * rv - 1];
    retx_ndi         = tx_ndi_model[q];
    retx_serial      = tx_codeword[q];
    retx_withheld    = 0;
    retx_start_cycle[q] = cycle;
  endfunction

  // An empty slot while a retransmission waits fails once for each stretch of such slots.
  bit slot_wrong = 0;

  function automatic void check_modulator_port();
    int slot;
    int codeword;
    int q;
    int waiting;
    slot = cycle % 16;
    tx_slot_before = (tx_last_beat == cycle - 1);
    if (tx_valid) tx_last_beat = cycle;
    if (tx_valid && cycle >= tx_window_start && cycle < tx_window_end) tx_window_beats++;
    if (tx_valid) seen_tx_beats++;
    if (due_valid[slot] && due_cycle[slot] == cycle) begin
      due_valid[slot] = 0;
      codeword = due_serial[slot] % 16;
      if (!tx_valid) begin
        fail($sformatf("encoder beat %0d taken at cycle %0d is missing on tx_*", due_beat[slot], cycle - 4));
        return;
      end
      if (due_beat[slot] == 0 && codeword_tentative[codeword]) settle_assignment(codeword, tx_pid);
      q = codeword_pid[codeword];
      if (tx_pid != q || tx_rv != 0 || tx_beat != due_beat[slot] || tx_data != due_data[slot]) begin
        fail($sformatf("tx beat is process %0d RV%0d beat %0d data %h, expected process %0d RV0 beat %0d data %h",
                       tx_pid, tx_rv, tx_beat, tx_data, q, due_beat[slot], due_data[slot]));
      end else if (tx_ndi != due_ndi[slot]) begin
        fail($sformatf("tx beat of process %0d beat %0d has tx_ndi %0d", q, tx_beat, tx_ndi));
      end
      if (due_beat[slot] == 9) begin
        if (tx_codeword[q] == due_serial[slot] && tx_state[q] == TX_SENDING) begin
          tx_state[q]        = TX_ACTIVE;
          tx_active_cycle[q] = cycle;
          load_timer(q);
        end
        far_receiver_done(q, 0, due_ndi[slot]);
      end
      return;
    end
    if (tx_valid) begin
      check_retransmission();
      return;
    end
    if (retx_pid != NONE && retx_withheld && cycle - retx_stop_cycle > RETX_SECOND_LATE) retx_pid = NONE;
    waiting = retx_waiting_since();
    if (waiting != NONE && waiting <= cycle - RETX_SETTLE) begin
      if (!slot_wrong) fail("tx_* slot left empty while a retransmission waited");
      slot_wrong = 1;
    end else begin
      slot_wrong = 0;
    end
  endfunction

  // ==========================================================================
  // Encoder ready
  // ==========================================================================
  // A wrong enc_ready fails once for each stretch of cycles.
  bit ready_wrong = 0;

  function automatic void check_encoder_ready();
    bit idle;
    bit settled;
    if (release_cycle >= 0 && cycle - release_cycle < 8) begin
      if (enc_ready) fail("enc_ready high within 8 cycles of the core reset release");
      return;
    end
    // enc_ready rises once the first loop after the release has loaded the shadow
    if (!loaded) begin
      loaded = enc_ready;
      if (!loaded) return;
      if (apb_fresh) shadow_from_apb();
    end
    if (encoder_expected != 0) begin
      if (!enc_ready) fail($sformatf("enc_ready low inside a codeword (beat %0d expected)", encoder_expected));
      return;
    end
    idle    = 0;
    settled = 0;
    for (int q = 0; q < PROCESSES; q++) begin
      if (tx_state[q] == TX_IDLE) begin
        idle = 1;
        if (settled_idle(q)) settled = 1;
      end
    end
    if (enc_ready && !idle) begin
      if (!ready_wrong) fail("enc_ready high at a codeword boundary while every transmit process is busy");
      ready_wrong = 1;
    end else if (!enc_ready && settled) begin
      if (!ready_wrong) fail("enc_ready low at a codeword boundary while a transmit process is idle");
      ready_wrong = 1;
    end else begin
      ready_wrong = 0;
    end
  endfunction

  // ==========================================================================
  // Quiet state for counter checks
  // ==========================================================================
  function automatic bit model_quiet();
    for (int i = 0; i < REPLAY_SLOTS; i++) begin
      if (replay_used[i] && !(replay_aborted[i] && !replay_started[i])) return 0;
    end
    for (int i = 0; i < FEEDBACK_SLOTS; i++) begin
      if (expect_used[i] && !expect_optional[i]) return 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (due_valid[i]) return 0;
    end
    for (int p = 0; p < PROCESSES; p++) begin
      if (rx_state[p] == RX_AWAIT_RETX || rx_state[p] == RX_RECEIVING) return 0;
      if (tx_state[p] != TX_IDLE) return 0;
    end
    return (retx_pid == NONE) && (dec_slot == NONE) && !encoder_open;
  endfunction

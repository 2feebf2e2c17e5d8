// ============================================================================
// harq_agents.svh : far ends, decoder and encoder stimulus
// ============================================================================

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_llr();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random_word();
    return value;
  endfunction

  // ==========================================================================
  // Plans for directed tests
  // ==========================================================================
  localparam int PLAN_AUTO   = -1;
  localparam int PLAN_FAIL   = 0;
  localparam int PLAN_PASS   = 1;
  localparam int PLAN_SILENT = 2;
  localparam int PLAN_ACK    = 0;
  localparam int PLAN_NACK   = 1;
  localparam int PLAN_DEPTH  = 16;

  int decoder_plan      [PROCESSES][PLAN_DEPTH];
  int decoder_plan_head [PROCESSES];
  int decoder_plan_tail [PROCESSES];
  int receiver_plan      [PROCESSES][PLAN_DEPTH];
  int receiver_plan_head [PROCESSES];
  int receiver_plan_tail [PROCESSES];

  function automatic int take_decoder_plan(int pid);
    if (decoder_plan_head[pid] == decoder_plan_tail[pid]) return PLAN_AUTO;
    decoder_plan_head[pid]++;
    return decoder_plan[pid][(decoder_plan_head[pid] - 1) % PLAN_DEPTH];
  endfunction

  function automatic int take_receiver_plan(int q);
    if (receiver_plan_head[q] == receiver_plan_tail[q]) return PLAN_AUTO;
    receiver_plan_head[q]++;
    return receiver_plan[q][(receiver_plan_head[q] - 1) % PLAN_DEPTH];
  endfunction

  // ==========================================================================
  // Far-end transmitter on rx_*
  // ==========================================================================
  localparam int FAR_IDLE    = 0;
  localparam int FAR_SENDING = 1;
  localparam int FAR_WAITING = 2;

  bit     far_on             = 0;
  int     far_processes      = 8;
  int     far_gap_percent    = 20;
  int     far_gap_cycles     = 24;
  int     far_erase_percent  = 10;
  int     far_lose_percent   = 2;
  int     far_header_percent = 1;
  int     far_repeat_percent = 1;
  int     far_ignore_percent = 0;
  int     far_react_min      = 4;
  int     far_react_max      = 20;
  int     far_idle_min       = 4;
  int     far_idle_max       = 40;
  int     far_timeout        = 400;
  int     far_state [PROCESSES];
  bit     far_ndi   [PROCESSES];
  int     far_rv    [PROCESSES];
  int     far_beat  [PROCESSES];
  int     far_start [PROCESSES];
  int     far_timer [PROCESSES];
  int     rx_next_slot       = 0;

  localparam int DIRECT_DEPTH = 64;
  int           direct_head = 0;
  int           direct_tail = 0;
  int           direct_pid    [DIRECT_DEPTH];
  int           direct_rv     [DIRECT_DEPTH];
  int           direct_beat   [DIRECT_DEPTH];
  bit           direct_ndi    [DIRECT_DEPTH];
  bit           direct_erased [DIRECT_DEPTH];
  int           direct_weight [DIRECT_DEPTH];
  bit           direct_forced [DIRECT_DEPTH];
  bit           direct_guard  [DIRECT_DEPTH];
  logic [255:0] direct_llr    [DIRECT_DEPTH];

  // A beat of another codeword stops a replay as a new one does.
  function automatic bit ingress_allowed(int pid, bit fresh, bit ndi);
    if (ndi != rx_ndi_taken[pid]) fresh = 1;
    if (rx_last_verdict[pid] >= cycle - GUARD_BEAT_VERDICT) return 0;
    if (rx_expiry[pid] != NONE && cycle + 1 >= rx_expiry[pid] - rx_expiry_margin[pid] &&
        cycle + 1 <= rx_expiry[pid] + rx_expiry_margin[pid]) return 0;
    if (rx_ack_expiry[pid] != NONE && cycle + 1 >= rx_ack_expiry[pid] - GUARD_TIMER &&
        cycle + 1 <= rx_ack_expiry[pid] + GUARD_TIMER) return 0;
    if (replay_unseen(pid)) return 0;
    if (fresh && replay_pending(pid)) return 0;
    return 1;
  endfunction

  function automatic void far_next(int p);
    if (far_rv[p] < 3) begin
      far_rv[p]    = far_rv[p] + 1;
      far_beat[p]  = 0;
      far_state[p] = FAR_SENDING;
      far_start[p] = cycle + random_range(far_react_min, far_react_max);
    end else begin
      far_state[p] = FAR_IDLE;
      far_start[p] = cycle + random_range(far_idle_min, far_idle_max);
    end
  endfunction

  function automatic void far_restart();
    for (int p = 0; p < PROCESSES; p++) begin
      far_state[p] = FAR_IDLE;
      far_start[p] = cycle + random_range(far_idle_min, far_idle_max);
    end
  endfunction

  // our own feedback, as the far end sees it
  function automatic void far_transmitter_feedback(int pid, int rv, bit nack, bit ndi);
    if (!far_on || pid >= far_processes) return;
    if (far_state[pid] != FAR_WAITING || rv != far_rv[pid] || ndi != far_ndi[pid]) return;
    if (random_percent(far_ignore_percent)) return;
    if (nack) begin
      far_next(pid);
    end else begin
      far_state[pid] = FAR_IDLE;
      far_start[pid] = cycle + random_range(far_idle_min, far_idle_max);
    end
  endfunction

  task automatic drive_beat(int pid, int rv, int beat, bit ndi, bit erased, int weight, logic [255:0] llr);
    rx_valid  <= 1'b1;
    rx_pid    <= pid[2:0];
    rx_rv     <= rv[1:0];
    rx_beat   <= beat[3:0];
    rx_ndi    <= ndi;
    rx_erased <= erased;
    rx_weight <= weight[3:0];
    rx_llr    <= llr;
    rx_last_beat[pid] = cycle + 1;
    rx_next_slot      = cycle + 4;
  endtask

  task automatic far_transmitter_step();
    int  candidates [PROCESSES];
    int  count;
    int  slot;
    int  pid;
    int  rv;
    int  beat;
    rx_valid <= 1'b0;

    // directed beats first
    if (direct_head != direct_tail) begin
      slot = direct_head % DIRECT_DEPTH;
      if (direct_forced[slot] ||
          (core_rst_n && !inputs_ignored && cycle + 1 >= rx_next_slot &&
           (!direct_guard[slot] || ingress_allowed(direct_pid[slot], direct_rv[slot] == 0 && direct_beat[slot] == 0,
                                                   direct_ndi[slot])))) begin
        drive_beat(direct_pid[slot], direct_rv[slot], direct_beat[slot], direct_ndi[slot], direct_erased[slot],
                   direct_weight[slot], direct_llr[slot]);
        direct_head++;
      end
      return;
    end
    if (!far_on || !core_rst_n || inputs_ignored) return;

    // far-end timers and new codewords
    for (int p = 0; p < far_processes; p++) begin
      if (far_state[p] == FAR_WAITING && cycle >= far_timer[p]) far_next(p);
      if (far_state[p] == FAR_IDLE && cycle >= far_start[p]) begin
        far_ndi[p]   = !far_ndi[p];
        far_rv[p]    = 0;
        far_beat[p]  = 0;
        far_state[p] = FAR_SENDING;
      end
    end
    if (cycle + 1 < rx_next_slot) return;

    // a beat with a header outside the table
    if (random_percent(far_header_percent)) begin
      rv   = random_range(0, 3);
      beat = (rv == 0) ? random_range(10, 15) : random_range(2, 15);
      drive_beat(random_range(0, 7), rv, beat, random_word() % 2, random_word() % 2, random_range(0, 15), random_llr());
      return;
    end

    count = 0;
    for (int p = 0; p < far_processes; p++) begin
      if (far_state[p] == FAR_SENDING && far_start[p] <= cycle + 1 &&
          ingress_allowed(p, far_rv[p] == 0 && far_beat[p] == 0, far_ndi[p])) begin
        candidates[count] = p;
        count++;
      end
    end
    if (count == 0) return;
    pid = candidates[random_range(0, count - 1)];

    // a repeated beat, dropped unless the first copy was lost
    if (far_beat[pid] > 0 && random_percent(far_repeat_percent)) begin
      drive_beat(pid, far_rv[pid], far_beat[pid] - 1, far_ndi[pid], 1'b0, random_range(0, 15), random_llr());
      return;
    end

    if (random_percent(far_lose_percent)) begin
      rx_next_slot = cycle + 4;
    end else begin
      drive_beat(pid, far_rv[pid], far_beat[pid], far_ndi[pid], random_percent(far_erase_percent),
                 random_range(0, 15), random_llr());
    end
    far_beat[pid]++;
    if (far_beat[pid] == ((far_rv[pid] == 0) ? 10 : 2)) begin
      far_state[pid] = FAR_WAITING;
      far_timer[pid] = cycle + 1 + far_timeout;
      if (random_percent(far_gap_percent)) rx_next_slot = cycle + 1 + far_gap_cycles;
    end
  endtask

  // ==========================================================================
  // Decoder on dec_* and vrd_*
  // ==========================================================================
  localparam int VERDICT_DEPTH = 32;

  bit decoder_hold          = 0;
  int decoder_stall_percent = 0;
  int decoder_stall_max     = 6;
  int decoder_stall_left    = 0;
  int decoder_pass_percent  = 50;
  int decoder_delay_min     = 1;
  int decoder_delay_max     = 8;
  bit verdict_used   [VERDICT_DEPTH];
  int verdict_pid    [VERDICT_DEPTH];
  int verdict_tag    [VERDICT_DEPTH];
  bit verdict_pass   [VERDICT_DEPTH];
  int verdict_due    [VERDICT_DEPTH];
  bit verdict_forced [VERDICT_DEPTH];

  function automatic void verdict_push(int pid, int tag, bit pass, int due, bit forced);
    for (int i = 0; i < VERDICT_DEPTH; i++) begin
      if (!verdict_used[i]) begin
        verdict_used[i]   = 1;
        verdict_pid[i]    = pid;
        verdict_tag[i]    = tag & 3;
        verdict_pass[i]   = pass;
        verdict_due[i]    = due;
        verdict_forced[i] = forced;
        return;
      end
    end
    fail("bench: verdict queue full");
  endfunction

  function automatic void decoder_replay_done(int pid, int tag);
    int plan;
    plan = take_decoder_plan(pid);
    if (plan == PLAN_SILENT) return;
    verdict_push(pid, tag, (plan == PLAN_AUTO) ? random_percent(decoder_pass_percent) : (plan == PLAN_PASS),
                 cycle + random_range(decoder_delay_min, decoder_delay_max), 1'b0);
  endfunction

  function automatic void decoder_flush();
    for (int i = 0; i < VERDICT_DEPTH; i++) verdict_used[i] = 0;
  endfunction

  task automatic decoder_step();
    int best;
    if (decoder_hold) begin
      dec_ready <= 1'b0;
    end else if (decoder_stall_left > 0) begin
      dec_ready <= 1'b0;
      decoder_stall_left--;
    end else if (random_percent(decoder_stall_percent)) begin
      dec_ready <= 1'b0;
      decoder_stall_left = random_range(0, decoder_stall_max - 1);
    end else begin
      dec_ready <= 1'b1;
    end

    vrd_valid <= 1'b0;
    best = NONE;
    for (int i = 0; i < VERDICT_DEPTH; i++) begin
      if (verdict_used[i] && verdict_due[i] <= cycle + 1 &&
          (verdict_forced[i] || (core_rst_n && !inputs_ignored && rx_last_beat[verdict_pid[i]] < cycle - GUARD_BEAT_VERDICT))) begin
        if (best == NONE || verdict_due[i] < verdict_due[best]) best = i;
      end
    end
    if (best == NONE) return;
    vrd_valid <= 1'b1;
    vrd_pid   <= verdict_pid[best][2:0];
    vrd_tag   <= verdict_tag[best][1:0];
    vrd_pass  <= verdict_pass[best];
    rx_last_verdict[verdict_pid[best]] = cycle + 1;
    verdict_used[best] = 0;
  endtask

  // ==========================================================================
  // Far-end receiver on tx_* and fbi_*
  // ==========================================================================
  localparam int FBI_DEPTH = 16;

  bit far_rx_on           = 0;
  int far_rx_nack_percent [4];
  int far_rx_lose_percent = 0;
  int far_rx_delay_min    = 3;
  int far_rx_delay_max    = 16;
  bit far_rx_pending [PROCESSES];
  int far_rx_rv      [PROCESSES];
  bit far_rx_nack    [PROCESSES];
  bit far_rx_ndi     [PROCESSES];
  int far_rx_due     [PROCESSES];

  int fbi_head = 0;
  int fbi_tail = 0;
  int fbi_last [PROCESSES] = '{default: -100};
  int fbi_direct_pid    [FBI_DEPTH];
  int fbi_direct_rv     [FBI_DEPTH];
  bit fbi_direct_nack   [FBI_DEPTH];
  int fbi_direct_ndi    [FBI_DEPTH];
  bit fbi_direct_forced [FBI_DEPTH];

  function automatic bit feedback_allowed(int q);
    if (tx_state[q] == TX_ACTIVE && !tx_queued[q] && tx_expiry[q] != NONE &&
        cycle + 1 >= tx_expiry[q] - GUARD_TIMER && cycle + 1 <= tx_expiry[q] + GUARD_TIMER) return 0;
    if (tx_guard_from[q] != NONE && cycle + 1 >= tx_guard_from[q] && cycle + 1 <= tx_guard_until[q]) return 0;
    if (tx_abort_cycle[q] >= cycle - GUARD_ABORT) return 0;
    if (tx_state[q] == TX_ACTIVE && tx_active_cycle[q] >= cycle - GUARD_ABORT) return 0;
    // the process leaves SENDING when its beat 9 reaches tx_*
    for (int s = 1; s <= GUARD_ABORT; s++) begin
      if (due_valid[(cycle + s) % 16] && due_cycle[(cycle + s) % 16] == cycle + s && due_beat[(cycle + s) % 16] == 9 &&
          codeword_pid[due_serial[(cycle + s) % 16] % 16] == q) return 0;
    end
    return 1;
  endfunction

  // a whole transmission of transmit process q was seen on tx_*
  function automatic void far_receiver_done(int q, int rv, bit ndi);
    int  plan;
    bit  nack;
    plan = take_receiver_plan(q);
    if (plan == PLAN_SILENT) return;
    if (plan == PLAN_AUTO) begin
      if (!far_rx_on || random_percent(far_rx_lose_percent)) return;
      nack = random_percent(far_rx_nack_percent[rv]);
    end else begin
      nack = (plan == PLAN_NACK);
    end
    far_rx_pending[q] = 1;
    far_rx_rv[q]      = rv;
    far_rx_nack[q]    = nack;
    far_rx_ndi[q]     = ndi;
    far_rx_due[q]     = cycle + random_range(far_rx_delay_min, far_rx_delay_max);
  endfunction

  task automatic far_receiver_step();
    int best;
    int slot;
    fbi_valid <= 1'b0;
    if (fbi_head != fbi_tail) begin
      slot = fbi_head % FBI_DEPTH;
      if (fbi_direct_forced[slot] || (core_rst_n && !inputs_ignored)) begin
        fbi_valid <= 1'b1;
        fbi_last[fbi_direct_pid[slot]] = cycle + 1;
        fbi_pid   <= fbi_direct_pid[slot][2:0];
        fbi_rv    <= fbi_direct_rv[slot][1:0];
        fbi_nack  <= fbi_direct_nack[slot];
        fbi_ndi   <= (fbi_direct_ndi[slot] == NONE) ? tx_ndi_model[fbi_direct_pid[slot]] : fbi_direct_ndi[slot][0];
        fbi_head++;
      end
      return;
    end
    if (!core_rst_n || inputs_ignored) return;
    best = NONE;
    for (int q = 0; q < PROCESSES; q++) begin
      if (far_rx_pending[q] && far_rx_due[q] <= cycle + 1 && feedback_allowed(q)) begin
        if (best == NONE || far_rx_due[q] < far_rx_due[best]) best = q;
      end
    end
    if (best == NONE) return;
    fbi_valid <= 1'b1;
    fbi_last[best] = cycle + 1;
    fbi_pid   <= best[2:0];
    fbi_rv    <= far_rx_rv[best][1:0];
    fbi_nack  <= far_rx_nack[best];
    fbi_ndi   <= far_rx_ndi[best];
    far_rx_pending[best] = 0;
  endtask

  // ==========================================================================
  // Encoder on enc_*
  // ==========================================================================
  localparam int ENCODER_PLAN_DEPTH = 64;

  bit          encoder_on           = 0;
  int          encoder_gap_percent  = 0;
  int          encoder_skip_percent = 0;
  int          encoder_pause_first  = NONE;
  int          encoder_pause_second = NONE;
  int          encoder_pause_cycles = 0;
  int          encoder_pause_until  = 0;
  int          encoder_next         = 0;
  int          encoder_codewords    = NONE;
  int          encoder_taken        = 0;
  bit          encoder_drop         = 0;
  bit          encoder_from_plan    = 0;
  int          encoder_plan [ENCODER_PLAN_DEPTH];
  int          encoder_plan_head    = 0;
  int          encoder_plan_tail    = 0;
  int          encoder_beat_cycle [16];

  task automatic encoder_step();
    int beat;
    if (enc_valid && enc_ready) begin
      encoder_beat_cycle[enc_beat] = cycle;
      if (encoder_from_plan) encoder_plan_head++;
      else encoder_next = (enc_beat + 1) % 16;
      if (enc_beat == 15) begin
        encoder_taken++;
        if (encoder_codewords > 0) encoder_codewords--;
      end
      if (int'(enc_beat) == encoder_pause_first || int'(enc_beat) == encoder_pause_second) begin
        encoder_pause_until = cycle + 1 + encoder_pause_cycles;
      end
    end else if (enc_valid && !encoder_drop) begin
      return;
    end
    enc_valid <= 1'b0;
    if (encoder_drop) begin
      encoder_drop      = 0;
      encoder_next      = 0;
      encoder_plan_head = encoder_plan_tail;
      return;
    end

    if (encoder_plan_head != encoder_plan_tail) begin
      beat = encoder_plan[encoder_plan_head % ENCODER_PLAN_DEPTH];
      if (beat == NONE) begin
        encoder_plan_head++;
        return;
      end
      encoder_from_plan = 1;
    end else if (encoder_on && cycle + 1 >= encoder_pause_until && !(encoder_next == 0 && encoder_codewords == 0) &&
                 !random_percent(encoder_gap_percent)) begin
      beat = encoder_next;

      // An abort in the cycles around feedback for the same process meets it in the table in
      // an order that the ports do not show, so no random beat goes there.
      if (random_percent(encoder_skip_percent) && fbi_last[codeword_pid[codeword_serial % 16]] < cycle - GUARD_ABORT) begin
        beat = random_range(0, 15);
      end

      // An out-of-sequence beat 0 goes to the lowest idle process other than the aborted one,
      // or is dropped when there is none. A release in the last few cycles leaves that choice
      // open, so a random beat 0 waits for a process that has been idle for a while.
      if (beat == 0 && encoder_next != 0 && !idle_settled()) beat = encoder_next;
      encoder_from_plan = 0;
    end else begin
      return;
    end
    enc_valid <= 1'b1;
    enc_beat  <= beat[3:0];
    enc_data  <= {random_word(), random_word()};
  endtask

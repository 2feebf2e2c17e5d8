// ============================================================================
// harq_tests.svh : directed and random test programs
// ============================================================================

  // ==========================================================================
  // Bench state at time zero
  // ==========================================================================
  int feedback_mark [PROCESSES];
  int replay_mark   [PROCESSES];

  function automatic void initialize_bench();
    model_reset();
    for (int i = 0; i < 6; i++) begin
      count_moved[i]  = 0;
      count_unsure[i] = 0;
    end
    for (int p = 0; p < PROCESSES; p++) begin
      replay_done_count[p]  = 0;
      replay_done_rows[p]   = '0;
      replay_done_tag[p]    = 0;
      replay_done_abort[p]  = 0;
      replay_done_cycle[p]  = 0;
      replay_seen_count[p]  = 0;
      feedback_count[p]     = 0;
      feedback_rv_seen[p]   = 0;
      feedback_nack_seen[p] = 0;
      feedback_ndi_seen[p]  = 0;
      feedback_cycle[p]     = 0;
      feedback_mark[p]      = 0;
      replay_mark[p]        = 0;
      retx_count[p]         = 0;
      retx_last_cycle[p]    = 0;
      retx_start_cycle[p]   = 0;
      for (int r = 0; r < 16; r++) begin
        replay_row_data[p][r]  = '0;
        replay_row_cycle[p][r] = 0;
      end
      decoder_plan_head[p]  = 0;
      decoder_plan_tail[p]  = 0;
      receiver_plan_head[p] = 0;
      receiver_plan_tail[p] = 0;
      far_state[p]          = FAR_IDLE;
      far_ndi[p]            = 0;
      far_rv[p]             = 0;
      far_beat[p]           = 0;
      far_start[p]          = 0;
      far_timer[p]          = 0;
      far_rx_pending[p]     = 0;
      far_rx_rv[p]          = 0;
      far_rx_nack[p]        = 0;
      far_rx_ndi[p]         = 0;
      far_rx_due[p]         = 0;
      for (int k = 0; k < 6; k++) begin
        tx_parity[p][k]         = '0;
        tx_parity_at[p][k]      = 0;
      end
      for (int r = 0; r < 16; r++) soft_row[p][r] = '0;
    end
    for (int i = 0; i < VERDICT_DEPTH; i++) verdict_used[i] = 0;
    for (int i = 0; i < 16; i++) begin
      encoder_beat_cycle[i] = 0;
      codeword_pid[i]       = 0;
      codeword_tentative[i] = 0;
    end
    for (int i = 0; i < 4; i++) far_rx_nack_percent[i] = 50;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit next_ndi(int pid);
    far_ndi[pid] = !far_ndi[pid];
    return far_ndi[pid];
  endfunction

  function automatic void mark(int pid);
    feedback_mark[pid] = feedback_count[pid];
    replay_mark[pid]   = replay_done_count[pid];
  endfunction

  function automatic void push_beat(int pid, int rv, int beat, bit ndi, bit erased, int weight, bit guard, bit forced);
    int slot;
    slot = direct_tail % DIRECT_DEPTH;
    direct_pid[slot]    = pid;
    direct_rv[slot]     = rv;
    direct_beat[slot]   = beat;
    direct_ndi[slot]    = ndi;
    direct_erased[slot] = erased;
    direct_weight[slot] = (weight == NONE) ? random_range(1, 15) : weight;
    direct_guard[slot]  = guard;
    direct_forced[slot] = forced;
    direct_llr[slot]    = random_llr();
    direct_tail++;
  endfunction

  task automatic wait_beats_sent(string what);
    int start;
    start = cycle;
    while (direct_head != direct_tail && cycle - start < 3000) @(negedge core_clk);
    if (direct_head != direct_tail) begin
      fail($sformatf("%s: directed beats were not sent", what));
      direct_head = direct_tail;
    end
  endtask

  // beats of one transmission, with erased and skipped as masks over the beat index
  task automatic send_transmission(int pid, int rv, bit ndi, logic [15:0] erased, logic [15:0] skipped, bit guard = 1);
    @(negedge core_clk);
    mark(pid);
    for (int b = 0; b < ((rv == 0) ? 10 : 2); b++) begin
      if (!skipped[b]) push_beat(pid, rv, b, ndi, erased[b], NONE, guard, 1'b0);
    end
    wait_beats_sent($sformatf("process %0d RV%0d", pid, rv));
  endtask

  task automatic expect_feedback(int pid, int rv, bit nack, string what);
    int start;
    start = cycle;
    while (feedback_count[pid] == feedback_mark[pid] && cycle - start < 4000) @(negedge core_clk);
    if (feedback_count[pid] == feedback_mark[pid]) begin
      fail($sformatf("%s: no feedback for process %0d", what, pid));
    end else if (feedback_rv_seen[pid] != rv || feedback_nack_seen[pid] != nack) begin
      fail($sformatf("%s: feedback for process %0d is RV%0d %s, expected RV%0d %s", what, pid, feedback_rv_seen[pid],
                     feedback_nack_seen[pid] ? "NACK" : "ACK", rv, nack ? "NACK" : "ACK"));
    end
    feedback_mark[pid] = feedback_count[pid];
  endtask

  task automatic expect_no_feedback(int pid, int count, string what);
    cycles(count);
    if (feedback_count[pid] != feedback_mark[pid]) begin
      fail($sformatf("%s: process %0d sent RV%0d %s", what, pid, feedback_rv_seen[pid], feedback_nack_seen[pid] ? "NACK" : "ACK"));
    end
    feedback_mark[pid] = feedback_count[pid];
  endtask

  task automatic expect_replay(int pid, logic [15:0] rows, string what);
    int start;
    start = cycle;
    while (replay_done_count[pid] == replay_mark[pid] && cycle - start < 4000) @(negedge core_clk);
    if (replay_done_count[pid] == replay_mark[pid]) begin
      fail($sformatf("%s: no replay of process %0d", what, pid));
    end else if (replay_done_rows[pid] != rows || replay_done_abort[pid]) begin
      fail($sformatf("%s: replay of process %0d sent rows %04h%s, expected %04h", what, pid, replay_done_rows[pid],
                     replay_done_abort[pid] ? " and dec_abort" : "", rows));
    end
    replay_mark[pid] = replay_done_count[pid];
  endtask

  // whole replays since the mark, each with the same rows, oldest first with tags from first_tag up
  task automatic expect_replays(int pid, int count, logic [15:0] rows, int first_tag, string what);
    int start;
    int index;
    int low;
    int wanted;
    start = cycle;
    while (replay_done_count[pid] < replay_mark[pid] + count && cycle - start < 400) @(negedge core_clk);
    if (replay_done_count[pid] != replay_mark[pid] + count) begin
      fail($sformatf("%s: %0d replays of process %0d, expected %0d", what, replay_done_count[pid] - replay_mark[pid], pid, count));
    end
    low = first_tag;
    for (int k = replay_mark[pid]; k < replay_done_count[pid]; k++) begin
      index = k % REPLAY_LOG;
      if (low == NONE) low = replay_log_tag[pid][index];
      wanted = (low + k - replay_mark[pid]) & 3;
      if (replay_log_tag[pid][index] != wanted) begin
        fail($sformatf("%s: replay %0d of process %0d carries tag %0d, expected %0d", what, k - replay_mark[pid] + 1, pid,
                       replay_log_tag[pid][index], wanted));
      end
      if (replay_log_abort[pid][index]) begin
        fail($sformatf("%s: replay of process %0d tag %0d ended with dec_abort", what, pid, replay_log_tag[pid][index]));
      end else if (replay_log_rows[pid][index] != rows) begin
        fail($sformatf("%s: replay of process %0d tag %0d sent rows %04h, expected %04h", what, pid, replay_log_tag[pid][index],
                       replay_log_rows[pid][index], rows));
      end
    end
    replay_mark[pid] = replay_done_count[pid];
  endtask

  task automatic wait_replay_visible(int pid, string what);
    int start;
    start = cycle;
    while (!(dec_valid && dec_pid == pid) && cycle - start < 200) @(negedge core_clk);
    if (!(dec_valid && dec_pid == pid)) fail($sformatf("%s: replay of process %0d did not appear", what, pid));
  endtask

  function automatic void plan_verdict(int pid, int plan);
    decoder_plan[pid][decoder_plan_tail[pid] % PLAN_DEPTH] = plan;
    decoder_plan_tail[pid]++;
  endfunction

  function automatic void plan_feedback(int q, int plan);
    receiver_plan[q][receiver_plan_tail[q] % PLAN_DEPTH] = plan;
    receiver_plan_tail[q]++;
  endfunction

  // ndi NONE sends the NDI that the process has when the message goes out
  function automatic void push_feedback(int q, int rv, bit nack, bit forced, int ndi = NONE);
    int slot;
    slot = fbi_tail % FBI_DEPTH;
    fbi_direct_pid[slot]    = q;
    fbi_direct_rv[slot]     = rv;
    fbi_direct_nack[slot]   = nack;
    fbi_direct_ndi[slot]    = ndi;
    fbi_direct_forced[slot] = forced;
    fbi_tail++;
  endfunction

  function automatic void push_encoder(int first, int last);
    for (int b = first; b <= last; b++) begin
      encoder_plan[encoder_plan_tail % ENCODER_PLAN_DEPTH] = b;
      encoder_plan_tail++;
    end
  endfunction

  // one cycle without enc_valid inside the plan
  function automatic void push_encoder_gap();
    encoder_plan[encoder_plan_tail % ENCODER_PLAN_DEPTH] = NONE;
    encoder_plan_tail++;
  endfunction

  task automatic wait_encoder_plan(string what);
    int start;
    start = cycle;
    while (encoder_plan_head != encoder_plan_tail && cycle - start < 2000) @(negedge core_clk);
    if (encoder_plan_head != encoder_plan_tail) fail($sformatf("%s: encoder beats were not taken", what));
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(negedge core_clk);
  endtask

  // The encoder has sent the codewords asked for, and every transmit process has been idle
  // long enough for the design to see it so. A beat 0 sent earlier would abort a codeword.
  task automatic wait_transmit_idle(string what);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(negedge core_clk);
      busy = (retx_pid != NONE) || encoder_open || encoder_codewords > 0 || encoder_plan_head != encoder_plan_tail;
      for (int q = 0; q < PROCESSES; q++) busy |= (tx_state[q] != TX_IDLE) || (tx_idle_since[q] > cycle - IDLE_SETTLE);
    end while (busy && cycle - start < 4000);
    if (busy) fail($sformatf("%s: transmit processes still busy", what));
  endtask

  // replay of rows 0 and 9 with an ACK, as a check of the shadow after a reset
  task automatic quick_check(int pid, string what);
    bit ndi;
    @(negedge core_clk);
    ndi = next_ndi(pid);
    mark(pid);
    plan_verdict(pid, PLAN_PASS);
    push_beat(pid, 0, 0, ndi, 1'b0, NONE, 1'b1, 1'b0);
    push_beat(pid, 0, 9, ndi, 1'b0, NONE, 1'b1, 1'b0);
    wait_beats_sent(what);
    expect_replay(pid, 16'h0201, what);
    expect_feedback(pid, 0, 1'b0, what);
  endtask

  function automatic logic [31:0] random_base();
    return {2'b00, 6'(random_range(0, 63)), 2'b00, 6'(random_range(0, 63)), 2'b00, 6'(random_range(0, 63)),
            2'b00, 6'(random_range(0, 63))};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic assert_core_reset();
    @(negedge core_clk);
    #(core_period * (0.1 + 0.003 * random_range(0, 100)));
    inputs_ignored = 1;
    core_rst_n     = 1'b0;
  endtask

  // a core reset in progress, with the stimulus told to start again
  task automatic core_reset(real length_ns, bit restart_encoder);
    assert_core_reset();
    note($sformatf("core reset for %0.1f ns", length_ns));
    decoder_flush();
    for (int q = 0; q < PROCESSES; q++) far_rx_pending[q] = 0;
    if (restart_encoder) encoder_drop = 1;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic recover_core(string what);
    wait_core_ready(what);
    @(negedge core_clk);
    if (apb_fresh) shadow_from_apb();
    far_restart();
    inputs_ignored = 0;
  endtask

  // Accesses wait for the synchronizer after the release unless the test wants the first cycle.
  task automatic apb_reset(real length_ns, bit settle = 1);
    @(negedge apb_clk);
    #(apb_period * (0.1 + 0.003 * random_range(0, 100)));
    apb_rst_n = 1'b0;
    apb_model_reset();
    note($sformatf("APB reset for %0.1f ns", length_ns));
    #(length_ns);
    apb_rst_n = 1'b1;
    if (settle) repeat (4) @(posedge apb_clk);
  endtask

  // resets asserted from time zero, configuration written before the core leaves reset
  task automatic start_run(bit minimum, logic [31:0] base, logic [31:0] step, int rx_timeout, int tx_timeout);
    if (minimum) begin
      fork
        begin
          #(16.0 * core_period + 0.2 * core_period);
          core_rst_n = 1'b1;
        end
        begin
          #(8.0 * apb_period + 0.3);
          apb_rst_n = 1'b1;
        end
      join
      repeat (4) @(posedge apb_clk);
      wait_core_ready("start");
      program_config(base, step, rx_timeout, tx_timeout);
      #(2100.0);
    end else begin
      #(12.0 * apb_period);
      apb_rst_n = 1'b1;
      repeat (4) @(posedge apb_clk);
      program_config(base, step, rx_timeout, tx_timeout);
      @(negedge core_clk);
      #(0.3 * core_period);
      core_rst_n = 1'b1;
      wait_core_ready("start");
    end
    @(negedge core_clk);
    shadow_from_apb();
    interrupts_known();
    inputs_ignored = 0;
    cycles(4);
  endtask

  // both resets have cleared the counters and their copies
  function automatic void interrupts_known();
    for (int i = 0; i < 6; i++) begin
      count_moved[i]  = 0;
      count_unsure[i] = 0;
    end
  endfunction

  // RX_TIMEOUT 0x155 and 0x2AA, TX_TIMEOUT 0x25A and 0x1A5 between them set and clear every timer bit up to bit 9
  task automatic start_default(bit minimum);
    start_run(minimum, random_base(), 32'(random_range(1, 63)), 'h155, 'h25A);
  endtask

  // ==========================================================================
  // Traffic mixes and the end of a run
  // ==========================================================================
  task automatic traffic_mixed();
    far_on             = 1;
    far_processes      = 8;
    far_gap_percent    = 20;
    far_gap_cycles     = 26;
    far_erase_percent  = 10;
    far_lose_percent   = 3;
    far_header_percent = 1;
    far_repeat_percent = 1;
    far_ignore_percent = 3;
    far_react_min      = 4;
    far_react_max      = 24;
    far_timeout        = 200;
    decoder_pass_percent  = 45;
    decoder_stall_percent = 4;
    decoder_stall_max     = 8;
    decoder_delay_min     = 1;
    decoder_delay_max     = 12;
    far_rx_on           = 1;
    far_rx_lose_percent = 3;
    far_rx_delay_min    = 3;
    far_rx_delay_max    = 20;
    for (int i = 0; i < 4; i++) far_rx_nack_percent[i] = 60;
    encoder_on          = 1;
    encoder_codewords   = NONE;
    encoder_gap_percent = 5;
    far_restart();
  endtask

  // stimulus stops, feedback turns to ACK, and the model must go quiet
  task automatic drain(string what);
    int start;
    int quiet;
    @(negedge core_clk);
    far_on               = 0;
    encoder_codewords    = 0;
    encoder_skip_percent = 0;
    decoder_hold         = 0;
    decoder_stall_percent = 0;
    far_rx_on            = 1;
    far_rx_lose_percent  = 0;
    for (int i = 0; i < 4; i++) far_rx_nack_percent[i] = 0;
    for (int p = 0; p < PROCESSES; p++) begin
      decoder_plan_head[p]  = decoder_plan_tail[p];
      receiver_plan_head[p] = receiver_plan_tail[p];
    end
    start = cycle;
    quiet = 0;
    while (quiet < 20 && cycle - start < 20000) begin
      @(negedge core_clk);
      quiet = model_quiet() && verdict_idle() ? quiet + 1 : 0;
    end
    if (quiet < 20) fail($sformatf("%s: the design did not go quiet", what));
  endtask

  function automatic bit verdict_idle();
    for (int i = 0; i < VERDICT_DEPTH; i++) if (verdict_used[i]) return 0;
    return 1;
  endfunction

  task automatic print_latencies();
    if (replay_latency_max != NONE) $display("FIGURE replay_latency_cycles %0d", replay_latency_max);
    if (ack_latency_max != NONE) $display("FIGURE ack_latency_cycles %0d", ack_latency_max);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic test_workload();
    start_default(1'b0);
    traffic_mixed();
    far_gap_percent      = 30;
    far_lose_percent     = 2;
    far_ignore_percent   = 2;
    far_react_max        = 16;
    decoder_stall_percent = 2;
    decoder_delay_max    = 6;
    far_rx_lose_percent  = 0;
    far_rx_delay_min     = 2;
    far_rx_delay_max     = 3;
    encoder_gap_percent  = 0;
    for (int i = 0; i < 3; i++) far_rx_nack_percent[i] = 100;
    far_rx_nack_percent[3] = 50;
    apb_background = 1;
    fork
      apb_background_reads();
    join_none

    // encoder streams with every transmission NACKed up to RV3
    cycles(400);
    tx_window_start = cycle + 1;
    tx_window_end   = cycle + 1 + 4000;
    cycles(4002);
    apb_background = 0;
    drain("workload");
    check_counters("workload");

    print_latencies();
    note($sformatf("%0d uncontended replays, %0d rows in %0d cycles", rate_replays, rate_rows, rate_cycles));
    if (rate_cycles == 0) fail("no uncontended replay was measured");
    else $display("FIGURE replay_rows_per_kcycle %0d", rate_rows * 1000 / rate_cycles);
    $display("FIGURE tx_beats_per_kcycle %0d", tx_window_beats * 1000 / (tx_window_end - tx_window_start));
    if (replay_latency_max == NONE || ack_latency_max == NONE) fail("a latency figure was not measured");
  endtask

  // ==========================================================================
  // Receive cases
  // ==========================================================================
  task automatic test_receive();
    bit ndi;
    bit other;
    start_default(1'b0);

    // all but the last beat erased, then RV1 with beat 0 erased
    ndi = next_ndi(1);
    plan_verdict(1, PLAN_FAIL);
    send_transmission(1, 0, ndi, 16'h01FF, 16'h0000);
    expect_replay(1, 16'h0200, "RV0 with beats 0 to 8 erased");
    expect_feedback(1, 0, 1'b1, "RV0 with beats 0 to 8 erased");
    plan_verdict(1, PLAN_PASS);
    send_transmission(1, 1, ndi, 16'h0001, 16'h0000);
    expect_replay(1, 16'h0A00, "RV1 with beat 0 erased");
    expect_feedback(1, 1, 1'b0, "RV1 with beat 0 erased");

    // reused process: rows 0, 9 and 11 of the last codeword must not come back
    ndi = next_ndi(1);
    plan_verdict(1, PLAN_PASS);
    send_transmission(1, 0, ndi, 16'h0001, 16'h0000);
    expect_replay(1, 16'h03FE, "reused process, beat 0 erased");
    expect_feedback(1, 0, 1'b0, "reused process, beat 0 erased");

    // rows 0 and 9, so the second read meets the write of row 9
    ndi = next_ndi(2);
    plan_verdict(2, PLAN_PASS);
    send_transmission(2, 0, ndi, 16'h01FE, 16'h0000);
    expect_replay(2, 16'h0201, "rows 0 and 9");
    expect_feedback(2, 0, 1'b0, "rows 0 and 9");

    // reused process with a clean beat 0, which starts from zero
    ndi = next_ndi(2);
    plan_verdict(2, PLAN_PASS);
    send_transmission(2, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(2, 16'h03FF, "reused process, beat 0 clean");
    expect_feedback(2, 0, 1'b0, "reused process, beat 0 clean");

    // last beat erased
    ndi = next_ndi(3);
    plan_verdict(3, PLAN_PASS);
    send_transmission(3, 0, ndi, 16'h03FE, 16'h0000);
    expect_replay(3, 16'h0001, "RV0 with beats 1 to 9 erased");
    expect_feedback(3, 0, 1'b0, "RV0 with beats 1 to 9 erased");

    // nothing valid: NACK without a replay, then RV1 alone
    ndi = next_ndi(4);
    send_transmission(4, 0, ndi, 16'h03FF, 16'h0000);
    expect_feedback(4, 0, 1'b1, "RV0 all erased");
    if (replay_done_count[4] != replay_mark[4]) fail("RV0 all erased: a replay was sent");
    plan_verdict(4, PLAN_PASS);
    send_transmission(4, 1, ndi, 16'h0000, 16'h0000);
    expect_replay(4, 16'h0C00, "RV1 after an empty RV0");
    expect_feedback(4, 1, 1'b0, "RV1 after an empty RV0");

    // retries up to RV3, a failure there, and a new codeword at once
    ndi = next_ndi(5);
    for (int rv = 0; rv < 4; rv++) begin
      plan_verdict(5, PLAN_FAIL);
      send_transmission(5, rv, ndi, 16'h0000, 16'h0000);
      expect_replay(5, (rv == 0) ? 16'h03FF : (rv == 1) ? 16'h0FFF : (rv == 2) ? 16'h3FFF : 16'hFFFF, "retries");
      expect_feedback(5, rv, 1'b1, "retries");
    end
    ndi = next_ndi(5);
    plan_verdict(5, PLAN_PASS);
    send_transmission(5, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(5, 16'h03FF, "new codeword after RV3 failed");
    expect_feedback(5, 0, 1'b0, "new codeword after RV3 failed");

    // released after RV3: a late retransmission is dropped without an ACK
    ndi = next_ndi(6);
    for (int rv = 0; rv < 4; rv++) begin
      plan_verdict(6, PLAN_FAIL);
      send_transmission(6, rv, ndi, 16'h0000, 16'h0000);
      expect_feedback(6, rv, 1'b1, "retries on process 6");
    end
    send_transmission(6, 1, ndi, 16'h0000, 16'h0000);
    expect_no_feedback(6, 60, "retransmission after release");

    // lost ACK: a retransmission of the acknowledged codeword gets the ACK again
    ndi = next_ndi(7);
    plan_verdict(7, PLAN_PASS);
    send_transmission(7, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(7, 0, 1'b0, "codeword whose ACK is lost");
    send_transmission(7, 1, ndi, 16'h0000, 16'h0000);
    expect_feedback(7, 1, 1'b0, "repeated ACK for RV1");
    if (replay_done_count[7] != replay_mark[7]) fail("repeated ACK came with a replay");
    send_transmission(7, 2, ndi, 16'h0000, 16'h0002);
    expect_no_feedback(7, 40, "RV2 beat 0 alone to an acknowledged process");
    send_transmission(7, 3, ndi, 16'h0001, 16'h0000);
    expect_feedback(7, 3, 1'b0, "repeated ACK for RV3");

    // missed RV0 of the next codeword: retransmissions with the other NDI are dropped
    other = !ndi;
    send_transmission(7, 1, other, 16'h0000, 16'h0000);
    expect_no_feedback(7, 40, "RV1 with the other NDI");
    send_transmission(7, 2, other, 16'h0000, 16'h0000);
    expect_no_feedback(7, 40, "RV2 with the other NDI");

    // lost RV1: RV2 is taken
    ndi = next_ndi(0);
    plan_verdict(0, PLAN_FAIL);
    send_transmission(0, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(0, 0, 1'b1, "before a lost RV1");
    plan_verdict(0, PLAN_FAIL);
    send_transmission(0, 2, ndi, 16'h0000, 16'h0000);
    expect_replay(0, 16'h33FF, "RV2 after a lost RV1");
    expect_feedback(0, 2, 1'b1, "RV2 after a lost RV1");
    plan_verdict(0, PLAN_PASS);
    send_transmission(0, 3, ndi, 16'h0001, 16'h0000);
    expect_replay(0, 16'hB3FF, "RV3 with beat 0 erased");
    expect_feedback(0, 3, 1'b0, "RV3 with beat 0 erased");

    // RV1 beat 1 lost: RV2 is taken while the process still receives
    ndi = next_ndi(0);
    plan_verdict(0, PLAN_FAIL);
    send_transmission(0, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(0, 0, 1'b1, "before a half-lost RV1");
    send_transmission(0, 1, ndi, 16'h0000, 16'h0002);
    plan_verdict(0, PLAN_PASS);
    send_transmission(0, 2, ndi, 16'h0000, 16'h0000);
    expect_replay(0, 16'h37FF, "RV2 after RV1 beat 1 was lost");
    expect_feedback(0, 2, 1'b0, "RV2 after RV1 beat 1 was lost");

    // erased RV1: its replay holds RV0 only, and RV2 follows
    ndi = next_ndi(3);
    plan_verdict(3, PLAN_FAIL);
    send_transmission(3, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(3, 0, 1'b1, "before an erased RV1");
    plan_verdict(3, PLAN_FAIL);
    send_transmission(3, 1, ndi, 16'h0003, 16'h0000);
    expect_replay(3, 16'h03FF, "erased RV1");
    expect_feedback(3, 1, 1'b1, "erased RV1");
    plan_verdict(3, PLAN_PASS);
    send_transmission(3, 2, ndi, 16'h0000, 16'h0000);
    expect_replay(3, 16'h33FF, "RV2 after an erased RV1");
    expect_feedback(3, 2, 1'b0, "RV2 after an erased RV1");

    // header check, a repeated beat, weights 0 and 15, a lower RV
    @(negedge core_clk);
    ndi = next_ndi(4);
    mark(4);
    plan_verdict(4, PLAN_FAIL);
    push_beat(4, 0, 0, ndi, 1'b0, 15, 1'b1, 1'b0);
    push_beat(4, 0, 1, ndi, 1'b0, 0, 1'b1, 1'b0);
    push_beat(4, 0, 2, ndi, 1'b0, NONE, 1'b1, 1'b0);
    push_beat(4, 0, 2, ndi, 1'b0, NONE, 1'b1, 1'b0);
    push_beat(4, 0, 12, ndi, 1'b0, NONE, 1'b1, 1'b0);
    push_beat(4, 2, 7, ndi, 1'b0, NONE, 1'b1, 1'b0);
    push_beat(4, 3, 2, ndi, 1'b1, NONE, 1'b1, 1'b0);
    for (int b = 3; b < 10; b++) push_beat(4, 0, b, ndi, 1'b0, NONE, 1'b1, 1'b0);
    wait_beats_sent("header checks");
    expect_replay(4, 16'h03FF, "header checks");
    expect_feedback(4, 0, 1'b1, "header checks");
    plan_verdict(4, PLAN_FAIL);
    send_transmission(4, 2, ndi, 16'h0000, 16'h0000);
    expect_replay(4, 16'h33FF, "RV2 before RV1");
    expect_feedback(4, 2, 1'b1, "RV2 before RV1");
    send_transmission(4, 1, ndi, 16'h0000, 16'h0000);
    expect_no_feedback(4, 40, "RV1 after RV2");
    plan_verdict(4, PLAN_PASS);
    send_transmission(4, 3, ndi, 16'h0000, 16'h0000);
    expect_replay(4, 16'hF3FF, "RV3 after a dropped RV1");
    expect_feedback(4, 3, 1'b0, "RV3 after a dropped RV1");

    // new codeword while receiving, and while waiting for a retransmission
    ndi = next_ndi(6);
    send_transmission(6, 0, ndi, 16'h0000, 16'h03E0);
    ndi = next_ndi(6);
    plan_verdict(6, PLAN_PASS);
    send_transmission(6, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(6, 16'h03FF, "new codeword while receiving");
    expect_feedback(6, 0, 1'b0, "new codeword while receiving");
    ndi = next_ndi(5);
    plan_verdict(5, PLAN_FAIL);
    send_transmission(5, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(5, 0, 1'b1, "before a new codeword in AWAIT_RETX");
    ndi = next_ndi(5);
    plan_verdict(5, PLAN_PASS);
    send_transmission(5, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(5, 16'h03FF, "new codeword while waiting for RV1");
    expect_feedback(5, 0, 1'b0, "new codeword while waiting for RV1");

    // every process: one valid row, rows across gaps, a late first row, alternate rows
    for (int p = 0; p < PROCESSES; p++) begin
      sparse_codeword(p, '{16'h01FF, 16'h0001, 16'h0001, 16'h0002}, '{16'h0200, 16'h0800, 16'h2000, 16'h4000});
      sparse_codeword(p, '{16'h03FF, 16'h0003, 16'h0001, 16'h0000}, '{16'h0000, 16'h0000, 16'h2000, 16'hC000});
      sparse_codeword(p, (p % 2 == 0) ? '{16'h0155, 16'h0002, 16'h0002, 16'h0001} : '{16'h02AA, 16'h0001, 16'h0001, 16'h0002},
                      (p % 2 == 0) ? '{16'h02AA, 16'h0400, 16'h1000, 16'h8000} : '{16'h0155, 16'h0800, 16'h2000, 16'h4000});
    end

    model_cases();

    drain("receive");
    check_counters("receive");
    print_latencies();
  endtask

  // ==========================================================================
  // Cases from the Murphi models (tests/cases)
  // ==========================================================================
  // a directed beat whose 64 LLRs all hold one value
  function automatic void push_flat_beat(int pid, int rv, int beat, bit ndi, bit erased, int weight, int llr);
    push_beat(pid, rv, beat, ndi, erased, weight, 1'b1, 1'b0);
    direct_llr[(direct_tail - 1) % DIRECT_DEPTH] = {64{4'(llr)}};
  endfunction

  function automatic void expect_flat_row(int pid, int row, int value, string what);
    logic [383:0] wanted;
    int           lane;
    wanted = {64{6'(value)}};
    lane   = first_difference(replay_row_data[pid][row], wanted);
    if (lane != NONE) begin
      fail($sformatf("%s: row %0d of process %0d lane %0d is %0d, expected %0d", what, row, pid, lane,
                     $signed(replay_row_data[pid][row][6*lane +: 6]), value));
    end
  endfunction

  // one clean codeword that passes, so the macro rows of the process hold data
  task automatic clean_codeword(int pid, string what);
    bit ndi;
    ndi = next_ndi(pid);
    plan_verdict(pid, PLAN_PASS);
    send_transmission(pid, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(pid, 16'h03FF, what);
    expect_feedback(pid, 0, 1'b0, what);
  endtask

  task automatic model_cases();
    bit          ndi;
    bit          ndi_three;
    int          tag;
    int          start;
    int          answers;
    logic [15:0] rows;

    // model_ack_alias: a beat of another codeword ends the acknowledged state
    clean_codeword(0, "ACK alias, first codeword");
    ndi     = far_ndi[0];
    answers = feedback_count[0];
    send_transmission(0, 0, !ndi, 16'h0000, 16'h0001);
    for (int rv = 1; rv < 4; rv++) send_transmission(0, rv, !ndi, 16'h0000, 16'h0000);
    send_transmission(0, 0, ndi, 16'h0000, 16'h0001);
    send_transmission(0, 1, ndi, 16'h0000, 16'h0000);
    cycles(30);
    if (feedback_count[0] != answers) fail("ACK alias: codewords with their beat 0 lost got an answer");

    // and releases the process in RECEIVING, AWAIT_VERDICT and AWAIT_RETX
    ndi = next_ndi(0);
    send_transmission(0, 0, ndi, 16'h0000, 16'h03E0);
    send_transmission(0, 0, !ndi, 16'h0000, 16'h03DF);
    send_transmission(0, 0, ndi, 16'h0000, 16'h001F);
    expect_no_feedback(0, 30, "beat of another codeword in RECEIVING");
    if (replay_done_count[0] != replay_mark[0]) fail("beat of another codeword in RECEIVING: a replay was sent");
    ndi = next_ndi(0);
    @(negedge core_clk);
    decoder_hold = 1;
    send_transmission(0, 0, ndi, 16'h0000, 16'h0000);
    wait_replay_visible(0, "beat of another codeword in AWAIT_VERDICT");
    cycles(10);
    send_transmission(0, 1, !ndi, 16'h0000, 16'h0002, 1'b0);
    cycles(10);
    decoder_hold = 0;
    cycles(40);
    if (replay_done_count[0] != replay_mark[0] + 1 || !replay_done_abort[0]) begin
      fail("beat of another codeword in AWAIT_VERDICT: the replay did not end with dec_abort");
    end
    expect_no_feedback(0, 30, "beat of another codeword in AWAIT_VERDICT");
    ndi = next_ndi(0);
    plan_verdict(0, PLAN_FAIL);
    send_transmission(0, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(0, 0, 1'b1, "before a beat of another codeword in AWAIT_RETX");
    send_transmission(0, 1, !ndi, 16'h0000, 16'h0002);
    send_transmission(0, 1, ndi, 16'h0000, 16'h0000);
    expect_no_feedback(0, 30, "beat of another codeword in AWAIT_RETX");
    if (replay_done_count[0] != replay_mark[0]) fail("beat of another codeword in AWAIT_RETX: RV1 was replayed");

    // model_receive_timer: the acknowledged state ends, and RECEIVING does not hold a lost codeword
    clean_codeword(0, "receive timer, acknowledged codeword");
    cycles(shadow_rx_timeout + 1);
    send_transmission(0, 1, far_ndi[0], 16'h0000, 16'h0000);
    expect_no_feedback(0, 30, "RV1 after the acknowledged state ended");
    ndi = next_ndi(1);
    send_transmission(1, 0, ndi, 16'h0000, 16'h03FE);
    cycles(shadow_rx_timeout + 1);
    send_transmission(1, 0, ndi, 16'h0000, 16'h01FF);
    expect_no_feedback(1, 30, "beat 9 after RECEIVING timed out");
    if (replay_done_count[1] != replay_mark[1]) fail("beat 9 after RECEIVING timed out: a replay was sent");

    // model_stale_row: a reused process starts its rows from zero
    ndi = next_ndi(1);
    plan_verdict(1, PLAN_PASS);
    @(negedge core_clk);
    mark(1);
    for (int b = 0; b < 10; b++) push_flat_beat(1, 0, b, ndi, 1'b0, 8, 5);
    wait_beats_sent("stale row");
    expect_replay(1, 16'h03FF, "stale row, first codeword");
    expect_feedback(1, 0, 1'b0, "stale row, first codeword");
    for (int r = 0; r < 10; r++) expect_flat_row(1, r, 10, "stale row, first codeword");
    ndi = next_ndi(1);
    plan_verdict(1, PLAN_PASS);
    @(negedge core_clk);
    mark(1);
    push_flat_beat(1, 0, 0, ndi, 1'b0, 8, -2);
    for (int b = 1; b < 10; b++) push_flat_beat(1, 0, b, ndi, 1'b1, 8, 0);
    wait_beats_sent("stale row");
    expect_replay(1, 16'h0001, "stale row, second codeword");
    expect_flat_row(1, 0, -4, "stale row, second codeword");
    expect_feedback(1, 0, 1'b0, "stale row, second codeword");

    // model_replay_result_register: the only row is still in the result register
    clean_codeword(2, "result register, first codeword");
    ndi = next_ndi(2);
    plan_verdict(2, PLAN_PASS);
    @(negedge core_clk);
    mark(2);
    for (int b = 0; b < 9; b++) push_flat_beat(2, 0, b, ndi, 1'b1, 15, 7);
    push_flat_beat(2, 0, 9, ndi, 1'b0, 15, 7);
    wait_beats_sent("result register");
    expect_replay(2, 16'h0200, "result register");
    expect_flat_row(2, 9, 26, "result register");
    if (replay_row_cycle[2][9] - rx_last_beat[2] != 5) begin
      fail($sformatf("result register: row 9 on dec_* %0d cycles after beat 9, expected 5", replay_row_cycle[2][9] - rx_last_beat[2]));
    end
    expect_feedback(2, 0, 1'b0, "result register");

    // model_replay_last_write: the second row is read on the edge that writes it
    clean_codeword(5, "last write, first codeword");
    ndi = next_ndi(5);
    plan_verdict(5, PLAN_PASS);
    @(negedge core_clk);
    mark(5);
    for (int b = 0; b < 8; b++) push_flat_beat(5, 0, b, ndi, 1'b1, 8, 0);
    push_flat_beat(5, 0, 8, ndi, 1'b0, 8, 3);
    push_flat_beat(5, 0, 9, ndi, 1'b0, 8, -4);
    wait_beats_sent("last write");
    expect_replay(5, 16'h0300, "last write");
    expect_flat_row(5, 8, 6, "last write");
    expect_flat_row(5, 9, -8, "last write");
    if (replay_row_cycle[5][8] - rx_last_beat[5] != 5 || replay_row_cycle[5][9] != replay_row_cycle[5][8] + 1) begin
      fail($sformatf("last write: rows 8 and 9 on dec_* %0d and %0d cycles after beat 9, expected 5 and 6",
                     replay_row_cycle[5][8] - rx_last_beat[5], replay_row_cycle[5][9] - rx_last_beat[5]));
    end
    expect_feedback(5, 0, 1'b0, "last write");

    // model_verdict_queued: the previous codeword's verdict while the next replay is held
    ndi = next_ndi(0);
    plan_verdict(0, PLAN_SILENT);
    send_transmission(0, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(0, 16'h03FF, "previous codeword");
    tag = replay_done_tag[0];
    ndi = next_ndi(0);
    @(negedge core_clk);
    decoder_hold = 1;
    plan_verdict(0, PLAN_FAIL);
    send_transmission(0, 0, ndi, 16'h0000, 16'h0000);
    cycles(10);
    @(negedge core_clk);
    verdict_push(0, tag, 1'b1, cycle + 1, 1'b0);
    expect_no_feedback(0, 30, "verdict of the previous codeword");
    decoder_hold = 0;
    expect_replay(0, 16'h03FF, "replay held behind the previous verdict");
    if (replay_done_tag[0] == tag) fail("replay after the previous codeword's verdict kept its tag");
    expect_feedback(0, 0, 1'b1, "replay held behind the previous verdict");

    // model_replay_abort: a new codeword on process 0 while its replay is stopped by credit,
    // with process 3 completing RV1 right behind it
    ndi_three = next_ndi(3);
    plan_verdict(3, PLAN_FAIL);
    send_transmission(3, 0, ndi_three, 16'h0000, 16'h0000);
    expect_feedback(3, 0, 1'b1, "replay abort, process 3 RV0");
    ndi = next_ndi(0);
    @(negedge core_clk);
    decoder_hold = 1;
    send_transmission(0, 0, ndi, 16'h0000, 16'h0000);
    wait_replay_visible(0, "replay abort");
    cycles(10);
    @(negedge core_clk);
    mark(0);
    mark(3);
    ndi = next_ndi(0);
    plan_verdict(3, PLAN_PASS);
    push_beat(3, 1, 0, ndi_three, 1'b0, NONE, 1'b0, 1'b0);
    push_beat(0, 0, 0, ndi, 1'b0, NONE, 1'b0, 1'b0);
    push_beat(3, 1, 1, ndi_three, 1'b0, NONE, 1'b0, 1'b0);
    wait_beats_sent("replay abort");
    cycles(10);
    decoder_hold = 0;
    start = cycle;
    while (replay_done_count[0] == replay_mark[0] && cycle - start < 200) @(negedge core_clk);
    rows = replay_done_rows[0];
    if (replay_done_count[0] != replay_mark[0] + 1 || !replay_done_abort[0]) begin
      fail("replay abort: the replay of process 0 did not end with dec_abort");
    end else if (rows == 16'h0000 || (rows & (rows + 16'h0001)) != 16'h0000 || $countones(rows) > 5) begin
      fail($sformatf("replay abort: process 0 sent rows %04h before dec_abort, expected rows 0 up to at most 4", rows));
    end
    expect_replay(3, 16'h0FFF, "replay abort, process 3 RV1");
    if (replay_row_cycle[3][0] <= replay_done_cycle[0]) fail("replay abort: process 3 started before the dec_abort beat");
    expect_feedback(3, 1, 1'b0, "replay abort, process 3 RV1");
    mark(0);
    plan_verdict(0, PLAN_PASS);
    @(negedge core_clk);
    for (int b = 1; b < 10; b++) push_beat(0, 0, b, ndi, 1'b0, NONE, 1'b1, 1'b0);
    wait_beats_sent("replay abort, new codeword");
    expect_replay(0, 16'h03FF, "replay abort, new codeword");
    expect_feedback(0, 0, 1'b0, "replay abort, new codeword");
  endtask

  // one codeword through RV3, with an erasure mask and the rows it adds for each RV
  task automatic sparse_codeword(int pid, logic [15:0] erased [4], logic [15:0] rows [4]);
    bit          ndi;
    logic [15:0] valid;
    ndi   = next_ndi(pid);
    valid = '0;
    for (int rv = 0; rv < 4; rv++) begin
      valid |= rows[rv];
      plan_verdict(pid, (rv == 3) ? PLAN_PASS : PLAN_FAIL);
      send_transmission(pid, rv, ndi, erased[rv], 16'h0000);
      if (valid == 16'h0000) begin
        expect_feedback(pid, rv, 1'b1, "sparse rows, nothing valid");
        decoder_plan_head[pid] = decoder_plan_tail[pid];
      end else begin
        expect_replay(pid, valid, $sformatf("sparse rows of process %0d RV%0d", pid, rv));
        expect_feedback(pid, rv, rv != 3, "sparse rows");
      end
    end
  endtask

  // every process: a wrong tag, then a retransmission just inside RX_TIMEOUT (early set) or just after it,
  // then an acknowledged process released by the timer, which must not answer its late retransmission
  task automatic timer_round(logic [7:0] early, string what);
    bit ndi    [PROCESSES];
    int tag    [PROCESSES];
    int target [PROCESSES];
    int last;
    for (int p = 0; p < PROCESSES; p++) begin
      ndi[p] = next_ndi(p);
      plan_verdict(p, PLAN_SILENT);
      send_transmission(p, 0, ndi[p], 16'h0000, 16'h0000);
      expect_replay(p, 16'h03FF, what);
    end
    @(negedge core_clk);
    for (int p = 0; p < PROCESSES; p++) begin
      tag[p] = replay_done_tag[p];
      verdict_push(p, tag[p] + 1, 1'b1, cycle + 2 + 12 * p, 1'b0);
      verdict_push(p, tag[p], 1'b0, cycle + 8 + 12 * p, 1'b0);
    end
    last = 0;
    for (int p = 0; p < PROCESSES; p++) begin
      expect_feedback(p, 0, 1'b1, $sformatf("%s, right tag after a wrong one", what));
      target[p] = feedback_cycle[p] - 2 + shadow_rx_timeout + (early[p] ? -10 : 10);
      if (early[p]) plan_verdict(p, PLAN_PASS);
      if (target[p] > last) last = target[p];
    end

    // retransmissions around each expiry, sent without the guard band
    while (cycle <= last) begin
      @(negedge core_clk);
      for (int p = 0; p < PROCESSES; p++) begin
        if (cycle == target[p]) begin
          mark(p);
          push_beat(p, 1, 0, ndi[p], 1'b0, NONE, 1'b0, 1'b0);
          push_beat(p, 1, 1, ndi[p], 1'b0, NONE, 1'b0, 1'b0);
        end
      end
    end
    wait_beats_sent(what);
    for (int p = 0; p < PROCESSES; p++) begin
      if (early[p]) begin
        expect_replay(p, 16'h0FFF, $sformatf("%s, RV1 just inside RX_TIMEOUT", what));
        expect_feedback(p, 1, 1'b0, $sformatf("%s, RV1 just inside RX_TIMEOUT", what));
      end
    end
    for (int p = 0; p < PROCESSES; p++) begin
      if (!early[p]) expect_no_feedback(p, 2, $sformatf("%s, RV1 just after RX_TIMEOUT", what));
    end

    // acknowledged, then a new codeword released by the timer: its late RV1 gets no ACK
    for (int p = 0; p < PROCESSES; p++) begin
      if (early[p]) begin
        ndi[p] = next_ndi(p);
        plan_verdict(p, PLAN_FAIL);
        send_transmission(p, 0, ndi[p], 16'h0000, 16'h0000);
        expect_feedback(p, 0, 1'b1, $sformatf("%s, before a timer release", what));
      end
    end
    cycles(shadow_rx_timeout + 40);
    for (int p = 0; p < PROCESSES; p++) begin
      if (early[p]) begin
        send_transmission(p, 1, ndi[p], 16'h0000, 16'h0000);
        expect_no_feedback(p, 20, $sformatf("%s, late RV1 of a released codeword", what));
      end
    end
  endtask

  // ==========================================================================
  // Verdict cases
  // ==========================================================================
  task automatic test_verdict();
    bit ndi;
    int tag;
    int seen;
    int answer;
    int beat_cycle;
    int joined;
    start_default(1'b0);

    // late verdict against the far end's timer: RV1 arrives while RV0 waits for its verdict.
    // The stalled RV0 replay reads its rows at each read, so it also sends RV1's rows 10 and 11.
    ndi = next_ndi(2);
    @(negedge core_clk);
    decoder_hold = 1;
    plan_verdict(2, PLAN_FAIL);
    plan_verdict(2, PLAN_FAIL);
    send_transmission(2, 0, ndi, 16'h0000, 16'h0000);
    wait_replay_visible(2, "late verdict");
    cycles(30);
    joined = rows_joined;
    send_transmission(2, 1, ndi, 16'h0000, 16'h0000, 1'b0);
    cycles(10);
    decoder_hold = 0;
    expect_replays(2, 2, 16'h0FFF, NONE, "RV1 combined during the RV0 replay");
    $display("rows at each read: %0d rows of process 2 combined into its replay under way", rows_joined - joined);
    if (rows_joined - joined < 2) fail("rows at each read: rows 10 and 11 did not join the stalled RV0 replay");
    expect_feedback(2, 1, 1'b1, "late verdict of RV0 dropped, RV1 answered");
    plan_verdict(2, PLAN_PASS);
    send_transmission(2, 2, ndi, 16'h0000, 16'h0000);
    expect_replay(2, 16'h3FFF, "RV2 after the late verdict");
    expect_feedback(2, 2, 1'b0, "RV2 after the late verdict");

    // late verdict of the old codeword once the new one has started
    ndi = next_ndi(3);
    plan_verdict(3, PLAN_SILENT);
    send_transmission(3, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(3, 16'h03FF, "old codeword");
    tag = replay_done_tag[3];
    ndi = next_ndi(3);
    send_transmission(3, 0, ndi, 16'h0000, 16'h03F0);
    @(negedge core_clk);
    verdict_push(3, tag, 1'b1, cycle + 1, 1'b0);
    cycles(20);
    plan_verdict(3, PLAN_SILENT);
    mark(3);
    @(negedge core_clk);
    for (int b = 4; b < 10; b++) push_beat(3, 0, b, ndi, 1'b0, NONE, 1'b1, 1'b0);
    wait_beats_sent("new codeword");
    expect_replay(3, 16'h03FF, "new codeword");
    @(negedge core_clk);
    verdict_push(3, tag, 1'b1, cycle + 1, 1'b0);
    expect_no_feedback(3, 30, "late verdict with the old tag");
    @(negedge core_clk);
    verdict_push(3, replay_done_tag[3], 1'b1, cycle + 1, 1'b0);
    expect_feedback(3, 0, 1'b0, "verdict with the new tag");

    // new codeword while the replay is stalled: the replay ends with dec_abort
    ndi = next_ndi(4);
    @(negedge core_clk);
    decoder_hold = 1;
    send_transmission(4, 0, ndi, 16'h0000, 16'h0000);
    wait_replay_visible(4, "abort");
    cycles(20);
    ndi = next_ndi(4);
    send_transmission(4, 0, ndi, 16'h0000, 16'h03FE, 1'b0);
    cycles(10);
    decoder_hold = 0;
    cycles(40);
    if (replay_done_count[4] != replay_mark[4] + 1 || !replay_done_abort[4]) fail("stalled replay did not end with dec_abort");
    mark(4);
    plan_verdict(4, PLAN_PASS);
    @(negedge core_clk);
    for (int b = 1; b < 10; b++) push_beat(4, 0, b, ndi, 1'b0, NONE, 1'b1, 1'b0);
    wait_beats_sent("codeword after the abort");
    expect_replay(4, 16'h03FF, "codeword after the abort");
    expect_feedback(4, 0, 1'b0, "codeword after the abort");

    // new codeword while its replay waits behind another: removed without a beat
    ndi = next_ndi(5);
    @(negedge core_clk);
    decoder_hold = 1;
    plan_verdict(5, PLAN_PASS);
    send_transmission(5, 0, ndi, 16'h0000, 16'h0000);
    wait_replay_visible(5, "queued abort");
    ndi = next_ndi(6);
    send_transmission(6, 0, ndi, 16'h0000, 16'h0000, 1'b0);
    cycles(20);
    ndi = next_ndi(6);
    send_transmission(6, 0, ndi, 16'h0000, 16'h03FE, 1'b0);
    seen = replay_seen_count[6];
    cycles(10);
    decoder_hold = 0;
    expect_replay(5, 16'h03FF, "replay ahead of the removed one");
    expect_feedback(5, 0, 1'b0, "replay ahead of the removed one");
    plan_verdict(6, PLAN_PASS);
    @(negedge core_clk);
    mark(6);
    for (int b = 1; b < 10; b++) push_beat(6, 0, b, ndi, 1'b0, NONE, 1'b1, 1'b0);
    wait_beats_sent("codeword after the removed replay");
    expect_replay(6, 16'h03FF, "codeword after the removed replay");
    expect_feedback(6, 0, 1'b0, "codeword after the removed replay");
    if (replay_seen_count[6] != seen + 1) fail("the removed replay of process 6 was sent");

    replay_queue_case();
    replay_queue_full();
    replay_empty_at_start();
    release_removes_queued();

    // verdict for an idle process, then wrong tags before the right one
    @(negedge core_clk);
    verdict_push(7, 1, 1'b1, cycle + 1, 1'b0);
    ndi = next_ndi(1);
    plan_verdict(1, PLAN_SILENT);
    send_transmission(1, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(1, 16'h03FF, "wrong tags");
    tag = replay_done_tag[1];
    @(negedge core_clk);
    verdict_push(1, tag + 1, 1'b1, cycle + 1, 1'b0);
    verdict_push(1, tag + 2, 1'b0, cycle + 2, 1'b0);
    verdict_push(7, tag, 1'b0, cycle + 3, 1'b0);
    expect_no_feedback(1, 30, "wrong tags");
    @(negedge core_clk);
    verdict_push(1, tag, 1'b0, cycle + 1, 1'b0);
    expect_feedback(1, 0, 1'b1, "right tag after wrong ones");
    answer = feedback_cycle[1];

    // receive timer: RV1 just inside RX_TIMEOUT is taken
    plan_verdict(1, PLAN_PASS);
    wait_until(answer + shadow_rx_timeout - 30);
    send_transmission(1, 1, ndi, 16'h0000, 16'h0000);
    expect_replay(1, 16'h0FFF, "RV1 inside RX_TIMEOUT");
    expect_feedback(1, 1, 1'b0, "RV1 inside RX_TIMEOUT");

    // and RV1 just after it is dropped
    ndi = next_ndi(0);
    plan_verdict(0, PLAN_FAIL);
    send_transmission(0, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(0, 0, 1'b1, "before RX_TIMEOUT expires");
    answer = feedback_cycle[0];
    wait_until(answer + shadow_rx_timeout + 30);
    send_transmission(0, 1, ndi, 16'h0000, 16'h0000);
    expect_no_feedback(0, 60, "RV1 after RX_TIMEOUT");

    // empty replay, then the timer releases the process
    ndi = next_ndi(3);
    send_transmission(3, 0, ndi, 16'h03FF, 16'h0000);
    expect_feedback(3, 0, 1'b1, "empty replay");
    cycles(shadow_rx_timeout + 40);
    send_transmission(3, 1, ndi, 16'h0000, 16'h0000);
    expect_no_feedback(3, 40, "RV1 after an empty replay timed out");

    // a repeated ACK and a verdict made in one cycle
    ndi = next_ndi(7);
    plan_verdict(7, PLAN_PASS);
    send_transmission(7, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(7, 0, 1'b0, "before two messages in one cycle");
    other_codeword(6);
    tag = replay_done_tag[6];
    @(negedge core_clk);
    mark(7);
    mark(6);
    push_beat(7, 1, 0, ndi, 1'b0, NONE, 1'b1, 1'b0);
    push_beat(7, 1, 1, ndi, 1'b0, NONE, 1'b1, 1'b0);
    while (direct_head == direct_tail - 2) @(negedge core_clk);
    beat_cycle = rx_last_beat[7];
    verdict_push(6, tag, 1'b1, beat_cycle + 3, 1'b0);
    wait_beats_sent("two messages in one cycle");
    expect_feedback(7, 1, 1'b0, "repeated ACK beside a verdict");
    expect_feedback(6, 0, 1'b0, "verdict beside a repeated ACK");

    // a verdict and a beat of one process in one cycle: the verdict acts first
    other_codeword(5);
    tag = replay_done_tag[5];
    ndi = far_ndi[5];
    cycles(10);
    @(negedge core_clk);
    mark(5);
    push_beat(5, 1, 0, ndi, 1'b0, NONE, 1'b0, 1'b0);
    verdict_push(5, tag, 1'b1, cycle + 1, 1'b1);
    expect_feedback(5, 0, 1'b0, "verdict beside a beat in one cycle");
    send_transmission(5, 1, ndi, 16'h0000, 16'h0001);
    expect_feedback(5, 1, 1'b0, "RV1 beat 1 after a verdict beside beat 0");
    if (replay_done_count[5] != replay_mark[5]) fail("RV1 beside a passing verdict was combined");

    // every process, at two timeouts that between them set and clear each bit
    timer_round(8'h55, "timer round at RX_TIMEOUT 0x155");
    drain("before a new RX_TIMEOUT");
    program_config(apb_rot_base, apb_rot_step, 'h2AA, 'h25A);
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
    timer_round(8'hAA, "timer round at RX_TIMEOUT 0x2AA");

    drain("verdict");
    check_counters("verdict");
    print_latencies();
  endtask

  // Two completions of process 6 while its RV0 replay waits behind the stalled replay of process 5.
  // Each queues a replay that must be sent whole, and only the verdict on the newer tag is taken.
  task automatic replay_queue_case();
    bit ndi_ahead;
    bit ndi;
    int behind;
    int tag;
    ndi_ahead = next_ndi(5);
    ndi       = next_ndi(6);
    tag       = current_tag(6);
    behind    = replay_behind;
    @(negedge core_clk);
    decoder_hold = 1;
    plan_verdict(5, PLAN_PASS);
    send_transmission(5, 0, ndi_ahead, 16'h0000, 16'h0000);
    wait_replay_visible(5, "queued replays");
    plan_verdict(6, PLAN_FAIL);
    plan_verdict(6, PLAN_FAIL);
    send_transmission(6, 0, ndi, 16'h0000, 16'h0000);
    send_transmission(6, 1, ndi, 16'h0000, 16'h0000, 1'b0);
    cycles(10);
    $display("queued replays: %0d completions of process 6 behind its unstarted replay", replay_behind - behind);
    if (replay_behind == behind) fail("queued replays: RV1 of process 6 did not complete behind its unstarted RV0 replay");
    decoder_hold = 0;
    expect_replay(5, 16'h03FF, "queued replays, process 5 ahead");
    expect_feedback(5, 0, 1'b0, "queued replays, process 5 ahead");
    expect_replays(6, 2, 16'h0FFF, (tag + 1) & 3, "queued replays, RV0 and RV1 of process 6");
    expect_feedback(6, 1, 1'b1, "queued replays, verdict on the newer tag");
    expect_no_feedback(6, 30, "queued replays, verdict on the older tag");
    decoder_plan_head[6] = decoder_plan_tail[6];
  endtask

  // RV0 to RV3 of process 6 complete behind the stalled replay of process 5, which fills the
  // queue of process 6. The three older tags get passing verdicts, which must be dropped.
  task automatic replay_queue_full();
    bit ndi_ahead;
    bit ndi;
    int tag;
    int depth;
    int unexpected;
    int released;
    check_counters("full replay queue, before");
    unexpected = count_value[COUNT_RX_UNEXPECTED];
    released   = count_value[COUNT_RX_RELEASED];
    ndi_ahead  = next_ndi(5);
    ndi        = next_ndi(6);
    tag        = current_tag(6);

    // four completions behind process 5
    @(negedge core_clk);
    decoder_hold = 1;
    plan_verdict(5, PLAN_PASS);
    send_transmission(5, 0, ndi_ahead, 16'h0000, 16'h0000);
    wait_replay_visible(5, "full replay queue");
    for (int rv = 0; rv < 4; rv++) plan_verdict(6, PLAN_SILENT);
    send_transmission(6, 0, ndi, 16'h0000, 16'h0000);
    for (int rv = 1; rv < 4; rv++) send_transmission(6, rv, ndi, 16'h0000, 16'h0000, 1'b0);
    cycles(10);
    depth = queued_behind(6);
    $display("full replay queue: %0d replays of process 6 queued behind process 5", depth);
    if (depth != 4) fail($sformatf("full replay queue: %0d replays of process 6 queued, expected 4", depth));

    // every replay whole, each with its own tag
    decoder_hold = 0;
    expect_replay(5, 16'h03FF, "full replay queue, process 5 ahead");
    expect_feedback(5, 0, 1'b0, "full replay queue, process 5 ahead");
    expect_replays(6, 4, 16'hFFFF, (tag + 1) & 3, "full replay queue, RV0 to RV3 of process 6");

    // only the newest tag is answered
    @(negedge core_clk);
    for (int k = 1; k < 4; k++) verdict_push(6, tag + k, 1'b1, cycle + k, 1'b0);
    verdict_push(6, tag, 1'b0, cycle + 4, 1'b0);
    expect_feedback(6, 3, 1'b1, "full replay queue, verdict on the RV3 tag");
    expect_no_feedback(6, 30, "full replay queue, verdicts on the older tags");
    check_counters("full replay queue");
    if (count_value[COUNT_RX_UNEXPECTED] != unexpected + 3) begin
      fail($sformatf("full replay queue: RX_UNEXPECTED moved by %0d, expected 3", count_value[COUNT_RX_UNEXPECTED] - unexpected));
    end
    if (count_value[COUNT_RX_RELEASED] != released + 1) begin
      fail($sformatf("full replay queue: RX_RELEASED moved by %0d, expected 1", count_value[COUNT_RX_RELEASED] - released));
    end
  endtask

  // Process 6 completes RV0 with every beat erased behind the stalled replay of process 5, and
  // then RV1 with clean beats before its RV0 replay starts. Emptiness is taken as a replay
  // starts, so the RV0 replay is not empty and sends rows 10 and 11 with its own tag.
  task automatic replay_empty_at_start();
    bit ndi_ahead;
    bit ndi;
    int tag;
    int filled;
    int unexpected;
    check_counters("empty at start, before");
    unexpected = count_value[COUNT_RX_UNEXPECTED];
    filled     = replay_filled;
    ndi_ahead  = next_ndi(5);
    ndi        = next_ndi(6);
    tag        = current_tag(6);

    // erased RV0, then clean RV1, both behind process 5
    @(negedge core_clk);
    decoder_hold = 1;
    plan_verdict(5, PLAN_PASS);
    send_transmission(5, 0, ndi_ahead, 16'h0000, 16'h0000);
    wait_replay_visible(5, "empty at start");
    plan_verdict(6, PLAN_SILENT);
    plan_verdict(6, PLAN_SILENT);
    send_transmission(6, 0, ndi, 16'h03FF, 16'h0000);
    send_transmission(6, 1, ndi, 16'h0000, 16'h0000, 1'b0);
    cycles(10);
    $display("empty at start: %0d replays of process 6, empty when queued, had valid rows before they started",
             replay_filled - filled);
    if (replay_filled - filled != 1) fail("empty at start: RV1 rows did not reach the waiting RV0 replay of process 6");

    // both replays send rows 10 and 11
    decoder_hold = 0;
    expect_replay(5, 16'h03FF, "empty at start, process 5 ahead");
    expect_feedback(5, 0, 1'b0, "empty at start, process 5 ahead");
    expect_replays(6, 2, 16'h0C00, (tag + 1) & 3, "empty at start, RV0 and RV1 of process 6");

    // the RV0 tag is dropped, and no NACK for RV0 comes
    @(negedge core_clk);
    verdict_push(6, tag + 1, 1'b1, cycle + 1, 1'b0);
    verdict_push(6, tag + 2, 1'b0, cycle + 2, 1'b0);
    expect_feedback(6, 1, 1'b1, "empty at start, verdict on the RV1 tag");
    expect_no_feedback(6, 30, "empty at start, verdict on the RV0 tag");
    check_counters("empty at start");
    if (count_value[COUNT_RX_UNEXPECTED] != unexpected + 1) begin
      fail($sformatf("empty at start: RX_UNEXPECTED moved by %0d, expected 1", count_value[COUNT_RX_UNEXPECTED] - unexpected));
    end
  endtask

  // release_removes_queued: with RX_TIMEOUT 40, process 6 completes RV0 behind the stalled
  // replay of process 5, takes RV1 beat 0 and nothing more. The receive timer releases it, which
  // removes its queued replay unsent, so nothing of process 6 reaches dec_*.
  task automatic release_removes_queued();
    bit ndi_ahead;
    bit ndi;
    int tag;
    int start;
    int beats;
    int released;
    int unexpected;
    drain("before RX_TIMEOUT 40");
    program_config(apb_rot_base, apb_rot_step, 40, apb_tx_timeout);
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
    check_counters("release_removes_queued, before");
    released   = count_value[COUNT_RX_RELEASED];
    unexpected = count_value[COUNT_RX_UNEXPECTED];
    ndi_ahead  = next_ndi(5);
    ndi        = next_ndi(6);
    tag        = current_tag(6);

    // process 5 holds the port, process 6 queues behind it and starts RV1
    @(negedge core_clk);
    decoder_hold = 1;
    plan_verdict(5, PLAN_PASS);
    plan_verdict(6, PLAN_FAIL);
    send_transmission(5, 0, ndi_ahead, 16'h0000, 16'h0000);
    wait_replay_visible(5, "release_removes_queued");
    send_transmission(6, 0, ndi, 16'h0000, 16'h0000);
    @(negedge core_clk);
    push_beat(6, 1, 0, ndi, 1'b0, NONE, 1'b0, 1'b0);
    wait_beats_sent("release_removes_queued");
    start = cycle;
    while (rx_state[6] != RX_IDLE && cycle - start < 100) @(negedge core_clk);
    if (rx_state[6] != RX_IDLE) fail("release_removes_queued: the receive timer did not release process 6");
    cycles(GUARD_TIMER);

    // the decoder answers every replay it is sent, and none is of process 6
    decoder_hold = 0;
    beats = 0;
    repeat (150) begin
      @(negedge core_clk);
      if (dec_valid && dec_ready && dec_pid == 3'd6) beats++;
    end
    if (beats != 0) fail($sformatf("release_removes_queued: %0d beats of process 6 on dec_* after its release", beats));
    expect_replay(5, 16'h03FF, "release_removes_queued, process 5 ahead");
    expect_feedback(5, 0, 1'b0, "release_removes_queued, process 5 ahead");
    decoder_plan_head[6] = decoder_plan_tail[6];
    check_counters("release_removes_queued");
    if (count_value[COUNT_RX_RELEASED] != released + 1) begin
      fail($sformatf("release_removes_queued: RX_RELEASED moved by %0d, expected 1", count_value[COUNT_RX_RELEASED] - released));
    end
    if (count_value[COUNT_RX_UNEXPECTED] != unexpected) begin
      fail($sformatf("release_removes_queued: RX_UNEXPECTED moved by %0d, expected 0",
                     count_value[COUNT_RX_UNEXPECTED] - unexpected));
    end

    // the removed replay kept its tag step, so the next codeword's replay carries the one after
    drain("after RX_TIMEOUT 40");
    program_config(apb_rot_base, apb_rot_step, 'h155, apb_tx_timeout);
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
    ndi = next_ndi(6);
    plan_verdict(6, PLAN_PASS);
    send_transmission(6, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(6, 16'h03FF, "release_removes_queued, next codeword");
    if (replay_done_tag[6] != ((tag + 2) & 3)) begin
      fail($sformatf("release_removes_queued: the next replay of process 6 carries tag %0d, expected %0d", replay_done_tag[6],
                     (tag + 2) & 3));
    end
    expect_feedback(6, 0, 1'b0, "release_removes_queued, next codeword");
  endtask

  // a replayed codeword on the process whose verdict the test sends itself
  task automatic other_codeword(int pid);
    bit ndi;
    ndi = next_ndi(pid);
    plan_verdict(pid, PLAN_SILENT);
    send_transmission(pid, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(pid, 16'h03FF, "codeword held for its verdict");
  endtask

  // ==========================================================================
  // Replay tag wrap (tests/cases/model_tag_wrap.txt)
  // ==========================================================================
  // rows of a clean codeword replayed after RV0 to RV rv
  function automatic logic [15:0] rows_through(int rv);
    return 16'((32'd1 << (10 + 2 * rv)) - 1);
  endfunction

  task automatic test_tag_wrap();
    bit ndi;
    int tag;
    int unexpected;
    start_default(1'b0);

    // codeword A on process 6: RV0 to RV3 replayed, no verdict sent
    ndi = next_ndi(6);
    for (int rv = 0; rv < 4; rv++) begin
      plan_verdict(6, PLAN_SILENT);
      send_transmission(6, rv, ndi, 16'h0000, 16'h0000);
      expect_replay(6, rows_through(rv), $sformatf("tag wrap, codeword A RV%0d", rv));
      if (rv == 0) tag = replay_done_tag[6];
    end
    if (replay_done_tag[6] != ((tag + 3) & 3)) begin
      fail($sformatf("tag wrap: A's RV3 replay carries tag %0d, expected %0d", replay_done_tag[6], (tag + 3) & 3));
    end

    // A's RV0 verdict after three later replays is dropped
    check_counters("tag wrap, codeword A replayed");
    unexpected = count_value[COUNT_RX_UNEXPECTED];
    @(negedge core_clk);
    verdict_push(6, tag, 1'b1, cycle + 1, 1'b0);
    expect_no_feedback(6, 30, "tag wrap, A's RV0 verdict after three later replays");
    check_counters("tag wrap, A's RV0 verdict after three later replays");
    if (count_value[COUNT_RX_UNEXPECTED] != unexpected + 1) begin
      fail($sformatf("tag wrap: RX_UNEXPECTED moved by %0d for A's late verdict, expected 1",
                     count_value[COUNT_RX_UNEXPECTED] - unexpected));
    end

    // codeword B: its RV0 replay is the fourth after A's and carries A's RV0 tag
    ndi = next_ndi(6);
    plan_verdict(6, PLAN_SILENT);
    send_transmission(6, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(6, 16'h03FF, "tag wrap, codeword B");
    if (replay_done_tag[6] != tag) fail($sformatf("tag wrap: B's replay carries tag %0d, expected %0d", replay_done_tag[6], tag));

    // A's RV0 verdict now is taken as B's, and B is acknowledged without a decode
    unexpected = count_value[COUNT_RX_UNEXPECTED];
    @(negedge core_clk);
    verdict_push(6, tag, 1'b1, cycle + 1, 1'b0);
    expect_feedback(6, 0, 1'b0, "tag wrap, A's RV0 verdict after the wrap");
    if (feedback_ndi_seen[6] != ndi) fail("tag wrap: the ACK for A's late verdict does not carry B's NDI");

    // B's own failing verdict then finds the process idle and is dropped
    @(negedge core_clk);
    verdict_push(6, tag, 1'b0, cycle + 1, 1'b0);
    expect_no_feedback(6, 30, "tag wrap, B's own verdict");
    check_counters("tag wrap, B's own verdict");
    if (count_value[COUNT_RX_UNEXPECTED] != unexpected + 1) begin
      fail($sformatf("tag wrap: RX_UNEXPECTED moved by %0d for the verdicts of A and B, expected 1",
                     count_value[COUNT_RX_UNEXPECTED] - unexpected));
    end

    // An empty replay sends nothing on dec_* but still steps the tag, so on process 5 A's
    // verdict is taken for B's RV3 replay, the third later replay seen on dec_*.
    ndi = next_ndi(5);
    plan_verdict(5, PLAN_SILENT);
    send_transmission(5, 0, ndi, 16'h0000, 16'h0000);
    expect_replay(5, 16'h03FF, "tag wrap, codeword A on process 5");
    tag = replay_done_tag[5];
    ndi = next_ndi(5);
    send_transmission(5, 0, ndi, 16'h03FF, 16'h0000);
    expect_feedback(5, 0, 1'b1, "tag wrap, empty replay of B's RV0");
    for (int rv = 1; rv < 4; rv++) begin
      plan_verdict(5, PLAN_SILENT);
      send_transmission(5, rv, ndi, 16'h0000, 16'h0000);
      expect_replay(5, rows_through(rv) & 16'hFC00, $sformatf("tag wrap, codeword B RV%0d on process 5", rv));
    end
    if (replay_done_tag[5] != tag) fail($sformatf("tag wrap: B's RV3 replay carries tag %0d, expected %0d", replay_done_tag[5], tag));
    @(negedge core_clk);
    verdict_push(5, tag, 1'b1, cycle + 1, 1'b0);
    expect_feedback(5, 3, 1'b0, "tag wrap, A's verdict after an empty replay and three more");
    if (feedback_ndi_seen[5] != ndi) fail("tag wrap: the ACK on process 5 does not carry B's NDI");

    drain("tag wrap");
    check_counters("tag wrap");
    print_latencies();
  endtask

  // ==========================================================================
  // Transmit cases
  // ==========================================================================
  task automatic test_transmit();
    int q;
    int first;
    int nine;
    start_run(1'b0, random_base(), 32'(random_range(1, 63)), 'h155, 'h1A5);

    // every transmit process busy: the ninth codeword waits for a release
    for (int p = 0; p < PROCESSES; p++) plan_feedback(p, PLAN_SILENT);
    @(negedge core_clk);
    encoder_codewords = 9;
    encoder_on        = 1;
    first = cycle;
    while (assigned_count < 8 && cycle - first < 400) @(negedge core_clk);
    cycles(60);
    if (assigned_count != 8) fail($sformatf("%0d codewords started with eight transmit processes busy", assigned_count));
    push_feedback(3, 0, 1'b0, 1'b0);
    first = cycle;
    while (assigned_count < 9 && cycle - first < 200) @(negedge core_clk);
    if (assigned_count != 9 || assigned_last != 3) fail($sformatf("ninth codeword went to process %0d, expected 3", assigned_last));
    plan_feedback(5, PLAN_ACK);
    push_feedback(5, 0, 1'b1, 1'b0);
    first = cycle;
    while (retx_count[5] == 0 && cycle - first < 200) @(negedge core_clk);
    if (retx_count[5] == 0) fail("NACK with every process busy gave no retransmission");
    // the others stay silent, so every transmit timer expires and sends RV1, which is acknowledged
    for (int p = 0; p < PROCESSES; p++) begin
      if (p != 5) plan_feedback(p, PLAN_ACK);
    end
    first = cycle;
    while (retx_total(8'hDF) < 7 && cycle - first < 2000) @(negedge core_clk);
    if (retx_total(8'hDF) < 7) fail("the transmit timers of the silent processes did not all expire");
    wait_transmit_idle("eight processes");

    // encoder pauses after beats 9 and 11 while NACKs arrive
    @(negedge core_clk);
    q = lowest_idle();
    plan_feedback(q, PLAN_NACK);
    plan_feedback(q, PLAN_NACK);
    plan_feedback(q, PLAN_ACK);
    encoder_pause_first  = 9;
    encoder_pause_second = 11;
    encoder_pause_cycles = 50;
    encoder_codewords    = 1;
    first = retx_count[q];
    while (!(tx_state[q] == TX_ACTIVE && tx_queued[q]) && cycle < encoder_beat_cycle[0] + 2000) @(negedge core_clk);
    cycles(10);
    push_feedback(q, 1, 1'b1, 1'b0);
    while (retx_count[q] < first + 2) @(negedge core_clk);
    if (retx_last_cycle[q] <= encoder_beat_cycle[13]) fail("RV2 was sent before parity beat 13 was taken");
    wait_transmit_idle("encoder pauses");
    encoder_pause_first  = NONE;
    encoder_pause_second = NONE;

    // lost ACK from the far end: the transmit timer sends RV1
    @(negedge core_clk);
    q = lowest_idle();
    plan_feedback(q, PLAN_SILENT);
    plan_feedback(q, PLAN_ACK);
    first = retx_count[q];
    encoder_codewords = 1;
    while (tx_state[q] != TX_ACTIVE) @(negedge core_clk);
    nine = cycle;
    while (retx_count[q] == first && cycle - nine < shadow_tx_timeout + 200) @(negedge core_clk);
    if (retx_count[q] == first) fail("transmit timer sent no retransmission");
    else if (retx_last_cycle[q] - nine < shadow_tx_timeout - 6 || retx_last_cycle[q] - nine > shadow_tx_timeout + 30) begin
      fail($sformatf("transmit timer retransmission %0d cycles after RV0, TX_TIMEOUT is %0d", retx_last_cycle[q] - nine,
                     shadow_tx_timeout));
    end
    wait_transmit_idle("lost ACK");

    // four NACKs release the process, and so does the timer after RV3
    @(negedge core_clk);
    q = lowest_idle();
    for (int i = 0; i < 4; i++) plan_feedback(q, PLAN_NACK);
    encoder_codewords = 1;
    wait_transmit_idle("four NACKs");
    @(negedge core_clk);
    q = lowest_idle();
    for (int i = 0; i < 3; i++) plan_feedback(q, PLAN_NACK);
    plan_feedback(q, PLAN_SILENT);
    encoder_codewords = 1;
    wait_transmit_idle("timer after RV3");

    // feedback that no state expects
    @(negedge core_clk);
    push_feedback(7, 0, 1'b1, 1'b0);
    q = lowest_idle();
    plan_feedback(q, PLAN_NACK);
    plan_feedback(q, PLAN_SILENT);
    encoder_codewords = 1;
    while (tx_state[q] != TX_SENDING) @(negedge core_clk);
    push_feedback(q, 0, 1'b1, 1'b0);
    while (!(tx_state[q] == TX_ACTIVE && tx_queued[q])) @(negedge core_clk);
    cycles(2);
    push_feedback(q, 0, 1'b1, 1'b0);
    cycles(2);
    push_feedback(q, 3, 1'b0, 1'b0);
    while (retx_count[q] == 0 || tx_queued[q]) @(negedge core_clk);
    cycles(4);
    push_feedback(q, 1, 1'b0, 1'b0);
    wait_transmit_idle("unexpected feedback");

    // broken codewords: a skipped beat, a repeated beat, a new beat 0. Each abort holds its
    // process, so the four codewords take four processes and only the last is answered.
    @(negedge core_clk);
    for (int p = 0; p < PROCESSES; p++) plan_feedback(p, PLAN_ACK);
    encoder_on = 0;
    push_encoder(0, 5);
    push_encoder(7, 15);
    push_encoder(0, 3);
    push_encoder(3, 15);
    push_encoder(0, 4);
    push_encoder(0, 15);
    wait_encoder_plan("broken codewords");
    wait_transmit_idle("broken codewords");
    for (int p = 0; p < PROCESSES; p++) receiver_plan_head[p] = receiver_plan_tail[p];

    // a codeword broken off while RV2 waits for its parity: RV2 is cancelled
    @(negedge core_clk);
    q = lowest_idle();
    plan_feedback(q, PLAN_NACK);
    plan_feedback(q, PLAN_NACK);
    first = retx_count[q];
    push_encoder(0, 11);
    wait_encoder_plan("codeword held at beat 11");
    while (!(tx_state[q] == TX_ACTIVE && tx_queued[q] && tx_rv_last[q] == 2) && cycle - encoder_beat_cycle[11] < 400) @(negedge core_clk);
    if (tx_rv_last[q] != 2) fail("RV2 was not queued");
    push_encoder(14, 14);
    wait_encoder_plan("beat out of order");
    cycles(100);
    if (retx_count[q] != first + 1) fail("RV2 of an aborted codeword was sent");
    encoder_on = 1;

    retransmission_rounds();
    retx_cut_by_abort('{14, 8, 16, 0, 0, 0}, 3, "retx_cut_by_abort");
    retx_cut_by_abort('{14, 8, 8, 8, 16, 0}, 5, "retx_cut_by_abort, NDI back on the process");
    late_ack_after_abort();
    abort_with_none_idle();

    // retransmissions in the free slots while the encoder streams
    @(negedge core_clk);
    far_rx_on        = 1;
    far_rx_delay_min = 2;
    far_rx_delay_max = 3;
    for (int i = 0; i < 4; i++) far_rx_nack_percent[i] = 100;
    encoder_codewords = NONE;
    cycles(1500);

    // slow far end: every transmit process busy, retransmissions queued behind each other
    @(negedge core_clk);
    far_rx_delay_min = 20;
    far_rx_delay_max = 90;
    far_rx_lose_percent = 5;
    for (int i = 0; i < 4; i++) far_rx_nack_percent[i] = 70;
    encoder_gap_percent = 10;
    cycles(2500);

    drain("transmit");
    check_counters("transmit");
    if (timer_compared < 16) fail($sformatf("only %0d transmit timer expiries were timed", timer_compared));
  endtask

  // ==========================================================================
  // Retransmissions against each other, on every process
  // ==========================================================================
  function automatic bit all_active(int count);
    for (int q = 0; q < count; q++) if (tx_state[q] != TX_ACTIVE || tx_queued[q]) return 0;
    return 1;
  endfunction

  // processes 0 to count-1 take a codeword each and wait in ACTIVE with RV0 unanswered
  task automatic hold_processes(int count, string what);
    int start;
    wait_transmit_idle(what);
    for (int q = 0; q < count; q++) plan_feedback(q, PLAN_SILENT);
    @(negedge core_clk);
    encoder_next      = 0;
    encoder_codewords = count;
    start = cycle;
    while (!all_active(count) && cycle - start < 40 * count) @(negedge core_clk);
    if (!all_active(count)) fail($sformatf("%s: %0d codewords did not leave their processes ACTIVE", what, count));
    cycles(GUARD_ABORT + 4);
  endtask

  task automatic release_process(int q, string what);
    int start;
    @(negedge core_clk);
    push_feedback(q, 0, 1'b0, 1'b0);
    start = cycle;
    while (tx_state[q] != TX_IDLE && cycle - start < 40) @(negedge core_clk);
    if (tx_state[q] != TX_IDLE) fail($sformatf("%s: ACK did not release process %0d", what, q));
  endtask

  task automatic set_tx_timeout(int value);
    apb_write(REG_TX_TIMEOUT, value);
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
  endtask

  // RV1 of process p takes a one-cycle gap in a helper codeword, so its second beat
  // waits behind the helper's beats 4 to 9. In between come either two messages that p
  // must drop, after which its timer sends RV2, or an ACK that withholds the second beat.
  task automatic retransmission_held(int p, bit acknowledge, string what);
    int helper;
    int start;
    int first;
    helper = lowest_idle();
    plan_feedback(helper, PLAN_ACK);
    if (!acknowledge) begin
      plan_feedback(p, PLAN_SILENT);
      plan_feedback(p, PLAN_ACK);
    end
    first = retx_count[p];
    @(negedge core_clk);
    push_feedback(p, 0, 1'b1, 1'b0);
    push_encoder(0, 3);
    push_encoder_gap();
    push_encoder(4, 15);
    start = cycle;
    while (retx_pid != p && cycle - start < 100) @(negedge core_clk);
    if (retx_pid != p) begin
      fail($sformatf("%s: RV1 of process %0d did not start", what, p));
      return;
    end
    if (acknowledge) begin
      push_feedback(p, 0, 1'b0, 1'b0);
      wait_encoder_plan(what);
      cycles(20);
    end else begin
      push_feedback(p, 0, 1'b1, 1'b0);
      push_feedback(p, 1, 1'b1, 1'b0);
      while (retx_count[p] == first && cycle - start < 100) @(negedge core_clk);
      if (retx_last_cycle[p] - retx_start_cycle[p] < 4) begin
        fail($sformatf("%s: the second beat of process %0d was not held back", what, p));
      end
      wait_encoder_plan(what);
    end
    while (tx_state[helper] != TX_IDLE && cycle - start < 200) @(negedge core_clk);
  endtask

  task automatic retransmission_rounds();
    int start;

    // reference: one codeword whose RV0 is not answered
    wait_transmit_idle("timer reference");
    for (int q = 0; q < PROCESSES; q++) receiver_plan_head[q] = receiver_plan_tail[q];
    plan_feedback(0, PLAN_SILENT);
    plan_feedback(0, PLAN_ACK);
    @(negedge core_clk);
    encoder_next      = 0;
    encoder_codewords = 1;
    wait_transmit_idle("timer reference");
    if (timer_reference == NONE) fail("no uncontended transmit timer expiry to time");

    // second beats held back, with feedback in between, on processes 1 to 7 and then 0
    for (int acknowledge = 0; acknowledge < 2; acknowledge++) begin
      hold_processes(8, "held second beats");
      release_process(0, "held second beats");
      for (int p = 1; p < PROCESSES; p++) retransmission_held(p, acknowledge, "held second beat");
      hold_processes(1, "held second beat of process 0");
      retransmission_held(0, acknowledge, "held second beat");
    end

    // model_retx_second_beat: the next codeword takes process 0 after its second beat was withheld
    plan_feedback(0, PLAN_ACK);
    @(negedge core_clk);
    encoder_codewords = 1;
    wait_transmit_idle("codeword after a withheld second beat");

    // model_feedback_ndi: an ACK of an aborted codeword does not release the next one, which
    // goes to process 1 while process 0 is held
    plan_feedback(0, PLAN_SILENT);
    plan_feedback(1, PLAN_SILENT);
    plan_feedback(1, PLAN_ACK);
    @(negedge core_clk);
    push_encoder(0, 12);
    push_encoder(0, 15);
    wait_encoder_plan("ACK of an aborted codeword");
    start = cycle;
    while (!(tx_state[1] == TX_ACTIVE && !tx_queued[1]) && cycle - start < 100) @(negedge core_clk);
    cycles(GUARD_ABORT + 4);
    if (tx_state[0] != TX_HELD) fail("the aborted codeword's process 0 is not held");
    push_feedback(0, 0, 1'b0, 1'b0, tx_ndi_model[0]);
    cycles(10);
    if (tx_state[1] != TX_ACTIVE) fail("ACK of the aborted codeword released the next codeword");
    push_feedback(1, 0, 1'b1, 1'b0);
    wait_transmit_idle("ACK of an aborted codeword");

    // RV1 on all eight back to back, each started while the one before still sends its
    // second beat. A third of them get no answer, so their timers time RV2 alone.
    for (int pass = 0; pass < 3; pass++) begin
      hold_processes(8, "back-to-back RV1");
      for (int q = 0; q < PROCESSES; q++) begin
        if (q % 3 == pass) begin
          plan_feedback(q, PLAN_SILENT);
          plan_feedback(q, PLAN_ACK);
        end else begin
          plan_feedback(q, PLAN_ACK);
        end
      end
      @(negedge core_clk);
      for (int q = 0; q < PROCESSES; q++) push_feedback(q, 0, 1'b1, 1'b0);
      wait_transmit_idle("back-to-back RV1");
    end

    // A codeword aborted just as its RV1 starts, by a beat 0 that starts the next codeword
    // on the same process. The old second beat must be withheld, and the RV1 that a
    // TX_TIMEOUT of 1 queues for the new codeword must still go out. Processes below p
    // hold a long timeout so that p is the lowest idle.
    set_tx_timeout('h2000);
    hold_processes(7, "abort during RV1");
    set_tx_timeout(1);
    // The new codeword goes to a process above p, or is dropped while p is the only one not
    // ACTIVE. Each round waits for every process from p up to be idle again.
    for (int p = PROCESSES - 1; p >= 0; p--) begin
      for (int cut = 12; cut <= 15; cut++) begin
        @(negedge core_clk);
        push_encoder(0, cut - 1);
        push_encoder(0, 15);
        wait_encoder_plan("abort during RV1");
        start = cycle;
        while (!(idle_from(p) && retx_pid == NONE) && cycle - start < 200) @(negedge core_clk);
        if (!idle_from(p)) fail($sformatf("abort during RV1: a process from %0d up still busy", p));
        cycles(IDLE_SETTLE);
      end
      if (p > 0) release_process(p - 1, "abort during RV1");
    end
    set_tx_timeout('h1A5);
    wait_transmit_idle("abort during RV1");
  endtask

  // ==========================================================================
  // Aborted codewords (tests/cases/retx_cut_by_abort.txt, late_ack_after_abort.txt)
  // ==========================================================================
  // Codewords of the given lengths back to back with TX_TIMEOUT 1. The first, A, is cut after
  // beat 13 while its RV1 waits for a free slot, and every cut after it keeps the tx_* slots
  // busy until the last codeword, which is whole. Nothing of A's RV1 may follow the abort later
  // than a beat chosen before it can, and the last codeword sends its own RV1.
  task automatic retx_cut_by_abort(int lengths [6], int count, string what);
    logic [63:0] first_parity [4];
    logic [63:0] last_parity  [2];
    int          p;
    int          total;
    int          last_start;
    int          taken;
    int          abort_cycle;
    int          last_pid;
    int          last_beats;
    int          first_seen;
    int          start;
    wait_transmit_idle(what);
    for (int q = 0; q < PROCESSES; q++) receiver_plan_head[q] = receiver_plan_tail[q];
    set_tx_timeout(1);
    @(negedge core_clk);
    p     = lowest_idle();
    total = 0;
    for (int k = 0; k < count; k++) begin
      push_encoder(0, lengths[k] - 1);
      total += lengths[k];
    end
    last_start  = total - lengths[count - 1];
    taken       = 0;
    abort_cycle = NONE;
    last_pid    = NONE;
    last_beats  = 0;
    first_seen  = 0;

    // encoder beats and tx_* cycle by cycle
    start = cycle;
    while (last_beats < 2 && cycle - start < 400) begin
      @(negedge core_clk);
      if (enc_valid && enc_ready) begin
        if (taken >= 10 && taken < 14) first_parity[taken - 10] = enc_data;
        if (taken == lengths[0]) abort_cycle = cycle;
        if (taken == last_start + 10 || taken == last_start + 11) last_parity[taken - last_start - 10] = enc_data;
        taken++;
      end
      if (!tx_valid || tx_rv != 2'd1) continue;
      if (tx_pid == p && taken > 10 + int'(tx_beat[0]) && tx_data == first_parity[tx_beat[0]] &&
          !(taken > last_start + 11 && tx_data == last_parity[tx_beat[0]])) begin
        first_seen |= 1 << tx_beat[0];
        if (abort_cycle != NONE && cycle - abort_cycle > (tx_beat[0] ? RETX_SECOND_LATE : RETX_FIRST_LATE)) begin
          fail($sformatf("%s: beat %0d of A's RV1 on tx_* %0d cycles after A was aborted", what, tx_beat, cycle - abort_cycle));
        end
      end else if (taken > last_start + 11 && tx_data == last_parity[last_beats] && tx_beat == 4'(last_beats) &&
                   (last_pid == NONE || tx_pid == last_pid)) begin
        last_pid = tx_pid;
        last_beats++;
      end else if (taken > last_start + 9) begin
        fail($sformatf("%s: RV1 beat %0d of process %0d carries %h, not the last codeword's parity beat %0d", what, tx_beat,
                       tx_pid, tx_data, 10 + last_beats));
      end
    end
    note($sformatf("%s: A on process %0d, beats of A's RV1 on tx_* %02b, last codeword on process %0d", what, p,
                   first_seen, last_pid));
    if (last_beats < 2) fail($sformatf("%s: the last codeword's RV1 was not sent as its parity beats 10 and 11", what));
    wait_transmit_idle(what);
    set_tx_timeout('h1A5);
  endtask

  // late_ack_after_abort: A on process p is answered after two aborts have started B and C. The
  // aborted processes are held, so B and C go to other processes, A's ACK is dropped, and the
  // NACK for C queues C's RV1. Once its hold ends, p takes a codeword again.
  task automatic late_ack_after_abort();
    int p;
    int b;
    int c;
    int start;
    int retx;
    int unexpected;
    int aborted;
    bit first_ndi;
    wait_transmit_idle("late_ack_after_abort");
    for (int q = 0; q < PROCESSES; q++) receiver_plan_head[q] = receiver_plan_tail[q];
    set_tx_timeout(600);
    check_counters("late_ack_after_abort, before");
    unexpected = count_value[COUNT_FB_UNEXPECTED];
    aborted    = count_value[COUNT_TX_ABORTED];

    // A, beats 0 to 12, with its RV0 on tx_*
    @(negedge core_clk);
    p = lowest_idle();
    push_encoder(0, 12);
    wait_encoder_plan("late_ack_after_abort, A");
    start = cycle;
    while (tx_state[p] != TX_ACTIVE && cycle - start < 40) @(negedge core_clk);
    first_ndi = tx_ndi_model[p];
    cycles(40);

    // B aborts A, C aborts B
    push_encoder(0, 3);
    push_encoder(0, 15);
    wait_encoder_plan("late_ack_after_abort, B and C");
    b = codeword_pid[(codeword_serial - 1) % 16];
    start = cycle;
    do begin
      @(negedge core_clk);
      c = codeword_pid[codeword_serial % 16];
    end while (!(!codeword_tentative[codeword_serial % 16] && tx_state[c] == TX_ACTIVE) && cycle - start < 40);
    if (b == p || c == p || c == b) fail($sformatf("late_ack_after_abort: A, B and C on processes %0d, %0d and %0d", p, b, c));
    if (tx_state[p] != TX_HELD || tx_state[b] != TX_HELD) fail("late_ack_after_abort: the aborted processes are not held");

    // A's ACK five cycles after C's beat 9, C's NACK five cycles later
    wait_until(tx_active_cycle[c] + 4);
    push_feedback(p, 0, 1'b0, 1'b0, first_ndi);
    cycles(5);
    retx = retx_count[c];
    plan_feedback(c, PLAN_ACK);
    push_feedback(c, 0, 1'b1, 1'b0);
    start = cycle;
    while (retx_count[c] == retx && cycle - start < 100) @(negedge core_clk);
    if (retx_count[c] == retx) fail("late_ack_after_abort: the NACK for C sent no RV1");
    check_counters("late_ack_after_abort");
    if (count_value[COUNT_FB_UNEXPECTED] != unexpected + 1) begin
      fail($sformatf("late_ack_after_abort: FB_UNEXPECTED moved by %0d, expected 1",
                     count_value[COUNT_FB_UNEXPECTED] - unexpected));
    end
    if (count_value[COUNT_TX_ABORTED] != aborted + 2) begin
      fail($sformatf("late_ack_after_abort: TX_ABORTED moved by %0d, expected 2", count_value[COUNT_TX_ABORTED] - aborted));
    end

    // the hold ends at timer zero and p is given the next codeword
    start = cycle;
    while (tx_state[p] != TX_IDLE && cycle - start < 1000) @(negedge core_clk);
    cycles(IDLE_SETTLE);
    if (lowest_idle() != p) fail($sformatf("late_ack_after_abort: process %0d is not the lowest idle after its hold", p));
    plan_feedback(p, PLAN_ACK);
    push_encoder(0, 15);
    wait_encoder_plan("late_ack_after_abort, after the hold");
    start = cycle;
    while (codeword_tentative[codeword_serial % 16] && cycle - start < 20) @(negedge core_clk);
    if (codeword_pid[codeword_serial % 16] != p) begin
      fail($sformatf("late_ack_after_abort: the codeword after the hold went to process %0d, expected %0d",
                     codeword_pid[codeword_serial % 16], p));
    end
    wait_transmit_idle("late_ack_after_abort");
    set_tx_timeout('h1A5);
  endtask

  // An out-of-sequence beat 0 while every other process is ACTIVE is dropped, and so are the
  // beats after it until the next beat 0, which waits for the aborted process's hold to end.
  task automatic abort_with_none_idle();
    int taken;
    int drop_cycle;
    int resume_cycle;
    int held;
    int start;
    int aborted;
    set_tx_timeout('h2000);
    hold_processes(7, "beat 0 with no process idle");
    set_tx_timeout(300);
    check_counters("beat 0 with no process idle, before");
    aborted = count_value[COUNT_TX_ABORTED];
    @(negedge core_clk);
    push_encoder(0, 12);
    push_encoder(0, 15);
    push_encoder(0, 15);
    taken        = 0;
    drop_cycle   = NONE;
    resume_cycle = NONE;
    start = cycle;
    while (taken < 45 && cycle - start < 1000) begin
      @(negedge core_clk);
      if (enc_valid && enc_ready) begin
        if (taken == 13) drop_cycle = cycle;
        if (drop_cycle != NONE && resume_cycle == NONE && cycle > drop_cycle) resume_cycle = cycle;
        taken++;
      end
    end
    held = resume_cycle - drop_cycle;
    if (resume_cycle == NONE) begin
      fail("beat 0 with no process idle: the encoder beats were not taken again");
    end else begin
      note($sformatf("beat 0 with no process idle: encoder beats taken again %0d cycles after the abort, TX_TIMEOUT 300", held));
      if (held < 300 + HELD_LATENCY - HELD_EARLY || held > 300 + HELD_LATENCY + HELD_EARLY) begin
        fail($sformatf("beat 0 with no process idle: the hold of process 7 ended %0d cycles after the abort, TX_TIMEOUT 300", held));
      end
    end
    start = cycle;
    while (codeword_tentative[codeword_serial % 16] && cycle - start < 20) @(negedge core_clk);
    if (codeword_pid[codeword_serial % 16] != 7) begin
      fail($sformatf("beat 0 with no process idle: the next codeword went to process %0d, expected 7",
                     codeword_pid[codeword_serial % 16]));
    end
    check_counters("beat 0 with no process idle");
    if (count_value[COUNT_TX_ABORTED] != aborted + 1) begin
      fail($sformatf("beat 0 with no process idle: TX_ABORTED moved by %0d, expected 1", count_value[COUNT_TX_ABORTED] - aborted));
    end
    start = cycle;
    while (tx_state[7] != TX_ACTIVE && cycle - start < 40) @(negedge core_clk);
    cycles(GUARD_ABORT + 4);
    for (int q = 0; q < PROCESSES; q++) release_process(q, "beat 0 with no process idle");
    set_tx_timeout('h1A5);
    wait_transmit_idle("beat 0 with no process idle");
  endtask

  function automatic bit idle_from(int first);
    for (int q = first; q < PROCESSES; q++) if (tx_state[q] != TX_IDLE) return 0;
    return 1;
  endfunction

  function automatic int retx_total(logic [7:0] processes);
    int total;
    total = 0;
    for (int q = 0; q < PROCESSES; q++) if (processes[q]) total += retx_count[q];
    return total;
  endfunction

  // ==========================================================================
  // Core reset alone
  // ==========================================================================
  task automatic test_core_reset();
    logic [31:0] data;
    bit          error;
    bit          ndi;
    start_default(1'b0);
    traffic_mixed();

    // minimum length in the middle of an encoder codeword, which then goes on
    cycles(600);
    while (!(encoder_next > 3 && encoder_next < 12)) @(negedge core_clk);
    core_reset(16.0 * core_period, 1'b0);
    recover_core("reset in a codeword");
    cycles(800);

    // a longer reset, with an access in the first cycle after it on every port
    far_on = 0;
    cycles(100);
    assert_core_reset();
    decoder_flush();
    for (int q = 0; q < PROCESSES; q++) far_rx_pending[q] = 0;
    encoder_drop = 1;
    #(60.0);
    ndi = !far_ndi[0];
    push_beat(0, 0, 0, ndi, 1'b0, NONE, 1'b0, 1'b1);
    push_feedback(0, 0, 1'b1, 1'b1);
    verdict_push(0, 0, 1'b1, 0, 1'b1);
    core_rst_n = 1'b1;
    apb_access(1'b0, REG_COUNTERS, 32'h0, data, error);
    if (!error) fail("counter read in the first APB cycle after a core reset ended without pslverr");
    recover_core("first cycle after the reset");
    far_on = 0;
    @(negedge core_clk);
    mark(0);
    for (int b = 1; b < 10; b++) push_beat(0, 0, b, ndi, 1'b0, NONE, 1'b1, 1'b0);
    wait_beats_sent("beats after an ignored beat 0");
    expect_no_feedback(0, 60, "beats after an ignored beat 0");
    far_ndi[0] = ndi;
    far_on = 1;
    cycles(600);

    // two more at minimum length, anywhere
    repeat (2) begin
      cycles(random_range(200, 600));
      core_reset(16.0 * core_period, 1'b1);
      recover_core("reset in traffic");
    end

    // asserted just before a feedback message is due: whole messages or nothing
    repeat (6) begin
      cycles(random_range(150, 300));
      wait_feedback_due();
      core_reset(16.0 * core_period, random_percent(50));
      recover_core("reset with feedback due");
    end
    cycles(600);

    drain("core reset");
    check_counters("core reset");
    print_latencies();
  endtask

  // a verdict was taken one cycle ago, so its message reaches fbo_* around the next edges
  task automatic wait_feedback_due();
    int  start;
    bit  due;
    start = cycle;
    do begin
      @(negedge core_clk);
      due = 0;
      for (int i = 0; i < FEEDBACK_SLOTS; i++) begin
        if (expect_used[i] && expect_kind[i] == FEEDBACK_VERDICT && expect_created[i] == cycle - 1) due = 1;
      end
    end while (!due && cycle - start < 3000);
  endtask

  // ==========================================================================
  // APB reset alone
  // ==========================================================================
  task automatic test_apb_reset();
    logic [31:0] data;
    bit          error;
    start_default(1'b0);
    traffic_mixed();
    apb_background = 1;
    fork
      apb_background_reads();
    join_none

    // minimum length in traffic: the core keeps its shadow and keeps running
    cycles(800);
    apb_background = 0;
    while (apb_busy) @(posedge apb_clk);
    // the synchronizer still holds the APB domain in reset in the first cycle after the release
    apb_reset(8.0 * apb_period, 1'b0);
    apb_access(1'b0, REG_ID, 32'h0, data, error);
    if (!error) fail("ID read in the first cycle after an APB reset ended without pslverr");
    repeat (4) @(posedge apb_clk);
    apb_expect(REG_ROT_BASE, 32'h0, "after an APB reset");
    apb_expect(REG_ROT_STEP, 32'h0, "after an APB reset");
    apb_expect(REG_RX_TIMEOUT, 32'h400, "after an APB reset");
    apb_expect(REG_TX_TIMEOUT, 32'h400, "after an APB reset");
    apb_expect(REG_IRQ_ENABLE, 32'h0, "after an APB reset");
    wait_core_ready("after an APB reset");
    cycles(1500);

    // minimum length at points spread over the loop, read back from the first cycle after it
    drain("before APB resets across the loop");
    for (int round = 0; round < 12; round++) begin
      #(1.0 * random_range(0, 100));
      apb_reset(8.0 * apb_period, 1'b0);
      apb_reset_readout($sformatf("APB reset %0d across the loop", round), 1'b1);
      note($sformatf("APB reset %0d: CORE_READY in answered read %0d", round, readout_answers));
    end

    // a write in the first cycle after the reset is dropped with an error
    drain("before the second APB reset");
    apb_reset(12.0 * apb_period, 1'b0);
    apb_access(1'b1, REG_ROT_STEP, 32'h0000_0015, data, error);
    if (!error) fail("ROT_STEP write in the first cycle after an APB reset ended without pslverr");
    repeat (4) @(posedge apb_clk);
    apb_expect(REG_ROT_STEP, 32'h0, "after a write in the first cycle after an APB reset");
    wait_core_ready("second APB reset");

    // pslverr_write_at_release, with a known configuration in the core
    program_config(32'h0B16_212C, 32'h0000_0005, 300, 450);
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
    pslverr_write_at_release(REG_IRQ_ENABLE, 32'h0000_0015);
    pslverr_write_at_release(REG_ROT_STEP, 32'h0000_002A);
    traffic_mixed();
    cycles(800);

    // new configuration after the reset reaches the core within 2 us
    drain("before new configuration");
    program_config(random_base(), 32'(random_range(1, 63)), 300, 450);
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
    traffic_mixed();
    cycles(800);

    drain("APB reset");
    check_counters("APB reset");
    print_latencies();
  endtask

  // pslverr_write_at_release: the setup phase of a write runs from the second to the third
  // apb_clk edge after apb_rst_n rises, so its response is registered while the domain is
  // still in reset and its access phase ends after the release. The write must either end
  // with pslverr and change nothing, the fresh flag included, or end without and be written.
  task automatic pslverr_write_at_release(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] wanted;
    bit          error;
    string       ending;
    apb_reset(8.0 * apb_period, 1'b0);
    @(posedge apb_clk);
    apb_access(1'b1, address, data, unused, error);
    ending = "without";
    if (error) ending = "with";
    note($sformatf("pslverr_write_at_release: write of %08h to %03h ended %s pslverr", data, address, ending));
    if (!error) apb_note_write(address, data);
    apb_read(address, value);
    wanted = (address == REG_IRQ_ENABLE) ? apb_irq_enable : apb_rot_step;
    if (value !== wanted) begin
      fail($sformatf("pslverr_write_at_release: register %03h reads %08h after a write that ended %s pslverr, expected %08h",
                     address, value, ending, wanted));
    end

    // the core takes the write only if it was made
    wait_core_ready("pslverr_write_at_release");
    #(2100.0);
    @(negedge core_clk);
    if (apb_fresh) shadow_from_apb();
    quick_check(1, "pslverr_write_at_release, configuration in the core");
  endtask

  // ==========================================================================
  // Resets across the clock-domain loop
  // ==========================================================================
  task automatic garbage_inputs(int count);
    int quiet;
    quiet = 0;
    repeat (count) begin
      @(negedge core_clk);
      // beats keep their three-cycle spacing, which the design asserts
      rx_valid  = (quiet >= 2) && random_percent(50);
      quiet     = rx_valid ? 0 : quiet + 1;
      rx_llr    = random_llr();
      rx_pid    = 3'(random_word());
      rx_rv     = 2'(random_word());
      rx_beat   = 4'(random_word());
      rx_ndi    = random_word() % 2;
      rx_erased = random_word() % 2;
      rx_weight = 4'(random_word());
      fbi_valid = random_percent(20);
      fbi_pid   = 3'(random_word());
      fbi_rv    = 2'(random_word());
      fbi_nack  = random_word() % 2;
      fbi_ndi   = random_word() % 2;
      vrd_valid = random_percent(20);
      vrd_pid   = 3'(random_word());
      vrd_tag   = 2'(random_word());
      vrd_pass  = random_word() % 2;
      enc_valid = random_percent(60);
      enc_beat  = 4'(random_word());
      enc_data  = {random_word(), random_word()};
      dec_ready = random_percent(50);
    end
    @(negedge core_clk);
    rx_valid  = 1'b0;
    fbi_valid = 1'b0;
    vrd_valid = 1'b0;
    enc_valid = 1'b0;
  endtask

  // core reset at minimum length, a set time after an apb_clk edge
  // The transfer loop moves on apb_clk edges, and a count of core_clk edges from one would
  // slip by a cycle whenever an apb_clk period holds eleven of them. A time on a core_clk
  // edge would race that edge, so it is moved a quarter period on. The synchronizers also
  // see an apb_clk edge that falls on a core_clk edge as coming after it.
  task automatic core_reset_after_apb(int edges, realtime delay, string what);
    realtime target;
    realtime phase;
    repeat (edges) @(posedge apb_clk);
    target = $realtime + delay;
    phase  = target - core_period * $floor(target / core_period);
    if (phase > 0.4995 * core_period && phase < 0.5005 * core_period) target += 0.25 * core_period;
    #(target - $realtime);
    inputs_ignored = 1;
    core_rst_n     = 1'b0;
    note($sformatf("core reset for %0.1f ns, %s", 16.0 * core_period, what));
    decoder_flush();
    for (int q = 0; q < PROCESSES; q++) far_rx_pending[q] = 0;
    encoder_drop = 1;
    #(16.0 * core_period);
    core_rst_n = 1'b1;
  endtask

  // APB reset assertion behind the core reset, ns
  real apb_reset_behind [3] = '{0.0, 6.0, 12.0};

  task automatic test_reset_sweep();
    int   offset;
    int   pid;
    logic [31:0] base;
    logic [31:0] step;

    // no reset at first, random inputs, then both resets at minimum length, the APB one
    // 11.4 ns behind, and the reset configuration in use with nothing written
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    garbage_inputs(300);
    fork
      begin
        @(negedge core_clk);
        #(0.27 * core_period);
        inputs_ignored = 1;
        core_rst_n = 1'b0;
        #(16.0 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge core_rst_n);
        #(11.4);
        apb_rst_n = 1'b0;
        apb_model_reset();
        #(8.0 * apb_period);
        apb_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge apb_clk);
    wait_core_ready("resets from a random state");
    expect_reset_configuration(0, "resets from a random state");
    base = random_base();
    step = 32'(random_range(1, 63));
    program_config(base, step, 300, 500);
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
    pid = 0;
    quick_check(pid, "after resets from a random state");

    // core reset in each core_clk cycle of the first loop after a release
    // The first reset comes just after an acknowledge rises, so the core misses it and the
    // APB side closes that loop after the release. Every pass then sees the same first loop,
    // from the apb_clk edge on which that acknowledge falls. Each of its six apb_clk cycles
    // is swept from one core_clk cycle before the edge to nine after.
    for (int apb_edge = 0; apb_edge < 6; apb_edge++) begin
      for (int delay = -1; delay < 10; delay++) begin
        core_reset(16.0 * core_period, 1'b1);
        while (!enc_ready) @(negedge core_clk);
        core_reset_after_apb(6, 0.5 * core_period, "at an acknowledge");
        core_reset_after_apb(apb_edge + 1, apb_period + delay * core_period,
                             $sformatf("%0d cycles from apb_clk edge %0d of the first loop", delay, apb_edge));
        recover_core("core reset sweep");
        pid = (pid + 1) % PROCESSES;
        quick_check(pid, $sformatf("core reset %0d cycles from apb_clk edge %0d of the first loop", delay, apb_edge));
      end
    end

    // core reset in each core_clk cycle of the loop after the first
    for (int apb_edge = 0; apb_edge < 6; apb_edge++) begin
      for (int delay = -1; delay < 10; delay++) begin
        core_reset(16.0 * core_period, 1'b1);
        while (!enc_ready) @(negedge core_clk);
        core_reset_after_apb(apb_edge + 1, apb_period + delay * core_period,
                             $sformatf("%0d cycles from apb_clk edge %0d of a later loop", delay, apb_edge));
        recover_core("core reset sweep");
        pid = (pid + 1) % PROCESSES;
        quick_check(pid, $sformatf("core reset %0d cycles from apb_clk edge %0d of a later loop", delay, apb_edge));
      end
    end

    // APB reset in each apb_clk cycle of two loops, with the shadow kept by the core
    for (offset = 0; offset < 12; offset++) begin
      program_config(base, step, 300, 500);
      core_reset(16.0 * core_period, 1'b1);
      while (!enc_ready) @(negedge core_clk);
      shadow_from_apb();
      repeat (offset + 1) @(posedge apb_clk);
      apb_reset(8.0 * apb_period, 1'b0);
      apb_reset_readout($sformatf("APB reset %0d apb_clk cycles after the shadow load", offset), 1'b0);
      note($sformatf("APB reset at offset %0d: CORE_READY in answered read %0d", offset, readout_answers));
      recover_core("APB reset sweep");
      pid = (pid + 1) % PROCESSES;
      quick_check(pid, $sformatf("APB reset %0d apb_clk cycles after the shadow load", offset));
    end

    // both at minimum length, overlapping at different offsets
    for (int round = 0; round < 6; round++) begin
      program_config(base, step, 300, 500);
      fork
        begin
          core_reset(16.0 * core_period, 1'b1);
        end
        begin
          #(5.0 * round);
          apb_reset(8.0 * apb_period);
        end
      join
      recover_core("both resets");
      program_config(base, step, 300, 500);
      #(2100.0);
      @(negedge core_clk);
      shadow_from_apb();
      pid = (pid + 1) % PROCESSES;
      quick_check(pid, "after both resets");
    end

    // apb_reset_behind_core, at each core_clk cycle of an apb_clk cycle of the loop
    for (int apb_edge = 0; apb_edge < 6; apb_edge++) begin
      for (int delay = -1; delay < 10; delay++) begin
        foreach (apb_reset_behind[k]) begin
          pid = (pid + 1) % PROCESSES;
          apb_reset_behind_core(apb_edge, delay, apb_reset_behind[k], pid);
        end
      end
    end

    // counter_after_core_reset, in steps of 250 ps over 90 ns, more than one loop
    for (int step = 0; step < 360; step++) counter_after_core_reset(0.25 * step, step % PROCESSES);
    recover_core("counter_after_core_reset");

    drain("reset sweep");
    check_counters("reset sweep");
    print_latencies();
  endtask

  // The configuration in use is the reset one: the registers read their reset values, rows 0
  // and 9 of a replay have rotation 0, and neither timer runs out within 120 cycles. For the
  // timers, beat 9 comes 120 cycles after beat 0, and a codeword's RV0 is left unanswered as long.
  task automatic expect_reset_configuration(int pid, string what);
    bit ndi;
    int q;
    int errors;
    apb_expect(REG_ROT_BASE, 32'h0, what);
    apb_expect(REG_ROT_STEP, 32'h0, what);
    apb_expect(REG_RX_TIMEOUT, 32'h400, what);
    apb_expect(REG_TX_TIMEOUT, 32'h400, what);
    recover_core(what);
    far_on = 0;
    errors = error_count;
    quick_check(pid, what);
    if (error_count != errors) fail($sformatf("%s: the replay does not have the rotation of the reset configuration", what));

    @(negedge core_clk);
    ndi = next_ndi(pid);
    mark(pid);
    plan_verdict(pid, PLAN_PASS);
    q = lowest_idle();
    plan_feedback(q, PLAN_SILENT);
    push_encoder(0, 15);
    push_beat(pid, 0, 0, ndi, 1'b0, 8, 1'b1, 1'b0);
    cycles(120);
    push_beat(pid, 0, 9, ndi, 1'b0, 8, 1'b1, 1'b0);
    wait_beats_sent(what);
    expect_replay(pid, 16'h0201, what);
    expect_feedback(pid, 0, 1'b0, what);
    push_feedback(q, 0, 1'b0, 1'b0);
    wait_transmit_idle(what);
  endtask

  // apb_reset_behind_core: the APB registers hold another configuration than the reset one
  // while the loop runs. core_rst_n is asserted at a set point of the loop and apb_rst_n the
  // given time after it, and nothing is written afterwards. The core's first loop after its
  // reset must load what the registers then read.
  task automatic apb_reset_behind_core(int apb_edge, int delay, real behind, int pid);
    string what;
    what = $sformatf("apb_reset_behind_core, %0d cycles from apb_clk edge %0d, APB reset %0.1f ns behind", delay, apb_edge,
                     behind);
    program_config(32'h2D1E_0F21, 32'h0000_0015, 'h60, 'h40);
    core_reset(16.0 * core_period, 1'b1);
    while (!enc_ready) @(negedge core_clk);
    fork
      core_reset_after_apb(apb_edge + 1, apb_period + delay * core_period, what);
      begin
        @(negedge core_rst_n);
        #(behind);
        apb_rst_n = 1'b0;
        apb_model_reset();
        #(8.0 * apb_period);
        apb_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge apb_clk);
    wait_core_ready(what);
    expect_reset_configuration(pid, what);
  endtask

  // counter_after_core_reset: FB_UNEXPECTED is 1 in its APB copy when a core reset of minimum
  // length starts the given time after an apb_clk edge on which the acknowledge rises. The first
  // counter read that ends without pslverr after the release must return the cleared count.
  task automatic counter_after_core_reset(real start, int q);
    logic [31:0] data;
    bit          error;
    int          reads;
    realtime     reference;
    realtime     release_time;
    string       what;
    what = $sformatf("counter_after_core_reset, core reset %0.2f ns after the acknowledge", start);

    // count of 1, then the reset at a fixed point of the loop
    // The loop takes six apb_clk cycles, so the acknowledge that raised enc_ready rises again
    // 48 apb_clk edges later.
    core_reset(16.0 * core_period, 1'b1);
    fork
      begin
        while (!enc_ready) @(negedge core_clk);
        repeat (48) @(posedge apb_clk);
        reference = $realtime;
      end
      begin
        recover_core(what);
        push_feedback(q, 0, 1'b0, 1'b0);
        while (fbi_head != fbi_tail) @(negedge core_clk);
        cycles(250);
        if (count_value[COUNT_FB_UNEXPECTED] != 1) fail($sformatf("%s: the model did not count the fbi message", what));
        apb_expect(REG_COUNTERS + 12'(4 * COUNT_FB_UNEXPECTED), 32'd1, $sformatf("%s, FB_UNEXPECTED before the reset", what));
      end
    join
    if ($realtime != reference) fail($sformatf("%s: the count was not ready by the reference edge", what));
    core_reset_after_apb(0, start, what);

    // back-to-back reads from the release
    reads        = 0;
    release_time = $realtime;
    do begin
      apb_access(1'b0, REG_COUNTERS + 12'(4 * COUNT_FB_UNEXPECTED), 32'h0, data, error);
      reads++;
    end while (error && $realtime - release_time < 20000.0);
    if (error) begin
      fail($sformatf("%s: FB_UNEXPECTED reads still end with pslverr 20 us after the release", what));
    end else if (data != count_value[COUNT_FB_UNEXPECTED]) begin
      fail($sformatf("%s: FB_UNEXPECTED reads %0d in the first read without pslverr (read %0d), expected %0d", what, data,
                     reads, count_value[COUNT_FB_UNEXPECTED]));
    end
  endtask

  // ==========================================================================
  // APB registers
  // ==========================================================================
  task automatic test_apb();
    logic [31:0] data;
    bit          error;
    logic [31:0] base;
    logic [11:0] unmapped [7] = '{12'h038, 12'h03C, 12'h0FC, 12'h100, 12'h404, 12'h824, 12'hFFC};

    // reset values, with the core still in reset
    #(12.0 * apb_period);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_expect(REG_ID, BLOCK_ID, "reset value");
    apb_expect(REG_ROT_BASE, 32'h0, "reset value");
    apb_expect(REG_ROT_STEP, 32'h0, "reset value");
    apb_expect(REG_RX_TIMEOUT, 32'h400, "reset value");
    apb_expect(REG_TX_TIMEOUT, 32'h400, "reset value");
    apb_expect(REG_STATUS, 32'h0, "reset value with the core in reset");
    apb_expect(REG_IRQ_STATUS, 32'h0, "reset value");
    apb_expect(REG_IRQ_ENABLE, 32'h0, "reset value");
    for (int i = 0; i < 6; i++) begin
      apb_expect_error(1'b0, REG_COUNTERS + 12'(4 * i), "core register read with the core in reset");
      apb_expect_error(1'b1, REG_COUNTERS + 12'(4 * i), "core register write with the core in reset");
    end

    // field masks, byte-lane bits of paddr, read-only registers
    apb_write(REG_ROT_BASE, 32'hFFFF_FFFF);
    apb_expect(REG_ROT_BASE, 32'h3F3F_3F3F, "ROT_BASE mask");
    apb_write(REG_ROT_STEP, 32'hFFFF_FFFF);
    apb_expect(REG_ROT_STEP, 32'h0000_003F, "ROT_STEP mask");
    apb_write(REG_RX_TIMEOUT, 32'hFFFF_FFFF);
    apb_expect(REG_RX_TIMEOUT, 32'h0000_FFFF, "RX_TIMEOUT mask");
    apb_write(REG_TX_TIMEOUT, 32'hFFFF_FFFF);
    apb_expect(REG_TX_TIMEOUT, 32'h0000_FFFF, "TX_TIMEOUT mask");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE mask");
    apb_write(REG_ROT_BASE | 12'h003, 32'h1122_3344);
    apb_expect(REG_ROT_BASE | 12'h002, 32'h1122_3304, "paddr bits 1 and 0");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, BLOCK_ID, "write to ID");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0, "write to STATUS");

    // unmapped addresses, and a write with an error changes nothing
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], "unmapped address");
      apb_expect_error(1'b1, unmapped[i], "unmapped address");
    end
    apb_expect(REG_ROT_BASE, 32'h1122_3304, "after writes to unmapped addresses");
    apb_expect(REG_IRQ_ENABLE, 32'h0000_003F, "after writes to unmapped addresses");

    // core out of reset with its configuration
    base = random_base();
    program_config(base, 32'(random_range(1, 63)), 200, 300);
    apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
    @(negedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1'b1;
    wait_core_ready("APB test");
    @(negedge core_clk);
    shadow_from_apb();
    interrupts_known();
    inputs_ignored = 0;
    apb_expect(REG_STATUS, 32'h1, "STATUS with the core ready");
    for (int i = 0; i < 6; i++) apb_expect(REG_COUNTERS + 12'(4 * i), 32'h0, "counter after reset");
    apb_write(REG_COUNTERS + 12'h8, 32'hFFFF);
    apb_expect(REG_COUNTERS + 12'h8, 32'h0, "write to a counter");

    // each counter moves once, and each IRQ_STATUS bit follows
    apb_write(REG_IRQ_ENABLE, 32'h0000_0015);
    @(negedge core_clk);
    push_beat(2, 1, 5, 1'b0, 1'b0, NONE, 1'b1, 1'b0);
    push_beat(3, 0, 4, 1'b0, 1'b0, NONE, 1'b1, 1'b0);
    push_feedback(4, 0, 1'b1, 1'b0);
    push_encoder(0, 2);
    push_encoder(5, 5);
    wait_beats_sent("counter events");
    wait_encoder_plan("counter events");
    drain("counter events");
    check_counters("one event on four counters");
    timer_release(1);
    tx_drop();
    drain("release and drop");
    check_counters("release and drop");

    // enables change the interrupt without touching the status
    apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
    push_feedback(5, 1, 1'b0, 1'b0);
    drain("interrupt masked");
    #(600.0);
    apb_read(REG_IRQ_STATUS, data);
    if (data != 32'h20) fail($sformatf("IRQ_STATUS reads %08h, expected 00000020", data));
    repeat (3) @(posedge apb_clk);
    if (apb_irq) fail("apb_irq high with IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 32'h0000_0020);
    repeat (3) @(posedge apb_clk);
    if (!apb_irq) fail("apb_irq low with IRQ_STATUS and IRQ_ENABLE set");
    apb_write(REG_IRQ_STATUS, 32'h0000_001F);
    repeat (3) @(posedge apb_clk);
    if (!apb_irq) fail("W1C of other bits cleared the interrupt");
    check_counters("interrupt masked");

    // core registers while the core is in reset
    assert_core_reset();
    #(150.0);
    apb_expect(REG_STATUS, 32'h0, "STATUS with the core in reset");
    apb_expect_error(1'b0, REG_COUNTERS + 12'h4, "counter with the core in reset");
    apb_expect(REG_ID, BLOCK_ID, "ID with the core in reset");
    apb_expect_error(1'b1, REG_COUNTERS + 12'h4, "core register write with the core in reset");
    core_rst_n = 1'b1;
    recover_core("APB test");
    for (int i = 0; i < 6; i++) apb_expect(REG_COUNTERS + 12'(4 * i), 32'h0, "counter after a core reset");
    check_counters("after a core reset");

    // a configuration write reaches the core within 2 us
    apb_write(REG_ROT_STEP, 32'(random_range(1, 63)));
    apb_write(REG_ROT_BASE, random_base());
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
    for (int p = 0; p < 4; p++) quick_check(p, "new rotation");
    drain("APB");
    check_counters("APB");
    print_latencies();
  endtask

  // a receive process released by RX_TIMEOUT
  task automatic timer_release(int pid);
    bit ndi;
    ndi = next_ndi(pid);
    plan_verdict(pid, PLAN_FAIL);
    send_transmission(pid, 0, ndi, 16'h0000, 16'h0000);
    expect_feedback(pid, 0, 1'b1, "timer release");
    cycles(shadow_rx_timeout + 40);
  endtask

  // transmit process dropped after four NACKs
  task automatic tx_drop();
    int q;
    @(negedge core_clk);
    q = lowest_idle();
    for (int i = 0; i < 4; i++) plan_feedback(q, PLAN_NACK);
    push_encoder(0, 15);
    wait_encoder_plan("transmit drop");
    wait_transmit_idle("transmit drop");
  endtask

  // ==========================================================================
  // Random mixed traffic
  // ==========================================================================
  task automatic test_mixed();
    start_default(seed_value % 2 == 1);
    traffic_mixed();
    far_processes        = random_range(2, 8);
    far_erase_percent    = random_range(0, 25);
    far_lose_percent     = random_range(0, 6);
    decoder_stall_percent = random_range(0, 10);
    decoder_pass_percent = random_range(20, 80);
    encoder_gap_percent  = random_range(0, 20);
    encoder_skip_percent = random_range(0, 1);
    apb_background = 1;
    fork
      apb_background_reads();
    join_none
    cycles(3000);

    // one reset of a random kind
    apb_background = 0;
    while (apb_busy) @(posedge apb_clk);
    case (random_range(0, 2))
      0: begin
        core_reset(random_range(16, 40) * core_period, random_percent(50));
        recover_core("mixed core reset");
      end
      1: begin
        apb_reset(random_range(8, 20) * apb_period);
        wait_core_ready("mixed APB reset");
      end
      default: begin
        // the core stays in reset until the APB side is written again
        assert_core_reset();
        note("core reset until the APB side is reprogrammed");
        decoder_flush();
        for (int q = 0; q < PROCESSES; q++) far_rx_pending[q] = 0;
        encoder_drop = 1;
        #(random_range(0, 20) * 1.0);
        apb_reset(random_range(8, 12) * apb_period);
        program_config(random_base(), 32'(random_range(1, 63)), 320, 500);
        core_rst_n = 1'b1;
        recover_core("mixed resets");
      end
    endcase
    apb_background = 1;
    fork
      apb_background_reads();
    join_none
    cycles(3000);

    // new configuration between bursts
    apb_background = 0;
    drain("mixed, before new configuration");
    program_config(random_base(), 32'(random_range(1, 63)), 320, 500);
    #(2100.0);
    @(negedge core_clk);
    shadow_from_apb();
    traffic_mixed();
    cycles(3000);

    drain("mixed");
    check_counters("mixed");
    print_latencies();
  endtask

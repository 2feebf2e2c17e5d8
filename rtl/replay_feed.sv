// ============================================================================
// replay_feed.sv : replay sequencer, forwarding merge and decoder feed
// ============================================================================

module replay_feed (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // row-map stage
  input  logic [127:0] row_valid_map,
  input  logic [2:0]   hdr_pid,
  input  logic         beat_new,
  input  logic         beat_release,
  input  logic         beat_complete,
  input  logic [7:0]   process_released,
  input  logic         combine_read,
  input  logic [15:0]  replay_tags,

  // replay read request
  output logic         replay_read,
  output logic [6:0]   replay_address,

  // combine writes and read data
  input  logic         add_valid,
  input  logic [6:0]   add_address,
  input  logic         write_valid,
  input  logic [6:0]   write_address,
  input  logic [383:0] write_data,
  input  logic [383:0] read_data,

  // empty replay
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

  localparam int ENTRY_BITS = 395;

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  logic [7:0]  beat_process;
  logic [7:0]  pending;
  logic [15:0] head_tags;
  logic [7:0]  priority_mask;
  logic [7:0]  upper_pending;
  logic [7:0]  request;
  logic [7:0]  request_below;
  logic [7:0]  grant;
  logic [2:0]  grant_pid;
  logic [1:0]  grant_tag;

  assign beat_process  = 8'd1 << hdr_pid;
  assign upper_pending = pending & priority_mask;
  assign request       = (upper_pending != 8'd0) ? upper_pending : pending;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      request_below[i] = seen;
      seen             = seen | request[i];
    end
  end

  assign grant = request & ~request_below;

  always_comb begin
    grant_pid = 3'd0;
    grant_tag = 2'd0;
    for (int i = 0; i < 8; i++) begin
      grant_pid |= grant[i] ? 3'(i) : 3'd0;
      grant_tag |= grant[i] ? head_tags[2*i +: 2] : 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Row scan for a new replay
  // --------------------------------------------------------------------------

  // Every process word is scanned in parallel, so the grant only steers the
  // final select and the first read of a replay is registered in the cycle
  // after it is queued.
  logic [31:0]  scan_row;
  logic [7:0]   scan_any;
  logic [7:0]   scan_more;
  logic [127:0] scan_above;
  logic [3:0]   grant_row;
  logic         grant_any;
  logic         grant_more;
  logic [15:0]  grant_above;

  for (genvar p = 0; p < 8; p++) begin : g_scan
    logic [15:0] word;
    logic [15:0] below;
    logic [15:0] first;
    logic [3:0]  row;

    assign word = row_valid_map[16*p +: 16];

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < 16; i++) begin
        below[i] = seen;
        seen     = seen | word[i];
      end
    end

    assign first = word & ~below;

    always_comb begin
      row = 4'd0;
      for (int i = 0; i < 16; i++) begin
        row |= first[i] ? 4'(i) : 4'd0;
      end
    end

    // scan results
    assign scan_row[4*p +: 4]     = row;
    assign scan_any[p]            = word != 16'd0;
    assign scan_more[p]           = (word & below) != 16'd0;
    assign scan_above[16*p +: 16] = below;
  end

  always_comb begin
    grant_row   = 4'd0;
    grant_any   = 1'b0;
    grant_more  = 1'b0;
    grant_above = 16'd0;
    for (int i = 0; i < 8; i++) begin
      grant_row   |= grant[i] ? scan_row[4*i +: 4] : 4'd0;
      grant_any   |= grant[i] & scan_any[i];
      grant_more  |= grant[i] & scan_more[i];
      grant_above |= grant[i] ? scan_above[16*i +: 16] : 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Row scan for the active replay
  // --------------------------------------------------------------------------

  logic [7:0]  active_process;
  logic [15:0] row_mask;
  logic [15:0] active_word;
  logic [15:0] active_below;
  logic [15:0] active_first;
  logic [3:0]  active_row;
  logic        active_any;
  logic        active_more;

  always_comb begin
    active_word = 16'd0;
    for (int i = 0; i < 8; i++) begin
      active_word |= active_process[i] ? row_valid_map[16*i +: 16] : 16'd0;
    end
    active_word &= row_mask;
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      active_below[i] = seen;
      seen            = seen | active_word[i];
    end
  end

  assign active_first = active_word & ~active_below;

  always_comb begin
    active_row = 4'd0;
    for (int i = 0; i < 16; i++) begin
      active_row |= active_first[i] ? 4'(i) : 4'd0;
    end
  end

  assign active_any  = active_word != 16'd0;
  assign active_more = (active_word & active_below) != 16'd0;

  // --------------------------------------------------------------------------
  // Row select
  // --------------------------------------------------------------------------

  logic        active;
  logic [3:0]  pick_row;
  logic        pick_more;

  assign pick_row  = active ? active_row : grant_row;
  assign pick_more = active ? active_more : grant_more;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic       aborting;
  logic [2:0] active_pid;
  logic [1:0] active_tag;
  logic [2:0] slots;
  logic       idle;
  logic       credit;
  logic       grant_on_beat;
  logic       active_on_beat;
  logic       take_ready;
  logic       beat_stop;
  logic       row_ready;
  logic       take;
  logic       take_empty;
  logic       issue_active;
  logic       issue_row;
  logic       issue_abort;
  logic       issue;
  logic [2:0] issue_pid;
  logic [1:0] issue_tag;

  assign idle           = ~active & ~aborting;
  assign credit         = slots < 3'd5;
  assign grant_on_beat  = (grant & beat_process) != 8'd0;
  assign active_on_beat = (active_process & beat_process) != 8'd0;
  assign take_ready     = idle & (pending != 8'd0) & (~grant_any | credit);
  assign row_ready      = active & credit;

  // beat_stop and combine_read come late from the row-map stage, so they
  // only gate the final terms. An RV0 beat 0 or a beat with the other NDI
  // keeps the granted process from being taken, and one of the active
  // process stops it.
  assign beat_stop    = beat_new | beat_release;
  assign take         = take_ready & ~(beat_stop & grant_on_beat) & ~(grant_any & combine_read);
  assign take_empty   = take & ~grant_any;
  assign issue_active = row_ready & ~(beat_stop & active_on_beat) & ~combine_read;
  assign issue_row    = (take & grant_any) | issue_active;
  assign issue_abort  = aborting & credit;
  assign issue        = issue_row | issue_abort;
  assign issue_pid    = idle ? grant_pid : active_pid;
  assign issue_tag    = idle ? grant_tag : active_tag;

  assign replay_read    = issue_row;
  assign replay_address = {issue_pid, pick_row};

  // last served
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= 8'd0;
    end else if (take) begin
      priority_mask <= request_below;
    end
  end

  // replay state
  always_ff @(posedge clk) begin
    if (reset) begin
      active   <= 1'b0;
      aborting <= 1'b0;
    end else if (idle) begin
      active <= take & grant_any & grant_more;
    end else if (active) begin
      active   <= ~(beat_stop & active_on_beat) & ~(issue_active & ~active_more);
      aborting <= beat_stop & active_on_beat;
    end else begin
      aborting <= ~credit;
    end
  end

  // The replay fields load in every idle cycle and are used only once the
  // replay is active.
  always_ff @(posedge clk) begin
    if (reset) begin
      active_process <= 8'd0;
      active_pid     <= 3'd0;
      active_tag     <= 2'd0;
      row_mask       <= 16'd0;
    end else if (idle) begin
      active_process <= grant;
      active_pid     <= grant_pid;
      active_tag     <= grant_tag;
      row_mask       <= grant_above;
    end else if (issue_active) begin
      row_mask       <= active_below;
    end
  end

  // empty replay
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_empty_valid <= 1'b0;
      replay_empty_pid   <= 3'd0;
      replay_empty_tag   <= 2'd0;
    end else begin
      replay_empty_valid <= take_empty;
      replay_empty_pid   <= grant_pid;
      replay_empty_tag   <= grant_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Replay queues
  // --------------------------------------------------------------------------

  // A process queues one replay for each completed transmission, four at
  // most, because RV0 to RV3 each complete once between two RV0 beat 0s. The
  // queued tags run from the head tag up to the process's replay tag, so a
  // pending bit and the head tag hold the whole queue. Every release empties
  // the queue. A timer release or a failed verdict at RV3 lets a replay that
  // is taken in the same cycle run whole.
  logic [7:0] taken;
  logic [7:0] stopped;
  logic [7:0] completed;
  logic [7:0] head_is_newest;

  assign taken     = take ? grant : 8'd0;
  assign stopped   = beat_stop ? beat_process : 8'd0;
  assign completed = beat_complete ? beat_process : 8'd0;

  // The head tag follows the replay tag while the queue is empty, so it
  // needs no reset and beat_complete stays off its path.
  for (genvar p = 0; p < 8; p++) begin : g_queue
    logic [1:0] head;
    logic [1:0] newest;

    assign newest = replay_tags[2*p +: 2];

    always_ff @(posedge clk) begin
      if (!pending[p]) begin
        head <= newest + 2'd1;
      end else if (taken[p]) begin
        head <= head + 2'd1;
      end
    end

    assign head_tags[2*p +: 2] = head;
    assign head_is_newest[p]   = head == newest;

    queue_depth : assert property (@(posedge clk) disable iff (reset)
      !(completed[p] && pending[p] && head == newest + 2'd1 && !taken[p]));

    release_not_completed : assert property (@(posedge clk) disable iff (reset)
      !(completed[p] && process_released[p]));
  end

  // pending replays
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 8'd0;
    end else begin
      pending <= (pending & ~(taken & head_is_newest) & ~stopped & ~process_released) | completed;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch stage
  // --------------------------------------------------------------------------

  logic       fetch_valid;
  logic       fetch_abort;
  logic       fetch_last;
  logic [2:0] fetch_pid;
  logic [3:0] fetch_row;
  logic [1:0] fetch_tag;
  logic       fetch_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_abort <= issue_abort;
    fetch_last  <= issue_abort | ~pick_more;
    fetch_pid   <= issue_pid;
    fetch_row   <= issue_abort ? 4'd0 : pick_row;
    fetch_tag   <= issue_tag;
  end

  // Merge select, one cycle ahead of the data. A match on the add stage is
  // a write still in flight, and a match on the write stage is the write
  // that lands on the edge that samples this read. Both rows are in the
  // result register when the data arrives.
  assign fetch_hit = (add_valid & (add_address == {fetch_pid, fetch_row}))
                   | (write_valid & (write_address == {fetch_pid, fetch_row}));

  // --------------------------------------------------------------------------
  // Merge stage
  // --------------------------------------------------------------------------

  logic                  merge_valid;
  logic                  merge_abort;
  logic                  merge_last;
  logic [2:0]            merge_pid;
  logic [3:0]            merge_row;
  logic [1:0]            merge_tag;
  logic [5:0]            merge_from_result;
  logic [5:0]            merge_from_macro;
  logic [383:0]          merged_data;
  logic [ENTRY_BITS-1:0] merge_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_abort <= fetch_abort;
    merge_last  <= fetch_last;
    merge_pid   <= fetch_pid;
    merge_row   <= fetch_row;
    merge_tag   <= fetch_tag;
  end

  // one select pair for every macro slice
  for (genvar copy = 0; copy < 6; copy++) begin : g_select_copy
    logic from_result;
    logic from_macro;

    (* keep *) always_ff @(posedge clk) begin
      from_result <= fetch_valid & ~fetch_abort & fetch_hit;
      from_macro  <= fetch_valid & ~fetch_abort & ~fetch_hit;
    end

    assign merge_from_result[copy] = from_result;
    assign merge_from_macro[copy]  = from_macro;
  end

  // merge, zero for an abort beat
  for (genvar macro = 0; macro < 6; macro++) begin : g_merge
    assign merged_data[64*macro +: 64] = (read_data[64*macro +: 64] & {64{merge_from_macro[macro]}})
                                       | (write_data[64*macro +: 64] & {64{merge_from_result[macro]}});
  end

  assign merge_entry = {merge_abort, merge_last, merge_tag, merge_row, merge_pid, merged_data};

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  logic [2:0]              fifo_count;
  logic [1:0]              fifo_write_pointer;
  logic [1:0]              fifo_read_pointer;
  logic                    fifo_empty;
  logic [4*ENTRY_BITS-1:0] fifo_entries;
  logic [ENTRY_BITS-1:0]   fifo_head;
  logic                    dec_load;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  assign fifo_empty = fifo_count == 3'd0;
  assign dec_load   = ~dec_valid | dec_ready;
  assign bypass     = dec_load & fifo_empty;
  assign push       = merge_valid & ~bypass;
  assign pop        = dec_load & ~fifo_empty;

  for (genvar entry = 0; entry < 4; entry++) begin : g_fifo_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_data;

    assign entry_write = push & (fifo_write_pointer == 2'(entry));

    clk_gate #(
      .WIDE (1'b1)
    ) u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= merge_entry;
    end

    assign fifo_entries[ENTRY_BITS*entry +: ENTRY_BITS] = entry_data;
  end

  assign fifo_head = fifo_entries[ENTRY_BITS*fifo_read_pointer +: ENTRY_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count         <= 3'd0;
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
    end else begin
      fifo_count         <= fifo_count + 3'(push) - 3'(pop);
      fifo_write_pointer <= fifo_write_pointer + 2'(push);
      fifo_read_pointer  <= fifo_read_pointer + 2'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Decoder register
  // --------------------------------------------------------------------------

  logic                  dec_fill;
  logic                  dec_clk;
  logic [ENTRY_BITS-1:0] dec_next;

  assign dec_fill = dec_load & (merge_valid | ~fifo_empty);
  assign dec_next = fifo_empty ? merge_entry : fifo_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else if (dec_load) begin
      dec_valid <= merge_valid | ~fifo_empty;
    end
  end

  clk_gate #(
    .WIDE (1'b1)
  ) u_dec_gate (
    .clk         (clk),
    .enable      (dec_fill),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    if (reset) begin
      dec_abort <= 1'b0;
      dec_last  <= 1'b0;
      dec_tag   <= 2'd0;
      dec_row   <= 4'd0;
      dec_pid   <= 3'd0;
    end else begin
      {dec_abort, dec_last, dec_tag, dec_row, dec_pid} <= dec_next[ENTRY_BITS-1:384];
    end
  end

  always_ff @(posedge dec_clk) begin
    dec_data <= dec_next[383:0];
  end

  // --------------------------------------------------------------------------
  // Read credit
  // --------------------------------------------------------------------------

  // Slots count every read from issue until it leaves the decoder register,
  // five at most. Departures are taken from a register a cycle late, which
  // still leaves room for one read per cycle and keeps dec_ready out of the
  // sequencer.
  logic       departed;
  logic [2:0] slots_kept;

  // issue as the final select
  assign slots_kept = slots - 3'(departed);

  always_ff @(posedge clk) begin
    if (reset) begin
      departed <= 1'b0;
      slots    <= 3'd0;
    end else begin
      departed <= dec_valid & dec_ready;
      slots    <= issue ? slots_kept + 3'd1 : slots_kept;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // sequencer state
  assert property (@(posedge clk) disable iff (reset) !(active && aborting));
  assert property (@(posedge clk) disable iff (reset) !active || active_process == (8'd1 << active_pid));
  assert property (@(posedge clk) disable iff (reset) !active || active_any);

  // credit and FIFO bounds
  assert property (@(posedge clk) disable iff (reset) slots <= 3'd5);
  assert property (@(posedge clk) disable iff (reset) !(push && fifo_count == 3'd4));
  assert property (@(posedge clk) disable iff (reset) fifo_empty || dec_valid);

  // decoder beat held until taken
  assert property (@(posedge clk) disable iff (reset)
    !$past(dec_valid && !dec_ready) ||
    (dec_valid && dec_data == $past(dec_data) && dec_pid == $past(dec_pid) && dec_row == $past(dec_row) &&
     dec_tag == $past(dec_tag) && dec_last == $past(dec_last) && dec_abort == $past(dec_abort)));

endmodule

// ============================================================================
// tx_path.sv : encoder input, parity store and modulator output
// ============================================================================

module tx_path (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        enc_valid,
  output logic        enc_ready,
  input  logic [63:0] enc_data,
  input  logic [3:0]  enc_beat,

  output logic        tx_valid,
  output logic [63:0] tx_data,
  output logic [2:0]  tx_pid,
  output logic [1:0]  tx_rv,
  output logic [3:0]  tx_beat,
  output logic        tx_ndi,

  output logic        assign_valid,
  output logic [2:0]  assign_pid,
  output logic        abort_valid,
  output logic [2:0]  abort_pid,
  output logic        parity_valid,
  output logic [2:0]  parity_pid,
  output logic        final_valid,
  output logic [2:0]  final_pid,
  output logic        final_sent_valid,
  output logic [2:0]  final_sent_pid,
  output logic        retx_sent_valid,
  output logic [2:0]  retx_sent_pid,
  output logic [1:0]  retx_sent_rv,
  output logic        retx_sent_ndi,
  input  logic        retx_sent_taken,
  input  logic [7:0]  idle,
  input  logic        idle_next,
  input  logic [7:0]  ndi,
  input  logic [7:0]  retx_ready,
  input  logic [15:0] retx_rv,

  output logic        ev_tx_aborted
);

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest = index[2:0];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Encoder input register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic        input_ready;
  logic [3:0]  input_beat;
  logic [63:0] input_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= enc_valid;
      input_ready <= enc_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_beat <= enc_beat;
    input_data <= enc_data;
  end

  // --------------------------------------------------------------------------
  // Beat sequence and process assignment
  // --------------------------------------------------------------------------

  logic [3:0] expected;
  logic [2:0] current_pid;

  logic take;
  logic in_order;
  logic start;
  logic forward;
  logic [3:0] expected_next;

  // An aborted process is held, so an out-of-sequence beat 0 can find no
  // idle process. It is then dropped like any other out-of-sequence beat.
  assign take     = input_valid & input_ready;
  assign in_order = (expected != 4'd0) & (input_beat == expected);
  assign start    = take & (input_beat == 4'd0) & (idle != 8'd0);

  assign abort_valid  = take & (expected != 4'd0) & ~in_order;
  assign abort_pid    = current_pid;
  assign parity_valid = take & in_order & (input_beat >= 4'd10);
  assign parity_pid   = current_pid;
  assign final_valid  = take & in_order & (input_beat == 4'd9);
  assign final_pid    = current_pid;
  assign forward      = start | (take & in_order & (input_beat <= 4'd9));

  assign assign_valid = start;
  assign assign_pid   = lowest(idle);

  always_comb begin
    if (start) begin
      expected_next = 4'd1;
    end else if (take & in_order) begin
      expected_next = expected + 4'd1;
    end else if (abort_valid) begin
      expected_next = 4'd0;
    end else begin
      expected_next = expected;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expected    <= 4'd0;
      current_pid <= 3'd0;
    end else begin
      expected <= expected_next;
      if (start) begin
        current_pid <= assign_pid;
      end
    end
  end

  assign ev_tx_aborted = abort_valid;

  // --------------------------------------------------------------------------
  // Encoder ready
  // --------------------------------------------------------------------------

  // enc_valid and enc_beat reach this register through a few gates, the one
  // exception to registering every input first. enc_ready must fall right
  // after a beat that ends or aborts a codeword with every process busy, yet
  // stay high when the encoder pauses, and only the beat on the port tells
  // the two apart.
  logic port_continues;
  logic boundary_after;

  assign port_continues = (enc_beat == expected_next) & (expected_next != 4'd0)
                          & (expected_next != 4'd15);
  assign boundary_after = (enc_valid & enc_ready) ? ~port_continues : (expected_next == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      enc_ready <= 1'b0;
    end else begin
      enc_ready <= core_ready & (idle_next | ~boundary_after);
    end
  end

  // --------------------------------------------------------------------------
  // Retransmission selection
  // --------------------------------------------------------------------------

  logic       stage_valid;
  logic       stage_retx;
  logic [2:0] stage_pid;
  logic [1:0] stage_rv;
  logic [3:0] stage_beat;
  logic       stage_ndi;

  logic       middle_valid;
  logic       middle_retx;
  logic [2:0] middle_pid;
  logic [1:0] middle_rv;
  logic [3:0] middle_beat;
  logic       middle_ndi;

  // A process stays queued until its second beat enters tx_*, so it is held
  // out of the choice while that beat is still in the pipeline. An abort
  // reaches the table only at the end of its cycle, so its process is held
  // out of the choice in that cycle too.
  logic [7:0] in_flight;
  logic [7:0] aborting;
  logic [7:0] eligible;

  assign in_flight = ((stage_valid & stage_retx & stage_beat[0]) ? (8'd1 << stage_pid) : 8'd0)
                   | ((middle_valid & middle_retx & middle_beat[0]) ? (8'd1 << middle_pid) : 8'd0);
  assign aborting  = abort_valid ? (8'd1 << current_pid) : 8'd0;
  assign eligible  = retx_ready & ~in_flight & ~aborting;

  logic [2:0] last_served;
  logic [7:0] above_last;
  logic [2:0] chosen_pid;

  assign above_last = eligible & (8'hFE << last_served);
  assign chosen_pid = (above_last != 8'd0) ? lowest(above_last) : lowest(eligible);

  logic       retx_busy;
  logic [2:0] busy_pid;
  logic [1:0] busy_rv;
  logic       busy_ndi;

  // A cancelled retransmission (abort, ACK or drop) leaves retx_ready, which
  // drops its pending second beat before a later codeword of the process can
  // queue the same RV and NDI.
  logic       busy_live;
  logic       retx_start;
  logic       retx_second;
  logic [2:0] retx_pid;
  logic [1:0] retx_rv_now;
  logic       retx_ndi;

  assign busy_live   = retx_busy & retx_ready[busy_pid];
  assign retx_start  = ~forward & ~busy_live & (eligible != 8'd0);
  assign retx_second = ~forward & busy_live;
  assign retx_pid    = busy_live ? busy_pid : chosen_pid;
  assign retx_rv_now = busy_live ? busy_rv : retx_rv[2*chosen_pid +: 2];
  assign retx_ndi    = busy_live ? busy_ndi : ndi[chosen_pid];

  always_ff @(posedge clk) begin
    if (reset) begin
      retx_busy   <= 1'b0;
      busy_pid    <= 3'd0;
      busy_rv     <= 2'd0;
      busy_ndi    <= 1'b0;
      last_served <= 3'd7;
    end else if (retx_start) begin
      retx_busy   <= 1'b1;
      busy_pid    <= chosen_pid;
      busy_rv     <= retx_rv_now;
      busy_ndi    <= retx_ndi;
      last_served <= chosen_pid;
    end else begin
      retx_busy   <= busy_live & forward;
    end
  end

  // --------------------------------------------------------------------------
  // Parity store
  // --------------------------------------------------------------------------

  // Address 8p+k holds encoder beat 10+k, so RV r reads k = 2r-2 and 2r-1.
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] stage_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= retx_start | retx_second;
      write_enable <= parity_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address  <= {retx_pid, retx_rv_now - 2'd1, busy_live};
    write_address <= {current_pid, input_beat[2:0] - 3'd2};
  end

  sram_2p #(
    .DEPTH (64)
  ) u_parity_store (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (stage_data),
    .write_mask    ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_retx  <= 1'b0;
      stage_pid   <= 3'd0;
      stage_rv    <= 2'd0;
      stage_beat  <= 4'd0;
      stage_ndi   <= 1'b0;
    end else begin
      stage_valid <= forward | retx_start | retx_second;
      stage_retx  <= ~forward;
      if (forward) begin
        stage_pid  <= start ? assign_pid : current_pid;
        stage_rv   <= 2'd0;
        stage_beat <= input_beat;
        stage_ndi  <= start ? ~ndi[assign_pid] : ndi[current_pid];
      end else begin
        stage_pid  <= retx_pid;
        stage_rv   <= retx_rv_now;
        stage_beat <= {3'd0, busy_live};
        stage_ndi  <= retx_ndi;
      end
    end
  end

  // The stage data also feeds the parity write one cycle after the beat.
  logic stage_clk;

  clk_gate #(
    .WIDE (1'b1)
  ) u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= input_data;
  end

  // --------------------------------------------------------------------------
  // Middle register
  // --------------------------------------------------------------------------

  logic [63:0] middle_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      middle_valid <= 1'b0;
      middle_retx  <= 1'b0;
      middle_pid   <= 3'd0;
      middle_rv    <= 2'd0;
      middle_beat  <= 4'd0;
      middle_ndi   <= 1'b0;
    end else begin
      middle_valid <= stage_valid;
      middle_retx  <= stage_retx;
      middle_pid   <= stage_pid;
      middle_rv    <= stage_rv;
      middle_beat  <= stage_beat;
      middle_ndi   <= stage_ndi;
    end
  end

  logic middle_clk;

  clk_gate #(
    .WIDE (1'b1)
  ) u_middle_gate (
    .clk         (clk),
    .enable      (stage_valid & ~stage_retx),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_data <= stage_data;
  end

  assign final_sent_valid = middle_valid & ~middle_retx & (middle_beat == 4'd9);
  assign final_sent_pid   = middle_pid;
  assign retx_sent_valid  = middle_valid & middle_retx & middle_beat[0];
  assign retx_sent_pid    = middle_pid;
  assign retx_sent_rv     = middle_rv;
  assign retx_sent_ndi    = middle_ndi;

  // --------------------------------------------------------------------------
  // Modulator output register
  // --------------------------------------------------------------------------

  // The table withholds a second retransmission beat whose RV is no longer
  // queued, and it is dropped here without a tx_* beat.
  logic withheld;

  assign withheld = retx_sent_valid & ~retx_sent_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_pid   <= 3'd0;
      tx_rv    <= 2'd0;
      tx_beat  <= 4'd0;
      tx_ndi   <= 1'b0;
    end else begin
      tx_valid <= middle_valid & ~withheld;
      tx_pid   <= middle_pid;
      tx_rv    <= middle_rv;
      tx_beat  <= middle_beat;
      tx_ndi   <= middle_ndi;
    end
  end

  logic tx_clk;

  clk_gate #(
    .WIDE (1'b1)
  ) u_tx_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data <= middle_retx ? read_data : middle_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  boundary_has_idle : assert property (@(posedge clk) disable iff (reset)
    !(take && (expected == 4'd0) && (input_beat == 4'd0)) || (idle != 8'd0));

  retx_rv_range : assert property (@(posedge clk) disable iff (reset)
    !(retx_start || retx_second) || (retx_rv_now != 2'd0));

  second_same_codeword : assert property (@(posedge clk) disable iff (reset)
    !retx_second || ((retx_rv[2*busy_pid +: 2] == busy_rv) && (ndi[busy_pid] == busy_ndi)));

endmodule

// ============================================================================
// rx_ingress.sv : ingress register, header check and row-valid map
// ============================================================================

module rx_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [23:0]  cfg_rot_base,
  input  logic [5:0]   cfg_rot_step,

  // demodulator
  input  logic         rx_valid,
  input  logic [255:0] rx_llr,
  input  logic [2:0]   rx_pid,
  input  logic [1:0]   rx_rv,
  input  logic [3:0]   rx_beat,
  input  logic         rx_ndi,
  input  logic         rx_erased,
  input  logic [3:0]   rx_weight,

  // header and acceptance
  output logic         hdr_valid,
  output logic [2:0]   hdr_pid,
  output logic [1:0]   hdr_rv,
  output logic [3:0]   hdr_beat,
  output logic         hdr_ndi,
  output logic         hdr_erased,
  output logic         ev_rx_dropped,
  input  logic         beat_accept,
  input  logic         beat_new,

  // beat to weighting
  output logic [255:0] beat_llr,
  output logic [31:0]  beat_weight,
  output logic         weight_load,

  // combine read, row-map stage
  output logic         combine_read,
  output logic [6:0]   combine_address,

  // beat header, rotate stage
  output logic         rotate_valid,
  output logic [6:0]   rotate_address,
  output logic         rotate_stale,
  output logic [47:0]  rotate_amount,

  output logic [127:0] row_valid_map
);

  // --------------------------------------------------------------------------
  // Ingress register
  // --------------------------------------------------------------------------

  logic         ingress_load;
  logic         ingress_valid;
  logic         ingress_clk;
  logic [255:0] ingress_llr;
  logic [2:0]   ingress_pid;
  logic [1:0]   ingress_rv;
  logic [3:0]   ingress_beat;
  logic         ingress_ndi;
  logic         ingress_erased;
  logic [31:0]  ingress_weight;

  assign ingress_load = rx_valid & core_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= ingress_load;
    end
  end

  clk_gate #(
    .WIDE (1'b1)
  ) u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_llr <= rx_llr;
  end

  always_ff @(posedge ingress_clk) begin
    if (reset) begin
      ingress_pid    <= 3'd0;
      ingress_rv     <= 2'd0;
      ingress_beat   <= 4'd0;
      ingress_ndi    <= 1'b0;
      ingress_erased <= 1'b0;
    end else begin
      ingress_pid    <= rx_pid;
      ingress_rv     <= rx_rv;
      ingress_beat   <= rx_beat;
      ingress_ndi    <= rx_ndi;
      ingress_erased <= rx_erased;
    end
  end

  // One weight copy for every eight lanes keeps the broadcast to the
  // multipliers shallow. The keep attribute stops synthesis from merging
  // the copies.
  for (genvar copy = 0; copy < 8; copy++) begin : g_weight_copy
    logic [3:0] weight;

    (* keep *) always_ff @(posedge ingress_clk) begin
      weight <= rx_weight;
    end

    assign ingress_weight[4*copy +: 4] = weight;
  end

  // --------------------------------------------------------------------------
  // Header check and mother row
  // --------------------------------------------------------------------------

  logic       header_ok;
  logic [3:0] beat_row;

  assign header_ok = (ingress_rv == 2'd0) ? (ingress_beat <= 4'd9) : (ingress_beat <= 4'd1);

  assign hdr_valid     = ingress_valid & header_ok;
  assign ev_rx_dropped = ingress_valid & ~header_ok;
  assign hdr_pid       = ingress_pid;
  assign hdr_rv        = ingress_rv;
  assign hdr_beat      = ingress_beat;
  assign hdr_ndi       = ingress_ndi;
  assign hdr_erased    = ingress_erased;

  // rows 10 + 2(rv-1) + b for RV1 to RV3
  assign beat_row = (ingress_rv == 2'd0) ? ingress_beat : {1'b1, ingress_rv, ingress_beat[0]};

  assign beat_llr    = ingress_llr;
  assign beat_weight = ingress_weight;
  assign weight_load = hdr_valid & ~ingress_erased;

  // --------------------------------------------------------------------------
  // Row-valid map
  // --------------------------------------------------------------------------

  logic [15:0] row_set;
  logic        old_bit;

  assign row_set = ingress_erased ? 16'd0 : (16'd1 << beat_row);

  // An RV0 beat 0 clears its process's word even when erased, so rows of the
  // previous codeword never reach the new one.
  for (genvar p = 0; p < 8; p++) begin : g_map_word
    logic        word_write;
    logic        word_clk;
    logic [15:0] word;

    assign word_write = beat_accept & (ingress_pid == 3'(p)) & (beat_new | ~ingress_erased);

    clk_gate u_word_gate (
      .clk         (clk),
      .enable      (word_write),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        word <= 16'd0;
      end else begin
        word <= (word & {16{~beat_new}}) | row_set;
      end
    end

    assign row_valid_map[16*p +: 16] = word;
  end

  assign old_bit = row_valid_map[{ingress_pid, beat_row}];

  // --------------------------------------------------------------------------
  // Combine read request
  // --------------------------------------------------------------------------

  assign combine_read    = beat_accept & ~ingress_erased;
  assign combine_address = {ingress_pid, beat_row};

  // --------------------------------------------------------------------------
  // Rotation amount
  // --------------------------------------------------------------------------

  logic [5:0] rotate_base;
  logic [5:0] rotate_offset;

  assign rotate_base   = cfg_rot_base[6*ingress_rv +: 6];
  assign rotate_offset = cfg_rot_step * {2'd0, ingress_beat};

  // --------------------------------------------------------------------------
  // Rotate-stage header
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= combine_read;
    end
  end

  always_ff @(posedge clk) begin
    rotate_address <= combine_address;
    rotate_stale   <= beat_new | ~old_bit;
  end

  // one rotation amount for every eight lanes
  for (genvar copy = 0; copy < 8; copy++) begin : g_amount_copy
    logic [5:0] amount;

    (* keep *) always_ff @(posedge clk) begin
      amount <= rotate_base + rotate_offset;
    end

    assign rotate_amount[6*copy +: 6] = amount;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // beats at least three cycles apart
  assert property (@(posedge clk) disable iff (reset) !(ingress_valid && $past(ingress_valid)));
  assert property (@(posedge clk) disable iff (reset) !(ingress_valid && $past(ingress_valid, 2)));

  // combined beats were weighted
  assert property (@(posedge clk) disable iff (reset) !combine_read || weight_load);

endmodule

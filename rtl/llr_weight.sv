// ============================================================================
// llr_weight.sv : LLR scaling by the link-quality weight
// ============================================================================

module llr_weight (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [255:0] beat_llr,
  input  logic [31:0]  beat_weight,
  input  logic         weight_load,
  output logic [383:0] weighted_beat
);

  // --------------------------------------------------------------------------
  // Lane multiplies
  // --------------------------------------------------------------------------

  logic [383:0] weighted;

  // The 8-bit product of the sign-extended LLR and the weight is exact, so
  // bits 7 to 2 give floor(llr * weight / 4) in -30 to 26.
  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic [7:0] llr_wide;
    logic [7:0] weight_wide;

    assign llr_wide    = {{4{beat_llr[4*lane+3]}}, beat_llr[4*lane +: 4]};
    assign weight_wide = {4'd0, beat_weight[4*(lane/8) +: 4]};

    assign weighted[6*lane +: 6] = 6'((llr_wide * weight_wide) >> 2);
  end

  // --------------------------------------------------------------------------
  // Weighted beat register
  // --------------------------------------------------------------------------

  logic weighted_clk;

  clk_gate #(
    .WIDE (1'b1)
  ) u_weighted_gate (
    .clk         (clk),
    .enable      (weight_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (weighted_clk)
  );

  always_ff @(posedge weighted_clk) begin
    weighted_beat <= weighted;
  end

endmodule

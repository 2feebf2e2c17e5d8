// ============================================================================
// lane_rotator.sv : 64-lane rotator into mother-codeword lanes
// ============================================================================

module lane_rotator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // rotate stage
  input  logic [383:0] weighted_beat,
  input  logic         rotate_valid,
  input  logic [6:0]   rotate_address,
  input  logic         rotate_stale,
  input  logic [47:0]  rotate_amount,

  // add stage
  output logic         add_valid,
  output logic [6:0]   add_address,
  output logic [7:0]   add_stale,
  output logic [383:0] add_beat
);

  // --------------------------------------------------------------------------
  // Barrel rotator
  // --------------------------------------------------------------------------

  // Beat lane j moves up to mother lane (j + s) mod 64, one 2^k-lane step
  // per bit of s. Lanes 8g to 8g+7 take their select from amount copy g.
  logic [7*384-1:0] steps;

  assign steps[383:0] = weighted_beat;

  for (genvar k = 0; k < 6; k++) begin : g_step
    for (genvar lane = 0; lane < 64; lane++) begin : g_lane
      localparam int FROM = (lane + 64 - (1 << k)) % 64;

      assign steps[384*(k+1) + 6*lane +: 6] = rotate_amount[6*(lane/8) + k] ? steps[384*k + 6*FROM +: 6]
                                                                           : steps[384*k + 6*lane +: 6];
    end
  end

  // --------------------------------------------------------------------------
  // Add-stage register
  // --------------------------------------------------------------------------

  logic add_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= rotate_valid;
    end
  end

  clk_gate #(
    .WIDE (1'b1)
  ) u_add_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_beat    <= steps[384*6 +: 384];
    add_address <= rotate_address;
  end

  // one stale flag for every eight lanes
  for (genvar copy = 0; copy < 8; copy++) begin : g_stale_copy
    logic stale;

    (* keep *) always_ff @(posedge add_clk) begin
      stale <= rotate_stale;
    end

    assign add_stale[copy] = stale;
  end

endmodule

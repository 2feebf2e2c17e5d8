// ============================================================================
// combine_lanes.sv : saturating read-add-write lanes
// ============================================================================

module combine_lanes (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // add stage
  input  logic         add_valid,
  input  logic [6:0]   add_address,
  input  logic [7:0]   add_stale,
  input  logic [383:0] add_beat,
  input  logic [383:0] read_data,

  // result register, write stage
  output logic         write_valid,
  output logic [6:0]   write_address,
  output logic [383:0] write_data
);

  // --------------------------------------------------------------------------
  // Stale zeroing and saturating add
  // --------------------------------------------------------------------------

  logic [383:0] result;

  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic signed [5:0] old_value;
    logic signed [5:0] soft_value;
    logic signed [6:0] sum;

    assign old_value  = add_stale[lane/8] ? 6'sd0 : read_data[6*lane +: 6];
    assign soft_value = add_beat[6*lane +: 6];
    assign sum        = 7'(old_value) + 7'(soft_value);

    // saturate to -31 .. +31
    assign result[6*lane +: 6] = (sum > 7'sd31)  ? 6'sd31
                               : (sum < -7'sd31) ? -6'sd31
                               : sum[5:0];
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  // The result register holds its row until the next combined beat, so it
  // also serves as the last-write register of the replay merge. Beats at
  // least three cycles apart never replace it while a replay read of that
  // row is in flight.
  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  clk_gate #(
    .WIDE (1'b1)
  ) u_result_gate (
    .clk         (clk),
    .enable      (add_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    write_data    <= result;
    write_address <= add_address;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // add and write stages never both hold a beat
  assert property (@(posedge clk) disable iff (reset) !(add_valid && write_valid));

endmodule

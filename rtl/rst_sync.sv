// ============================================================================
// rst_sync.sv : reset synchronizer for one clock domain
// ============================================================================

module rst_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  // Scan mode holds the domain out of reset so that shift sees no clear.
  logic release_n;

  assign release_n = rst_n | scan_mode;

  // asynchronous clear, synchronous release
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // The last flop has no clear, so assertion also reaches every register of
  // the domain on one edge, as the release does.
  always_ff @(posedge clk) begin
    reset <= ~stage[STAGES-1];
  end

endmodule

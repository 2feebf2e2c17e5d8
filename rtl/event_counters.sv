// ============================================================================
// event_counters.sv : six saturating 16-bit event counters
// ============================================================================

module event_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ev_rx_dropped,
  input  logic [1:0]  ev_rx_unexpected,
  input  logic [3:0]  ev_rx_released,
  input  logic [3:0]  ev_tx_dropped,
  input  logic        ev_tx_aborted,
  input  logic        ev_fb_unexpected,
  output logic [95:0] counts
);

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  logic [3:0] event_count [6];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_count[0] <= '0;
      event_count[1] <= '0;
      event_count[2] <= '0;
      event_count[3] <= '0;
      event_count[4] <= '0;
      event_count[5] <= '0;
    end else begin
      event_count[0] <= {3'b000, ev_rx_dropped};
      event_count[1] <= {2'b00, ev_rx_unexpected};
      event_count[2] <= ev_rx_released;
      event_count[3] <= ev_tx_dropped;
      event_count[4] <= {3'b000, ev_tx_aborted};
      event_count[5] <= {3'b000, ev_fb_unexpected};
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < 6; index++) begin : g_counter
    logic        gated_clk;
    logic [15:0] count;
    logic [16:0] sum;

    clk_gate u_clk_gate (
      .clk         (clk),
      .enable      (|event_count[index]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    assign sum = {1'b0, count} + {13'd0, event_count[index]};

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        count <= '0;
      end else if (sum[16]) begin
        count <= 16'hFFFF;
      end else begin
        count <= sum[15:0];
      end
    end

    assign counts[16*index +: 16] = count;
  end

endmodule

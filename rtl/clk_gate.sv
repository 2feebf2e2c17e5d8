// ============================================================================
// clk_gate.sv : integrated clock gate for one register bank
// ============================================================================

module clk_gate #(
  parameter bit WIDE = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // The clock runs while the domain is in reset, so a gated bank takes its
  // synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | reset;

  // Banks above about 30 flops need the strong gate to meet the 35 ps clock
  // transition without a buffer behind it.
  if (WIDE) begin : g_wide
    ICGx8DC_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (gate_enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_narrow
    ICGx2_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (gate_enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule

// ============================================================================
// icg_model.v : formal models of the ASAP7 clock gates
// ============================================================================

// The cell's latch is open while CLK is low. In the miters every enable
// changes only just after a rising edge, so a register on the falling
// edge holds the same value at each rising edge, and it leaves no false
// loop through GCLK for the solvers.
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_held;

  always @(negedge CLK) begin
    enable_held <= ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule

module ICGx8DC_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_held;

  always @(negedge CLK) begin
    enable_held <= ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule

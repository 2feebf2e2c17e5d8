// ============================================================================
// icg_sim_model.v : simulation model of the ASAP7 clock gates
// ============================================================================

// Latch-based model for the four-state simulation only. The latch is open
// while CLK is low, so an enable that settles after the rising edge takes
// effect on the next one.

`timescale 1ns/1ps

module icg_sim_model_latch (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  icg_sim_model_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule

module ICGx8DC_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  icg_sim_model_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule

// ============================================================================
// core_clock.v : solver-step clock and free words for the miters
// ============================================================================

module core_clock (
  output reg clk,
  output reg first
);

  initial clk = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

endmodule

// a new free value in every solver step
module free_word (
  output wire [63:0] value
);

  assign value = $anyseq;

endmodule

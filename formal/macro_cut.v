// ============================================================================
// macro_cut.v : soft-buffer macro with its contents cut out
// ============================================================================

// Each read returns read_value, which the miter drives with one free word
// for both copies of a macro. The miter also checks that both copies see
// the same reads and writes, so this stands for any contents the two
// macros share.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  wire [63:0] read_value;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_value;
    end
  end

endmodule

// ============================================================================
// sram_2p.sv : wrapper for the two-port register-file macros
// ============================================================================

module sram_2p #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask
);

  if (DEPTH == 128) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end

endmodule

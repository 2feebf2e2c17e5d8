// ============================================================================
// scan_shift_tb.sv : shift-mode testbench for the scan netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CYCLES = 64;
  parameter int PERIOD = 10;

  // clock, reset, test
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // west
  logic         rx_valid = 1'b0;
  logic [255:0] rx_llr = '0;
  logic [2:0]   rx_pid = '0;
  logic [1:0]   rx_rv = '0;
  logic [3:0]   rx_beat = '0;
  logic         rx_ndi = 1'b0;
  logic         rx_erased = 1'b0;
  logic [3:0]   rx_weight = '0;
  logic         tx_valid;
  logic [63:0]  tx_data;
  logic [2:0]   tx_pid;
  logic [1:0]   tx_rv;
  logic [3:0]   tx_beat;
  logic         tx_ndi;
  logic         fbi_valid = 1'b0;
  logic [2:0]   fbi_pid = '0;
  logic [1:0]   fbi_rv = '0;
  logic         fbi_nack = 1'b0;
  logic         fbi_ndi  = 1'b0;
  logic         fbo_valid;
  logic [2:0]   fbo_pid;
  logic [1:0]   fbo_rv;
  logic         fbo_nack;
  logic         fbo_ndi;

  // east
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [383:0] dec_data;
  logic [2:0]   dec_pid;
  logic [3:0]   dec_row;
  logic [1:0]   dec_tag;
  logic         dec_last;
  logic         dec_abort;
  logic         vrd_valid = 1'b0;
  logic [2:0]   vrd_pid = '0;
  logic [1:0]   vrd_tag = '0;
  logic         vrd_pass = 1'b0;
  logic         enc_valid = 1'b0;
  logic         enc_ready;
  logic [63:0]  enc_data = '0;
  logic [3:0]   enc_beat = '0;

  // north
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // supply ports, present in a netlist written after the power grid
  wire          VDD = 1'b1;
  wire          VSS = 1'b0;

  harq_engine dut (.*);

  logic [15:0] pattern [0:CYCLES-1];
  string       pattern_path;
  string       result_path;
  int          result;

  // Both clocks shift together. scan_in changes and scan_out is sampled
  // before each rising edge, so chain length L gives scan_out = scan_in
  // delayed by exactly L cycles.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "scan_shift_tb: +patterns= and +result= are required");
    end
    $readmemh(pattern_path, pattern);
    result = $fopen(result_path, "w");
    if (result == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", result_path);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD * 0.2);
      scan_in = pattern[cycle];
      #(PERIOD * 0.2);
      $fdisplay(result, "%b", scan_out);
      #(PERIOD * 0.1);
      core_clk = 1'b1;
      apb_clk = 1'b1;
      #(PERIOD * 0.5);
      core_clk = 1'b0;
      apb_clk = 1'b0;
    end

    $fclose(result);
    $finish;
  end

endmodule

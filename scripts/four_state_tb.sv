// ============================================================================
// four_state_tb.sv : unknown-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  parameter int CYCLES = 400;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int CONTROLS          = 9;
  localparam int DATA              = 15;

  // clock, reset, test
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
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
  logic         dec_ready = 1'b1;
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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // 1.0 GHz and 100 MHz, with an offset so that no edges coincide
  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_released = 1'b0;
  logic apb_released  = 1'b0;
  int   core_edges_in_reset = 0;

  initial begin
    #0.3;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
  end

  initial begin
    #0.3;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #0.3;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #2.5;
    apb_rst_n = 1'b1;
    apb_released = 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
    end
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  string control_names [CONTROLS] = '{"tx_valid", "fbo_valid", "dec_valid", "dec_last", "dec_abort",
                                      "enc_ready", "apb_pready", "apb_pslverr", "apb_irq"};
  string data_names [DATA] = '{"tx_data", "tx_pid", "tx_rv", "tx_beat", "tx_ndi", "fbo_pid", "fbo_rv",
                               "fbo_nack", "fbo_ndi", "dec_data", "dec_pid", "dec_row", "dec_tag", "apb_prdata",
                               "scan_out"};

  logic [CONTROLS-1:0] control_unknown;
  logic [DATA-1:0]     data_unknown;
  logic [3:0]          early_unknown;

  assign control_unknown = {$isunknown(apb_irq), $isunknown(apb_pslverr), $isunknown(apb_pready),
                            $isunknown(enc_ready), $isunknown(dec_abort), $isunknown(dec_last),
                            $isunknown(dec_valid), $isunknown(fbo_valid), $isunknown(tx_valid)};
  assign data_unknown = {$isunknown(scan_out), $isunknown(apb_prdata), $isunknown(dec_tag),
                         $isunknown(dec_row), $isunknown(dec_pid), $isunknown(dec_data),
                         $isunknown(fbo_ndi), $isunknown(fbo_nack), $isunknown(fbo_rv), $isunknown(fbo_pid),
                         $isunknown(tx_ndi), $isunknown(tx_beat), $isunknown(tx_rv), $isunknown(tx_pid),
                         $isunknown(tx_data)};

  // The valid and ready outputs are 0 from the second core_clk edge after
  // core_rst_n is asserted, so they are checked from then on as well.
  assign early_unknown = {$isunknown(enc_ready), $isunknown(dec_valid), $isunknown(fbo_valid),
                          $isunknown(tx_valid)};

  int    control_count [CONTROLS];
  real   control_first [CONTROLS];
  int    data_count [DATA];
  real   data_first [DATA];
  int    early_count [4];
  real   early_first [4];
  string early_names [4] = '{"tx_valid", "fbo_valid", "dec_valid", "enc_ready"};
  int    samples = 0;
  int    early_samples = 0;
  real   window_start = -1.0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      control_first[index] = -1.0;
    end
    for (int index = 0; index < DATA; index++) begin
      data_first[index] = -1.0;
    end
    for (int index = 0; index < 4; index++) begin
      early_first[index] = -1.0;
    end
  end

  always @(negedge core_clk) begin
    if (core_edges_in_reset >= 2 && !(core_released && apb_released)) begin
      early_samples++;
      for (int index = 0; index < 4; index++) begin
        if (early_unknown[index]) begin
          early_count[index]++;
          if (early_first[index] < 0.0) early_first[index] = $realtime;
        end
      end
    end
    if (core_released && apb_released) begin
      if (window_start < 0.0) window_start = $realtime;
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control_unknown[index]) begin
          control_count[index]++;
          if (control_first[index] < 0.0) control_first[index] = $realtime;
        end
      end
      for (int index = 0; index < DATA; index++) begin
        if (data_unknown[index]) begin
          data_count[index]++;
          if (data_first[index] < 0.0) data_first[index] = $realtime;
        end
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  string result_path;
  int    result;

  initial begin
    if (!$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "four_state_tb: +result= is required");
    end
    wait (core_released && apb_released);
    repeat (CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    result = $fopen(result_path, "w");
    if (result == 0) begin
      $fatal(1, "four_state_tb: cannot write %s", result_path);
    end
    $fdisplay(result, "window %0.3f %0.3f %0d %0d", window_start, $realtime, samples, early_samples);
    for (int index = 0; index < 4; index++) begin
      $fdisplay(result, "early %s %0d %0.3f", early_names[index], early_count[index], early_first[index]);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      $fdisplay(result, "control %s %0d %0.3f", control_names[index], control_count[index],
                control_first[index]);
    end
    for (int index = 0; index < DATA; index++) begin
      $fdisplay(result, "data %s %0d %0.3f", data_names[index], data_count[index], data_first[index]);
    end
    $fdisplay(result, "done");
    $fclose(result);
    $finish;
  end

endmodule

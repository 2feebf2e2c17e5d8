// ============================================================================
// apb_regs.sv : APB3 register slave with counter copies
// ============================================================================

module apb_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  // paddr[1:0] and the reserved pwdata bits are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic [61:0] cfg_value,
  output logic        cfg_fresh,
  input  logic        cfg_taken,
  input  logic        core_ready,
  input  logic        counts_load,
  input  logic [95:0] counts
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID            = 10'h000;
  localparam logic [9:0]  WORD_ROT_BASE      = 10'h001;
  localparam logic [9:0]  WORD_ROT_STEP      = 10'h002;
  localparam logic [9:0]  WORD_RX_TIMEOUT    = 10'h003;
  localparam logic [9:0]  WORD_TX_TIMEOUT    = 10'h004;
  localparam logic [9:0]  WORD_STATUS        = 10'h005;
  localparam logic [9:0]  WORD_IRQ_STATUS    = 10'h006;
  localparam logic [9:0]  WORD_IRQ_ENABLE    = 10'h007;
  localparam logic [9:0]  WORD_FIRST_COUNTER = 10'h008;
  localparam logic [9:0]  WORD_LAST_COUNTER  = 10'h00D;

  localparam logic [31:0] BLOCK_ID           = 32'h48415251;
  localparam logic [15:0] TIMEOUT_RESET      = 16'h0400;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       mapped;
  logic       core_register;
  logic       error;
  logic       setup;
  logic       write;

  assign word          = paddr[11:2];
  assign mapped        = word <= WORD_LAST_COUNTER;
  assign core_register = (word >= WORD_FIRST_COUNTER) & mapped;
  assign error         = ~mapped | (core_register & ~core_ready);
  assign setup         = psel & ~penable;
  assign write         = psel & penable & pwrite & mapped & ~pslverr;

  logic write_rot_base;
  logic write_rot_step;
  logic write_rx_timeout;
  logic write_tx_timeout;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_rot_base   = write & (word == WORD_ROT_BASE);
  assign write_rot_step   = write & (word == WORD_ROT_STEP);
  assign write_rx_timeout = write & (word == WORD_RX_TIMEOUT);
  assign write_tx_timeout = write & (word == WORD_TX_TIMEOUT);
  assign write_irq_status = write & (word == WORD_IRQ_STATUS);
  assign write_irq_enable = write & (word == WORD_IRQ_ENABLE);

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [23:0] rot_base;
  logic [5:0]  rot_step;
  logic [15:0] rx_timeout;
  logic [15:0] tx_timeout;

  // rotation bases
  logic rot_base_clk;

  clk_gate u_rot_base_gate (
    .clk         (clk),
    .enable      (write_rot_base),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (rot_base_clk)
  );

  always_ff @(posedge rot_base_clk) begin
    if (reset) begin
      rot_base <= '0;
    end else begin
      rot_base <= {pwdata[29:24], pwdata[21:16], pwdata[13:8], pwdata[5:0]};
    end
  end

  // rotation step
  always_ff @(posedge clk) begin
    if (reset) begin
      rot_step <= '0;
    end else if (write_rot_step) begin
      rot_step <= pwdata[5:0];
    end
  end

  // receive timeout
  logic rx_timeout_clk;

  clk_gate u_rx_timeout_gate (
    .clk         (clk),
    .enable      (write_rx_timeout),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (rx_timeout_clk)
  );

  always_ff @(posedge rx_timeout_clk) begin
    if (reset) begin
      rx_timeout <= TIMEOUT_RESET;
    end else begin
      rx_timeout <= pwdata[15:0];
    end
  end

  // transmit timeout
  logic tx_timeout_clk;

  clk_gate u_tx_timeout_gate (
    .clk         (clk),
    .enable      (write_tx_timeout),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (tx_timeout_clk)
  );

  always_ff @(posedge tx_timeout_clk) begin
    if (reset) begin
      tx_timeout <= TIMEOUT_RESET;
    end else begin
      tx_timeout <= pwdata[15:0];
    end
  end

  // fresh flag
  // A write in the capture cycle keeps the flag set, because the capture
  // took the value from before the write.
  logic cfg_write;

  assign cfg_write = write_rot_base | write_rot_step | write_rx_timeout | write_tx_timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_fresh <= 1'b0;
    end else if (cfg_write) begin
      cfg_fresh <= 1'b1;
    end else if (cfg_taken) begin
      cfg_fresh <= 1'b0;
    end
  end

  assign cfg_value = {tx_timeout, rx_timeout, rot_step, rot_base};

  // --------------------------------------------------------------------------
  // Counter copies and interrupt
  // --------------------------------------------------------------------------

  logic [95:0] copy;
  logic [5:0]  changed;
  logic        copy_clk;

  for (genvar index = 0; index < 6; index++) begin : g_changed
    assign changed[index] = counts_load & (counts[16*index +: 16] != copy[16*index +: 16]);
  end

  clk_gate #(
    .WIDE (1'b1)
  ) u_copy_gate (
    .clk         (clk),
    .enable      (counts_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      copy <= '0;
    end else begin
      copy <= counts;
    end
  end

  // A new change wins over a W1C of the same bit in the same cycle.
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_status_next;
  logic [5:0] irq_enable_next;

  assign irq_status_next = (irq_status & ~({6{write_irq_status}} & pwdata[5:0])) | changed;
  assign irq_enable_next = write_irq_enable ? pwdata[5:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID:         read_value = BLOCK_ID;
      WORD_ROT_BASE:   read_value = {2'b00, rot_base[23:18], 2'b00, rot_base[17:12],
                                     2'b00, rot_base[11:6],  2'b00, rot_base[5:0]};
      WORD_ROT_STEP:   read_value = {26'd0, rot_step};
      WORD_RX_TIMEOUT: read_value = {16'd0, rx_timeout};
      WORD_TX_TIMEOUT: read_value = {16'd0, tx_timeout};
      WORD_STATUS:     read_value = {31'd0, core_ready};
      WORD_IRQ_STATUS: read_value = {26'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {26'd0, irq_enable};
      10'h008:         read_value = {16'd0, copy[15:0]};
      10'h009:         read_value = {16'd0, copy[31:16]};
      10'h00A:         read_value = {16'd0, copy[47:32]};
      10'h00B:         read_value = {16'd0, copy[63:48]};
      10'h00C:         read_value = {16'd0, copy[79:64]};
      10'h00D:         read_value = {16'd0, copy[95:80]};
      default:         read_value = '0;
    endcase
  end

  // Outputs are registered in the setup phase, so they are steady through
  // the access phase with no wait state. A write acts only where this
  // response is 0, so an access whose setup phase saw the reset ends with an
  // error and changes nothing, even if the domain is released before it ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      prdata <= '0;
    end else if (setup) begin
      prdata <= (pwrite | error) ? '0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    pslverr <= setup & (error | reset);
  end

  assign pready = 1'b1;

endmodule

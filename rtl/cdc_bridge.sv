// ============================================================================
// cdc_bridge.sv : request and acknowledge loop between core and APB
// ============================================================================

module cdc_bridge (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_apb_reset,
  input  logic        scan_en,
  input  logic [95:0] counts,
  output logic        core_ready,
  output logic [23:0] cfg_rot_base,
  output logic [5:0]  cfg_rot_step,
  output logic [15:0] cfg_rx_timeout,
  output logic [15:0] cfg_tx_timeout,

  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_core_reset,
  input  logic [61:0] cfg_value,
  input  logic        cfg_fresh,
  output logic        cfg_taken,
  output logic        apb_core_ready,
  output logic        apb_counts_load,
  output logic [95:0] apb_counts
);

  localparam logic [61:0] CFG_RESET = {16'h0400, 16'h0400, 6'd0, 24'd0};

  logic        request;
  logic        acknowledge;
  logic [95:0] snapshot;
  logic [61:0] hold_value;
  logic        hold_fresh;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // The acknowledge synchronizer leaves reset at 1, so after a core reset the
  // core waits for the APB side to finish a loop cut short by the reset.
  logic acknowledge_core;

  cdc_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  // The loop holds while apb_rst_n is asserted, so that it never closes on
  // an APB half that the reset has not yet cleared.
  logic request_start;
  logic request_end;

  assign request_start = ~request & ~acknowledge_core & ~core_apb_reset;
  assign request_end   = request & acknowledge_core & ~core_apb_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (request_end) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else if (request_end) begin
      core_ready <= 1'b1;
    end
  end

  // counter snapshot
  // The gate gets no reset, so the snapshot stays unchanged through a core
  // reset while the APB side may still be sampling it.
  logic snapshot_clk;

  clk_gate #(
    .WIDE (1'b1)
  ) u_snapshot_gate (
    .clk         (core_clk),
    .enable      (request_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counts;
  end

  // configuration shadow
  // The first loop after a core reset loads the shadow whatever the fresh
  // flag, because the reset has put the shadow back to its defaults.
  logic        shadow_load;
  logic        shadow_clk;
  logic [61:0] shadow;

  assign shadow_load = request_end & (hold_fresh | ~core_ready);

  clk_gate #(
    .WIDE (1'b1)
  ) u_shadow_gate (
    .clk         (core_clk),
    .enable      (shadow_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (core_reset) begin
      shadow <= CFG_RESET;
    end else begin
      shadow <= hold_value;
    end
  end

  assign cfg_rot_base   = shadow[23:0];
  assign cfg_rot_step   = shadow[29:24];
  assign cfg_rx_timeout = shadow[45:30];
  assign cfg_tx_timeout = shadow[61:46];

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  // The APB half of the loop is cleared by either reset. The APB domain's
  // copy of the core reset asserts on the first apb_clk edge after
  // core_rst_n falls, so a request that the core raised before its reset
  // and that is still in the synchronizer is dropped there and never
  // captured; the core's first loop after its reset is answered by a
  // capture of its own request.
  logic loop_reset;

  assign loop_reset = apb_reset | apb_core_reset;

  logic request_apb;

  cdc_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk      (apb_clk),
    .reset    (loop_reset),
    .data_in  (request),
    .data_out (request_apb)
  );

  logic capture;
  logic loop_close;
  logic loop_seen;

  assign capture    = request_apb & ~acknowledge & ~loop_reset;
  assign loop_close = acknowledge & ~request_apb;

  always_ff @(posedge apb_clk) begin
    if (loop_reset) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (loop_close) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      loop_seen <= 1'b0;
    end else if (loop_close) begin
      loop_seen <= 1'b1;
    end
  end

  // held configuration
  // No reset on this bank either: an APB reset must not change it while the
  // core may be loading its shadow from it.
  logic hold_clk;

  clk_gate #(
    .WIDE (1'b1)
  ) u_hold_gate (
    .clk         (apb_clk),
    .enable      (capture),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_value <= cfg_value;
    hold_fresh <= cfg_fresh;
  end

  // core ready as seen by software
  logic core_ready_apb;

  cdc_sync #(
    .STAGES (2)
  ) u_core_ready_sync (
    .clk      (apb_clk),
    .reset    (apb_reset),
    .data_in  (core_ready),
    .data_out (core_ready_apb)
  );

  assign apb_core_ready  = core_ready_apb & loop_seen & ~apb_core_reset;
  assign cfg_taken       = capture;
  assign apb_counts_load = capture;
  assign apb_counts      = snapshot;

endmodule

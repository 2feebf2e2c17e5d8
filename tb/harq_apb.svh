// ============================================================================
// harq_apb.svh : APB3 master and register checks
// ============================================================================

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_ROT_BASE   = 12'h004;
  localparam logic [11:0] REG_ROT_STEP   = 12'h008;
  localparam logic [11:0] REG_RX_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_TX_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_COUNTERS   = 12'h020;
  localparam logic [31:0] BLOCK_ID       = 32'h4841_5251;

  // APB-side copy of the registers
  logic [31:0] apb_rot_base   = 32'h0000_0000;
  logic [31:0] apb_rot_step   = 32'h0000_0000;
  logic [31:0] apb_rx_timeout = 32'h0000_0400;
  logic [31:0] apb_tx_timeout = 32'h0000_0400;
  logic [31:0] apb_irq_enable = 32'h0000_0000;
  bit          apb_fresh      = 0;
  bit          apb_busy       = 0;
  bit          apb_background = 0;
  int          apb_reset_edges = 0;

  // ==========================================================================
  // Bus access
  // ==========================================================================
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    while (apb_busy) @(posedge apb_clk);
    apb_busy = 1;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (!apb_pready) fail($sformatf("apb_pready low in the access phase at %03h", address));
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 0;
  endtask

  function automatic void apb_note_write(logic [11:0] address, logic [31:0] data);
    case ({address[11:2], 2'b00})
      REG_ROT_BASE : begin
        apb_rot_base = data & 32'h3F3F_3F3F;
        apb_fresh    = 1;
      end
      REG_ROT_STEP : begin
        apb_rot_step = data & 32'h0000_003F;
        apb_fresh    = 1;
      end
      REG_RX_TIMEOUT : begin
        apb_rx_timeout = data & 32'h0000_FFFF;
        apb_fresh      = 1;
      end
      REG_TX_TIMEOUT : begin
        apb_tx_timeout = data & 32'h0000_FFFF;
        apb_fresh      = 1;
      end
      REG_IRQ_ENABLE : apb_irq_enable = data & 32'h0000_003F;
      default        : ;
    endcase
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(1'b1, address, data, ignored, error);
    if (error) fail($sformatf("APB write to %03h ended with pslverr", address));
    apb_note_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("APB read of %03h ended with pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, string what);
    logic [31:0] data;
    bit          error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("%s: %s of %03h ended without pslverr", what, write ? "write" : "read", address));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================
  function automatic void apb_model_reset();
    apb_rot_base   = 32'h0000_0000;
    apb_rot_step   = 32'h0000_0000;
    apb_rx_timeout = 32'h0000_0400;
    apb_tx_timeout = 32'h0000_0400;
    apb_irq_enable = 32'h0000_0000;
    apb_fresh      = 0;
    for (int i = 0; i < 6; i++) count_unsure[i] = 1;
  endfunction

  function automatic void shadow_from_apb();
    shadow_base[0]    = apb_rot_base[5:0];
    shadow_base[1]    = apb_rot_base[13:8];
    shadow_base[2]    = apb_rot_base[21:16];
    shadow_base[3]    = apb_rot_base[29:24];
    shadow_step       = apb_rot_step[5:0];
    shadow_rx_timeout = apb_rx_timeout[15:0];
    shadow_tx_timeout = apb_tx_timeout[15:0];
  endfunction

  task automatic program_config(logic [31:0] base, logic [31:0] step, int rx_timeout, int tx_timeout);
    note($sformatf("configuration ROT_BASE %08h ROT_STEP %0d RX_TIMEOUT %0d TX_TIMEOUT %0d", base, step, rx_timeout, tx_timeout));
    apb_write(REG_ROT_BASE, base);
    apb_write(REG_ROT_STEP, step);
    apb_write(REG_RX_TIMEOUT, rx_timeout);
    apb_write(REG_TX_TIMEOUT, tx_timeout);
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[0]) break;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: STATUS.CORE_READY still 0 after 20 us", what));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Counters and interrupt
  // ==========================================================================
  task automatic check_interrupts(string what);
    logic [31:0] status;
    logic [31:0] after;
    int          read_cycle;
    read_cycle = cycle;
    apb_read(REG_IRQ_STATUS, status);
    for (int i = 0; i < 6; i++) begin
      if (!count_unsure[i] && status[i] != count_moved[i]) begin
        fail($sformatf("%s: IRQ_STATUS bit %0d (%s) is %0d, expected %0d", what, i, counter_name(i), status[i], count_moved[i]));
      end
    end
    if (status[31:6] != 0) fail($sformatf("%s: IRQ_STATUS unused bits read %08h", what, status));
    repeat (3) @(posedge apb_clk);
    if (apb_irq != ((status[5:0] & apb_irq_enable[5:0]) != 0)) begin
      fail($sformatf("%s: apb_irq is %0d with IRQ_STATUS %02h and IRQ_ENABLE %02h", what, apb_irq, status[5:0], apb_irq_enable[5:0]));
    end
    apb_write(REG_IRQ_STATUS, status);
    apb_read(REG_IRQ_STATUS, after);
    if ((after & status) != 0) fail($sformatf("%s: IRQ_STATUS bits %02h survive their W1C write", what, after & status));
    repeat (3) @(posedge apb_clk);
    if (apb_irq != ((after[5:0] & apb_irq_enable[5:0]) != 0)) fail($sformatf("%s: apb_irq did not follow the W1C write", what));
    // A counter that moves during the check may set its bit before or after the W1C write.
    for (int i = 0; i < 6; i++) begin
      count_unsure[i] = count_moved[i] && count_moved_at[i] >= read_cycle;
      count_moved[i]  = count_unsure[i];
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] value [6];
    bit          error;
    bit          matched;
    realtime     start;
    start = $realtime;
    do begin
      matched = 1;
      for (int i = 0; i < 6; i++) begin
        apb_access(1'b0, REG_COUNTERS + 12'(4 * i), 32'h0, value[i], error);
        if (error) fail($sformatf("%s: read of %s ended with pslverr", what, counter_name(i)));
        if (value[i] < count_value[i] || value[i] > count_value[i] + count_slack[i]) matched = 0;
      end
      if (!matched) #(200.0);
    end while (!matched && $realtime - start < 4000.0);
    for (int i = 0; i < 6; i++) begin
      if (value[i] < count_value[i] || value[i] > count_value[i] + count_slack[i]) begin
        fail($sformatf("%s: %s reads %0d, expected %0d%s", what, counter_name(i), value[i], count_value[i],
                       count_slack[i] != 0 ? $sformatf(" to %0d", count_value[i] + count_slack[i]) : ""));
      end else begin
        count_value[i] = value[i];
        count_slack[i] = 0;
      end
    end
    check_interrupts(what);
  endtask

  // Back-to-back reads from the first cycle after an APB reset. Before the loop can end, the
  // released domain must see the request rise and fall through its two stages, so its first
  // two answered reads of STATUS are before CORE_READY. The counter copies read once
  // CORE_READY is 1 must come from that loop, so they match without a retry.
  int readout_answers = NONE;

  task automatic apb_reset_readout(string what, bit counters);
    logic [31:0] data;
    bit          error;
    int          answered;
    realtime     start;
    answered = 0;
    start    = $realtime;
    forever begin
      apb_access(1'b0, REG_STATUS, 32'h0, data, error);
      if (!error) begin
        answered++;
        if (data[0]) break;
      end
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: STATUS.CORE_READY still 0 after 20 us", what));
        return;
      end
    end
    readout_answers = answered;
    if (answered <= 2) fail($sformatf("%s: CORE_READY reads 1 in answered access %0d after an APB reset", what, answered));
    if (!counters) return;
    for (int i = 0; i < 6; i++) begin
      apb_access(1'b0, REG_COUNTERS + 12'(4 * i), 32'h0, data, error);
      if (error) begin
        fail($sformatf("%s: read of %s right after CORE_READY ended with pslverr", what, counter_name(i)));
      end else if (data < count_value[i] || data > count_value[i] + count_slack[i]) begin
        fail($sformatf("%s: %s reads %0d right after CORE_READY, expected %0d", what, counter_name(i), data, count_value[i]));
      end
    end
  endtask

  // reads in the background for bus activity, with the core ready
  task automatic apb_background_reads();
    logic [31:0] data;
    bit          error;
    logic [11:0] address;
    while (apb_background) begin
      address = 12'(4 * random_range(0, 13));
      apb_access(1'b0, address, 32'h0, data, error);
      if (error) fail($sformatf("background read of %03h ended with pslverr", address));
      case (address)
        REG_ID       : if (data != BLOCK_ID) fail($sformatf("ID reads %08h", data));
        REG_ROT_BASE : if (data != apb_rot_base) fail($sformatf("ROT_BASE reads %08h, expected %08h", data, apb_rot_base));
        REG_ROT_STEP : if (data != apb_rot_step) fail($sformatf("ROT_STEP reads %08h, expected %08h", data, apb_rot_step));
        default      : ;
      endcase
      repeat (random_range(1, 6)) @(posedge apb_clk);
    end
  endtask

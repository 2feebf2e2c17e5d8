// ============================================================================
// soft_buffer.sv : six soft-buffer macros with per-macro addresses
// ============================================================================

module soft_buffer (
  input  logic         clk,
  input  logic         reset,

  // read port requests
  input  logic         combine_read,
  input  logic [6:0]   combine_address,
  input  logic         replay_read,
  input  logic [6:0]   replay_address,
  output logic [383:0] read_data,

  // write port, add stage
  input  logic         add_valid,
  input  logic [6:0]   add_address,
  input  logic [383:0] write_data
);

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Every macro has its own address and enable registers, so each address
  // bit fans out to one macro. The keep attribute stops synthesis from
  // merging the copies.
  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    logic       read_enable;
    logic [6:0] read_address;
    logic       write_enable;
    logic [6:0] write_address;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        read_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        read_enable  <= combine_read | replay_read;
        write_enable <= add_valid;
      end
    end

    // combine read has the port
    (* keep *) always_ff @(posedge clk) begin
      read_address  <= combine_read ? combine_address : replay_address;
      write_address <= add_address;
    end

    sram_2p #(
      .DEPTH (128)
    ) u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*macro +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*macro +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // one read per cycle
  assert property (@(posedge clk) disable iff (reset) !(combine_read && replay_read));

endmodule

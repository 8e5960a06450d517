// ============================================================================
// tfu_top_reset.sv  Reset synchronizers and core reset distribution
// ============================================================================

module tfu_top_reset (
  input  logic core_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  output logic slice_rst_n,
  output logic core_rst,
  output logic reg_rst,
  output logic reg_rst_core
);

  logic core_rst_sync_n;
  logic slice_rst_n_q;
  logic core_rst_q;
  logic reg_rst_sync_n;
  logic reg_rst_core_sync_n;

  // Core reset
  tfu_sync u_core_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_sync_n)
  );

  // The slices register their reset once more, so the top takes one local
  // flop after the distribution flop and leaves reset in the same cycle.
  always_ff @(posedge core_clk) begin
    slice_rst_n_q <= core_rst_sync_n;
    core_rst_q    <= !slice_rst_n_q;
  end

  // Register reset, in both domains
  tfu_sync u_reg_sync (
    .clk      (reg_clk),
    .async_in (reg_rst_n),
    .sync_out (reg_rst_sync_n)
  );

  tfu_sync u_reg_core_sync (
    .clk      (core_clk),
    .async_in (reg_rst_n),
    .sync_out (reg_rst_core_sync_n)
  );

  assign slice_rst_n  = slice_rst_n_q;
  assign core_rst     = core_rst_q;
  assign reg_rst      = !reg_rst_sync_n;
  assign reg_rst_core = !reg_rst_core_sync_n;

endmodule

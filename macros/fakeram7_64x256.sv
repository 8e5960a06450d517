// ============================================================================
// fakeram7_64x256.sv  Behavioral model of the macro pins
// ============================================================================

module fakeram7_64x256 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [5:0]       addr_in,
  input  logic [255:0]      wd_in,
  output logic [255:0]      rd_out
);

  logic [255:0] mem [64];

  // A read during a write returns the old word. The output is unknown
  // after a cycle without enable, as in the macro's datasheet model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

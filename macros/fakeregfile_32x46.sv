// ============================================================================
// fakeregfile_32x46.sv  Behavioral model of the macro pins
// ============================================================================

module fakeregfile_32x46 (
  input  logic             rclk,
  input  logic             ren_in,
  input  logic [4:0]       raddr_in,
  output logic [45:0]      rdata_out,
  input  logic             wclk,
  input  logic             wen_in,
  input  logic [4:0]       waddr_in,
  input  logic [45:0]      wmask_in,
  input  logic [45:0]      wdata_in
);

  logic [45:0] mem [32];

  // A read of the word being written returns the old word
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

  always_ff @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule

// ============================================================================
// tfu_lerp.sv  Weighted blend of two 16-bit values
// ============================================================================

module tfu_lerp (
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [7:0]  weight,
  output logic [15:0] result
);

  // a + floor((b - a) w / 256) written as one sum that stays positive
  assign result = 16'(({a, 8'd0} + 24'(b) * 24'(weight) - 24'(a) * 24'(weight)) >> 8);

endmodule

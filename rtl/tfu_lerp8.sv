// ============================================================================
// tfu_lerp8.sv  Weighted blend of two expanded 8-bit channels
// ============================================================================

module tfu_lerp8 (
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  input  logic [7:0]  weight,
  output logic [15:0] result
);

  // With a = 257 ca and b = 257 cb, the blend is floor(257 s / 256) for
  // s = 256 ca + (cb - ca) w, which is s + (s >> 8).
  logic [15:0] sum;

  assign sum    = 16'({a, 8'd0} + 17'(b) * 17'(weight) - 17'(a) * 17'(weight));
  assign result = sum + 16'(sum[15:8]);

endmodule

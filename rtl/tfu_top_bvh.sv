// ============================================================================
// tfu_top_bvh.sv  Two-stage BVH node pass-through
// ============================================================================

module tfu_top_bvh (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         bvh_in_valid,
  input  logic [575:0] bvh_in_data,
  output logic         bvh_out_valid,
  output logic [575:0] bvh_out_data
);

  logic         stage1_valid_q;
  logic [575:0] stage1_data_q;
  logic         stage2_valid_q;
  logic [575:0] stage2_data_q;
  logic         stage1_clk;
  logic         stage2_clk;

  // The valid flops have no reset and no gate, so a node is never repeated
  // and the bus keeps moving through either reset.
  always_ff @(posedge clk) begin
    stage1_valid_q <= bvh_in_valid;
    stage2_valid_q <= stage1_valid_q;
  end

  // Stage 1
  tfu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (bvh_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk)
    stage1_data_q <= bvh_in_data;

  // Stage 2
  tfu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk)
    stage2_data_q <= stage1_data_q;

  assign bvh_out_valid = stage2_valid_q;
  assign bvh_out_data  = stage2_data_q;

endmodule

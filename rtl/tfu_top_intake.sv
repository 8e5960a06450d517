// ============================================================================
// tfu_top_intake.sv  Hit intake, descriptor read and slice hit word
// ============================================================================

module tfu_top_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         check_off,
  input  logic         scan_en,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [191:0] hit_data,

  input  logic         intake_open,
  input  logic [7:0]   lod_bias,
  output logic         hit_accepted,
  output logic         intake_empty,

  input  logic         ram_request,
  input  logic         ram_request_next,
  input  logic         ram_write,
  input  logic [7:0]   ram_index,
  input  logic [127:0] ram_write_data,
  output logic [127:0] descriptor,

  input  logic         slice_available,
  input  logic         slice_available_next,
  input  logic [1:0]   slice_choice,
  output logic         reserve,

  output logic         word_valid,
  output logic [1:0]   word_slice,
  output logic [255:0] word_data
);

  logic         hit_ready_q;
  logic         s0_valid_q;
  logic [191:0] s0_data_q;
  logic [7:0]   s0_bias_q;
  logic         s1_valid_q;
  logic [1:0]   s1_slice_q;
  logic [191:0] s1_data_q;
  logic [7:0]   s1_bias_q;
  logic         s2_valid_q;
  logic [1:0]   s2_slice_q;
  logic [191:0] s2_data_q;
  logic [7:0]   s2_bias_q;
  logic         ram_read_q;
  logic [127:0] ram_read_data;
  logic [127:0] descriptor_q;

  logic         hit_take;
  logic         s0_advance;
  logic         s0_valid_d;
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic         s0_clk;
  logic         s1_clk;
  logic         s2_clk;
  logic         descriptor_clk;

  // Hit register
  // hit_ready is raised only when s0 will be empty or moving at the next
  // edge. Next-cycle credits and RAM use are known, so no skid entry is
  // needed. A hit leaves s0 with a slice credit reserved, so s1, s2 and the
  // distribution register never stall.
  assign hit_take   = hit_valid && hit_ready_q;
  assign s0_advance = s0_valid_q && slice_available && !ram_request;
  assign s0_valid_d = hit_take || (s0_valid_q && !s0_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_ready_q <= 1'b0;
      s0_valid_q  <= 1'b0;
      s1_valid_q  <= 1'b0;
      s2_valid_q  <= 1'b0;
      ram_read_q  <= 1'b0;
    end else begin
      hit_ready_q <= intake_open && (!s0_valid_d || (slice_available_next && !ram_request_next));
      s0_valid_q  <= s0_valid_d;
      s1_valid_q  <= s0_advance;
      s2_valid_q  <= s1_valid_q;
      ram_read_q  <= ram_enable && !(ram_request && ram_write);
    end
  end

  tfu_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (hit_take),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  // The register bias is taken with the hit, because a hit accepted before a
  // LOD_BIAS write can still wait in these stages when the write lands.
  always_ff @(posedge s0_clk) begin
    s0_data_q <= hit_data;
    s0_bias_q <= lod_bias;
  end

  // Descriptor read
  // The register block takes the RAM for one cycle, and s0 waits.
  assign ram_enable  = ram_request || s0_advance;
  assign ram_address = ram_request ? ram_index : s0_data_q[39:32];

  tfu_ram_256x128 u_descriptor_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_request && ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  tfu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_advance),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_slice_q <= slice_choice;
    s1_data_q  <= s0_data_q;
    s1_bias_q  <= s0_bias_q;
  end

  tfu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (ram_read_q),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk)
    descriptor_q <= ram_read_data;

  tfu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_slice_q <= s1_slice_q;
    s2_data_q  <= s1_data_q;
    s2_bias_q  <= s1_bias_q;
  end

  // Slice hit word
  logic signed [9:0] hit_bias;
  logic signed [9:0] descriptor_bias;
  logic signed [9:0] register_bias;
  logic signed [9:0] bias_sum;

  assign hit_bias        = 10'(signed'(s2_data_q[191:184]));
  assign descriptor_bias = 10'(signed'(descriptor_q[69:62]));
  assign register_bias   = 10'(signed'(s2_bias_q));
  assign bias_sum        = hit_bias + descriptor_bias + register_bias;

  assign word_data = {
    descriptor_q[61],
    descriptor_q[60],
    descriptor_q[59:56],
    descriptor_q[55:52],
    descriptor_q[51:48],
    descriptor_q[47:0],
    bias_sum,
    s2_data_q[183:0]
  };

  assign word_valid   = s2_valid_q;
  assign word_slice   = s2_slice_q;
  assign hit_ready    = hit_ready_q;
  assign hit_accepted = hit_take;
  assign reserve      = s0_advance;
  assign descriptor   = descriptor_q;
  assign intake_empty = !hit_ready_q && !s0_valid_q && !s1_valid_q && !s2_valid_q;

  // Intake checks
  intake_s0_room: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                   hit_take |-> !s0_valid_q || s0_advance);
  intake_credit:  assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                   s0_advance |-> slice_available);

endmodule

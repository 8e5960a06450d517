// ============================================================================
// tfu_filter.sv  Bilinear tap filter and trilinear blend
// ============================================================================

module tfu_filter #(
  parameter int FILTER_CHANNELS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [31:0]  tap_texel00,
  input  logic [31:0]  tap_texel10,
  input  logic [31:0]  tap_texel01,
  input  logic [31:0]  tap_texel11,
  input  logic [7:0]   tap_fx,
  input  logic [7:0]   tap_fy,
  input  logic [7:0]   tap_frac,
  input  logic [1:0]   tap_kind,
  input  logic [31:0]  tap_ray,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data
);

  localparam int LANES  = FILTER_CHANNELS;
  localparam int PHASES = (4 + LANES - 1) / LANES;

  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  logic        s0_valid;
  logic        s0_phase;
  logic        s0_last;
  logic        s1_valid;
  logic        s2_valid;
  logic        s1_ready;
  logic        s2_ready;
  logic        s3_ready;
  logic        s0_load;
  logic        s1_load;
  logic        s2_load;
  logic [1:0]  s2_kind;
  logic        s2_last;
  logic        held_write;
  logic        result_write;

  assign s0_last      = PHASES == 1 || s0_phase;
  assign s3_ready     = s2_kind == KIND_FIRST || !res_valid || res_ready;
  assign s2_ready     = !s2_valid || s3_ready;
  assign s1_ready     = !s1_valid || s2_ready;
  assign tap_ready    = !rst && (!s0_valid || (s0_last && s1_ready));
  assign s0_load      = tap_valid && tap_ready;
  assign s1_load      = s0_valid && s1_ready;
  assign s2_load      = s1_valid && s2_ready;
  assign held_write   = s2_valid && s2_kind == KIND_FIRST;
  assign result_write = s2_valid && s3_ready && s2_kind != KIND_FIRST;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid  <= 1'b0;
      s0_phase  <= 1'b0;
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (tap_ready) begin
        s0_valid <= tap_valid;
      end
      if (s1_load) begin
        s0_phase <= !s0_last;
      end
      if (s1_ready) begin
        s1_valid <= s0_valid;
      end
      if (s2_ready) begin
        s2_valid <= s1_valid;
      end
      if (result_write && s2_last) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  logic s0_clk;
  logic s1_clk;
  logic s2_clk;
  logic held_clk;
  logic result_clk;

  tfu_clock_gate u_s0_gate     (.clk(clk), .enable(s0_load),      .test_enable(scan_en), .gated_clk(s0_clk));
  tfu_clock_gate u_s1_gate     (.clk(clk), .enable(s1_load),      .test_enable(scan_en), .gated_clk(s1_clk));
  tfu_clock_gate u_s2_gate     (.clk(clk), .enable(s2_load),      .test_enable(scan_en), .gated_clk(s2_clk));
  tfu_clock_gate u_held_gate   (.clk(clk), .enable(held_write),   .test_enable(scan_en), .gated_clk(held_clk));
  tfu_clock_gate u_result_gate (.clk(clk), .enable(result_write), .test_enable(scan_en), .gated_clk(result_clk));

  // --------------------------------------------------------------------------
  // Stage 0  tap capture
  // --------------------------------------------------------------------------

  logic [31:0] s0_texel00;
  logic [31:0] s0_texel10;
  logic [31:0] s0_texel01;
  logic [31:0] s0_texel11;
  logic [7:0]  s0_fx;
  logic [7:0]  s0_fy;
  logic [7:0]  s0_frac;
  logic [1:0]  s0_kind;
  logic [31:0] s0_ray;

  always_ff @(posedge s0_clk) begin
    s0_texel00 <= tap_texel00;
    s0_texel10 <= tap_texel10;
    s0_texel01 <= tap_texel01;
    s0_texel11 <= tap_texel11;
    s0_fx      <= tap_fx;
    s0_fy      <= tap_fy;
    s0_frac    <= tap_frac;
    s0_kind    <= tap_kind;
    s0_ray     <= tap_ray;
  end

  // --------------------------------------------------------------------------
  // Stage 1  horizontal lerps
  // --------------------------------------------------------------------------

  logic [LANES-1:0][7:0]  lane_c00;
  logic [LANES-1:0][7:0]  lane_c10;
  logic [LANES-1:0][7:0]  lane_c01;
  logic [LANES-1:0][7:0]  lane_c11;
  logic [LANES-1:0][15:0] top;
  logic [LANES-1:0][15:0] bottom;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int channel;
      channel = (PHASES == 1 || !s0_phase) ? lane : lane + LANES;
      if (channel < 4) begin
        lane_c00[lane] = s0_texel00[8*channel +: 8];
        lane_c10[lane] = s0_texel10[8*channel +: 8];
        lane_c01[lane] = s0_texel01[8*channel +: 8];
        lane_c11[lane] = s0_texel11[8*channel +: 8];
      end else begin
        lane_c00[lane] = 8'd0;
        lane_c10[lane] = 8'd0;
        lane_c01[lane] = 8'd0;
        lane_c11[lane] = 8'd0;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_horizontal
    tfu_lerp8 u_top (
      .a      (lane_c00[lane]),
      .b      (lane_c10[lane]),
      .weight (s0_fx),
      .result (top[lane])
    );

    tfu_lerp8 u_bottom (
      .a      (lane_c01[lane]),
      .b      (lane_c11[lane]),
      .weight (s0_fx),
      .result (bottom[lane])
    );
  end

  logic [LANES-1:0][15:0] s1_top;
  logic [LANES-1:0][15:0] s1_bottom;
  logic [7:0]             s1_fy;
  logic [7:0]             s1_frac;
  logic [1:0]             s1_kind;
  logic [31:0]            s1_ray;
  logic                   s1_phase;
  logic                   s1_last;

  always_ff @(posedge s1_clk) begin
    s1_top    <= top;
    s1_bottom <= bottom;
    s1_fy     <= s0_fy;
    s1_frac   <= s0_frac;
    s1_kind   <= s0_kind;
    s1_ray    <= s0_ray;
    s1_phase  <= s0_phase;
    s1_last   <= s0_last;
  end

  // --------------------------------------------------------------------------
  // Stage 2  vertical lerp
  // --------------------------------------------------------------------------

  logic [LANES-1:0][15:0] tap_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vertical
    tfu_lerp u_vertical (
      .a      (s1_top[lane]),
      .b      (s1_bottom[lane]),
      .weight (s1_fy),
      .result (tap_value[lane])
    );
  end

  logic [LANES-1:0][15:0] s2_value;
  logic [LANES-1:0][15:0] s2_held;
  logic [7:0]             s2_frac;
  logic [31:0]            s2_ray;
  logic                   s2_phase;

  // The first-tap value of each lane is picked up on the way into stage 2.
  // A first tap that leaves stage 2 in the same cycle is forwarded, because
  // its channels reach the held register only at that edge.
  logic [3:0][15:0]       held;
  logic [LANES-1:0][15:0] lane_held;
  logic [LANES-1:0][2:0]  lane_channel;
  logic                   held_forward;

  assign held_forward = held_write && (PHASES == 1 || s2_phase == s1_phase);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] read_channel;
      lane_channel[lane] = 3'((PHASES == 1 || !s2_phase) ? lane : lane + LANES);
      read_channel       = 2'((PHASES == 1 || !s1_phase) ? lane : lane + LANES);
      if (held_forward) begin
        lane_held[lane] = s2_value[lane];
      end else begin
        lane_held[lane] = held[read_channel];
      end
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_value <= tap_value;
    s2_held  <= lane_held;
    s2_frac  <= s1_frac;
    s2_kind  <= s1_kind;
    s2_ray   <= s1_ray;
    s2_phase <= s1_phase;
    s2_last  <= s1_last;
  end

  // --------------------------------------------------------------------------
  // Stage 3  level blend and result
  // --------------------------------------------------------------------------

  logic [LANES-1:0][15:0] blend;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_blend
    tfu_lerp u_blend (
      .a      (s2_held[lane]),
      .b      (s2_value[lane]),
      .weight (s2_frac),
      .result (blend[lane])
    );
  end

  always_ff @(posedge held_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_channel[lane] < 3'd4) begin
        held[lane_channel[lane][1:0]] <= s2_value[lane];
      end
    end
  end

  // Channel fields are written at constant offsets. A variable base on the
  // left-hand side becomes a shift with a negative base in the word-level
  // netlist, which Verilator evaluates wrongly (results with zero channels).
  always_ff @(posedge result_clk) begin
    res_data[31:0] <= s2_ray;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (lane_channel[lane] == 3'(channel)) begin
          res_data[32 + 16*channel +: 16] <= (s2_kind == KIND_SECOND) ? blend[lane] : s2_value[lane];
        end
      end
    end
  end

endmodule

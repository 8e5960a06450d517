// ============================================================================
// tfu_lod.sv  Level-of-detail pipeline, five stages
// ============================================================================

module tfu_lod #(
  parameter int PASS_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_clear,
  input  logic [7:0]            in_distance_exp,
  input  logic [9:0]            in_distance_man,
  input  logic [4:0]            in_width_exp,
  input  logic [9:0]            in_width_man,
  input  logic [4:0]            in_spread_exp,
  input  logic [9:0]            in_spread_man,
  input  logic [4:0]            in_cosine_exp,
  input  logic [5:0]            in_cosine_index,
  input  logic [15:0]           in_triangle,
  input  logic [9:0]            in_bias,
  input  logic [3:0]            in_log_width,
  input  logic [3:0]            in_log_height,
  input  logic [3:0]            in_max_level,
  input  logic [PASS_WIDTH-1:0] in_pass,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_clear,
  output logic [3:0]            out_level,
  output logic [7:0]            out_fraction,
  output logic [PASS_WIDTH-1:0] out_pass
);

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  logic [5:1] stage_valid;
  logic [6:1] stage_ready;
  logic [5:1] stage_load;

  assign stage_ready[6] = out_ready;

  for (genvar i = 1; i <= 5; i++) begin : g_ready
    assign stage_ready[i] = !stage_valid[i] || stage_ready[i+1];
  end

  always_comb begin
    stage_load[1] = in_valid && in_ready;
    for (int i = 2; i <= 5; i++) begin
      stage_load[i] = stage_valid[i-1] && stage_ready[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      if (stage_ready[1]) begin
        stage_valid[1] <= in_valid;
      end
      for (int i = 2; i <= 5; i++) begin
        if (stage_ready[i]) begin
          stage_valid[i] <= stage_valid[i-1];
        end
      end
    end
  end

  assign in_ready  = stage_ready[1] && !rst;
  assign out_valid = stage_valid[5];

  logic [5:1] stage_clk;

  for (genvar i = 1; i <= 5; i++) begin : g_gate
    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1  operand decode
  // --------------------------------------------------------------------------

  logic [7:0]  cosine_table;

  tfu_log2_table u_cosine_table (
    .index (in_cosine_index),
    .value (cosine_table)
  );

  logic                  s1_clear;
  logic                  s1_dist_zero;
  logic                  s1_dist_inf;
  logic signed [9:0]     s1_dist_exp;
  logic [9:0]            s1_dist_man;
  logic                  s1_spread_zero;
  logic                  s1_spread_inf;
  logic signed [9:0]     s1_spread_exp;
  logic [9:0]            s1_spread_man;
  logic                  s1_width_zero;
  logic                  s1_width_inf;
  logic signed [9:0]     s1_width_exp;
  logic [9:0]            s1_width_man;
  logic                  s1_cos_zero;
  logic                  s1_cos_inf;
  logic signed [18:0]    s1_cos_log;
  logic signed [15:0]    s1_triangle;
  logic [9:0]            s1_bias;
  logic [4:0]            s1_area;
  logic [3:0]            s1_max_level;
  logic [PASS_WIDTH-1:0] s1_pass;

  always_ff @(posedge stage_clk[1]) begin
    s1_clear       <= in_clear;
    s1_dist_zero   <= in_distance_exp == 8'd0;
    s1_dist_inf    <= &in_distance_exp;
    s1_dist_exp    <= signed'({2'b00, in_distance_exp}) - 10'sd127;
    s1_dist_man    <= in_distance_man;
    s1_spread_zero <= in_spread_exp == 5'd0;
    s1_spread_inf  <= &in_spread_exp;
    s1_spread_exp  <= signed'({5'b00000, in_spread_exp}) - 10'sd15;
    s1_spread_man  <= in_spread_man;
    s1_width_zero  <= in_width_exp == 5'd0;
    s1_width_inf   <= &in_width_exp;
    s1_width_exp   <= signed'({5'b00000, in_width_exp}) - 10'sd15;
    s1_width_man   <= in_width_man;
    s1_cos_zero    <= in_cosine_exp == 5'd0;
    s1_cos_inf     <= &in_cosine_exp;
    s1_cos_log     <= {signed'({6'b000000, in_cosine_exp}) - 11'sd15, cosine_table};
    s1_triangle    <= in_triangle;
    s1_bias        <= in_bias;
    s1_area        <= {1'b0, in_log_width} + {1'b0, in_log_height};
    s1_max_level   <= in_max_level;
    s1_pass        <= in_pass;
  end

  // --------------------------------------------------------------------------
  // Stage 2  distance x spread, constant terms
  // --------------------------------------------------------------------------

  logic                  s2_clear;
  logic [11:0]           s2_product;
  logic signed [9:0]     s2_exp_sum;
  logic signed [10:0]    s2_exp_gap;
  logic                  s2_product_zero;
  logic                  s2_product_inf;
  logic                  s2_width_zero;
  logic                  s2_width_inf;
  logic signed [9:0]     s2_width_exp;
  logic [9:0]            s2_width_man;
  logic                  s2_cos_zero;
  logic                  s2_cos_inf;
  logic signed [18:0]    s2_cos_log;
  logic signed [18:0]    s2_partial;
  logic [3:0]            s2_max_level;
  logic [PASS_WIDTH-1:0] s2_pass;

  logic                  product_zero;
  logic signed [9:0]     exp_sum;

  assign product_zero = s1_dist_zero || s1_spread_zero;
  assign exp_sum      = s1_dist_exp + s1_spread_exp;

  always_ff @(posedge stage_clk[2]) begin
    s2_clear        <= s1_clear;
    s2_product      <= 12'((22'({1'b1, s1_dist_man}) * 22'({1'b1, s1_spread_man})) >> 10);
    s2_exp_sum      <= exp_sum;
    s2_exp_gap      <= 11'(exp_sum) - 11'(s1_width_exp);
    s2_product_zero <= product_zero;
    s2_product_inf  <= !product_zero && (s1_dist_inf || s1_spread_inf);
    s2_width_zero   <= s1_width_zero;
    s2_width_inf    <= s1_width_inf;
    s2_width_exp    <= s1_width_exp;
    s2_width_man    <= s1_width_man;
    s2_cos_zero     <= s1_cos_zero;
    s2_cos_inf      <= s1_cos_inf;
    s2_cos_log      <= s1_cos_log;
    s2_partial      <= 19'(s1_triangle) + 19'(signed'({s1_bias, 4'd0})) + 19'({s1_area, 7'd0});
    s2_max_level    <= s1_max_level;
    s2_pass         <= s1_pass;
  end

  // --------------------------------------------------------------------------
  // Stage 3  normalize product, order the addends
  // --------------------------------------------------------------------------

  logic                  s3_clear;
  logic [10:0]           s3_big_man;
  logic signed [9:0]     s3_big_exp;
  logic [10:0]           s3_small_man;
  logic [3:0]            s3_shift;
  logic                  s3_small_kill;
  logic                  s3_take_max;
  logic                  s3_take_zero;
  logic signed [18:0]    s3_constant;
  logic signed [18:0]    s3_constant_over;
  logic [3:0]            s3_max_level;
  logic [PASS_WIDTH-1:0] s3_pass;

  logic                  product_carry;
  logic [10:0]           product_man;
  logic signed [9:0]     product_exp;
  logic signed [10:0]    gap_up;
  logic signed [10:0]    gap_down;
  logic                  take_product;
  logic [10:0]           gap_abs;
  logic                  sum_inf;

  assign product_carry = s2_product[11];
  assign product_man   = product_carry ? s2_product[11:1] : s2_product[10:0];
  assign product_exp   = s2_exp_sum + 10'(product_carry);

  // Both signs of the exponent gap are formed in parallel to keep the
  // increment off the select path.
  assign gap_up        = s2_exp_gap + 11'(product_carry);
  assign gap_down      = ~s2_exp_gap + 11'(!product_carry);
  assign take_product  = s2_width_zero || (!s2_product_zero && !gap_up[10]);
  assign gap_abs       = take_product ? gap_up : gap_down;
  assign sum_inf       = s2_width_inf || s2_product_inf;

  always_ff @(posedge stage_clk[3]) begin
    s3_clear         <= s2_clear;
    s3_big_man       <= take_product ? product_man : {1'b1, s2_width_man};
    s3_big_exp       <= take_product ? product_exp : s2_width_exp;
    s3_small_man     <= take_product ? {1'b1, s2_width_man} : product_man;
    s3_shift         <= (gap_abs > 11'd11) ? 4'd11 : gap_abs[3:0];
    s3_small_kill    <= s2_width_zero || s2_product_zero;
    s3_take_max      <= s2_cos_zero || sum_inf;
    s3_take_zero     <= (s2_width_zero && s2_product_zero) || s2_cos_inf;
    s3_constant      <= s2_partial - s2_cos_log;
    s3_constant_over <= s2_partial - s2_cos_log - 19'({s2_max_level, 8'd0}) - 19'sd1;
    s3_max_level     <= s2_max_level;
    s3_pass          <= s2_pass;
  end

  // --------------------------------------------------------------------------
  // Stage 4  cone width sum
  // --------------------------------------------------------------------------

  // The exponent joins the constant terms here, and the table of the sum is
  // read in stage 5, because the table after the sum does not fit one stage.
  logic                  s4_clear;
  logic                  s4_carry;
  logic [5:0]            s4_index;
  logic                  s4_take_max;
  logic                  s4_take_zero;
  logic signed [18:0]    s4_constant;
  logic signed [18:0]    s4_constant_over;
  logic [3:0]            s4_max_level;
  logic [PASS_WIDTH-1:0] s4_pass;

  logic [10:0]           aligned;
  logic [7:0]            width_sum;
  logic signed [18:0]    exp_term;

  assign aligned   = s3_small_kill ? 11'd0 : (s3_small_man >> s3_shift);
  assign width_sum = 8'(({1'b0, s3_big_man} + {1'b0, aligned}) >> 4);
  assign exp_term  = 19'(signed'({s3_big_exp, 8'd0}));

  always_ff @(posedge stage_clk[4]) begin
    s4_clear         <= s3_clear;
    s4_carry         <= width_sum[7];
    s4_index         <= width_sum[7] ? width_sum[6:1] : width_sum[5:0];
    s4_take_max      <= s3_take_max;
    s4_take_zero     <= s3_take_zero;
    s4_constant      <= s3_constant + exp_term;
    s4_constant_over <= s3_constant_over + exp_term;
    s4_max_level     <= s3_max_level;
    s4_pass          <= s3_pass;
  end

  // --------------------------------------------------------------------------
  // Stage 5  LOD sum, clamp, level and fraction
  // --------------------------------------------------------------------------

  logic                  s5_clear;
  logic [3:0]            s5_level;
  logic [7:0]            s5_fraction;
  logic [PASS_WIDTH-1:0] s5_pass;

  logic [7:0]            width_table;
  logic signed [18:0]    width_term;
  logic signed [18:0]    lod;
  logic signed [18:0]    lod_over;
  logic                  lod_under;
  logic                  lod_above;
  logic [3:0]            level;
  logic                  fraction_kill;

  tfu_log2_table u_width_table (
    .index (s4_index),
    .value (width_table)
  );

  assign width_term    = 19'({s4_carry, width_table});
  assign lod           = s4_constant + width_term;
  assign lod_over      = s4_constant_over + width_term;
  assign lod_under     = lod < 19'sd0;
  assign lod_above     = lod_over >= 19'sd0;
  assign fraction_kill = s4_take_max || s4_take_zero || lod_under || lod_above;

  always_comb begin
    if (s4_take_max) begin
      level = s4_max_level;
    end else if (s4_take_zero || lod_under) begin
      level = 4'd0;
    end else if (lod_above) begin
      level = s4_max_level;
    end else begin
      level = 4'(lod >>> 8);
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_clear    <= s4_clear;
    s5_level    <= level;
    s5_fraction <= fraction_kill ? 8'd0 : 8'(lod);
    s5_pass     <= s4_pass;
  end

  assign out_clear    = s5_clear;
  assign out_level    = s5_level;
  assign out_fraction = s5_fraction;
  assign out_pass     = s5_pass;

endmodule

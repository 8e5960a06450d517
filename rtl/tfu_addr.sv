// ============================================================================
// tfu_addr.sv  Tap footprint, tiles and bank mapping
// ============================================================================

module tfu_addr (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_clear,
  input  logic [3:0]        in_level,
  input  logic [1:0]        in_kind,
  input  logic [7:0]        in_fraction,
  input  logic [31:0]       in_ray,
  input  logic [7:0]        in_texture,
  input  logic [23:0]       in_u,
  input  logic [23:0]       in_v,
  input  logic [47:0]       in_base,
  input  logic [3:0]        in_log_width,
  input  logic [3:0]        in_log_height,
  input  logic [3:0]        in_size_x,
  input  logic [3:0]        in_size_y,
  input  logic              in_u_wrap,
  input  logic              in_v_wrap,

  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_clear,
  output logic [3:0]        out_level,
  output logic [1:0]        out_kind,
  output logic [7:0]        out_fraction,
  output logic [31:0]       out_ray,
  output logic [7:0]        out_texture,
  output logic [47:0]       out_line_base,
  output logic [3:0][25:0]  out_tiles,
  output logic [1:0]        out_last_index,
  output logic [7:0]        out_word,
  output logic [7:0]        out_bank_lookup,
  output logic              out_x0_odd,
  output logic              out_y0_odd,
  output logic              out_same_x,
  output logic              out_same_y,
  output logic [7:0]        out_fx,
  output logic [7:0]        out_fy
);

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  logic [3:1] stage_valid;
  logic [4:1] stage_ready;
  logic [3:1] stage_load;
  logic [3:1] stage_clk;

  assign stage_ready[4] = out_ready;

  for (genvar i = 1; i <= 3; i++) begin : g_ready
    assign stage_ready[i] = !stage_valid[i] || stage_ready[i+1];
  end

  always_comb begin
    stage_load[1] = in_valid && stage_ready[1];
    for (int i = 2; i <= 3; i++) begin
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
      for (int i = 2; i <= 3; i++) begin
        if (stage_ready[i]) begin
          stage_valid[i] <= stage_valid[i-1];
        end
      end
    end
  end

  assign in_ready  = stage_ready[1];
  assign out_valid = stage_valid[3];

  for (genvar i = 1; i <= 3; i++) begin : g_gate
    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1  scaled coordinates, level offset
  // --------------------------------------------------------------------------

  logic [27:0]        offset_bits;
  logic [3:0]         tail_start;
  logic [3:0]         tail_levels;
  logic signed [39:0] scaled_u;
  logic signed [39:0] scaled_v;

  assign scaled_u = 40'(signed'(in_u)) <<< in_size_x;
  assign scaled_v = 40'(signed'(in_v)) <<< in_size_y;

  // Every level below the current one adds a power of two. The exponent
  // falls by at least one per level until it reaches zero, so the nonzero
  // exponents are distinct and their terms are ORed. The levels of one tile
  // each add one.
  always_comb begin
    offset_bits = '0;
    for (int l = 0; l < 15; l++) begin
      logic [4:0] exponent;
      exponent = ((5'(in_log_width) > 5'(l + 2)) ? 5'(in_log_width) - 5'(l + 2) : 5'd0)
               + ((5'(in_log_height) > 5'(l + 2)) ? 5'(in_log_height) - 5'(l + 2) : 5'd0);
      if (4'(l) < in_level && exponent != 5'd0) begin
        offset_bits[exponent] = 1'b1;
      end
    end
  end

  always_comb begin
    if (in_log_width > in_log_height) begin
      tail_start = (in_log_width > 4'd2) ? in_log_width - 4'd2 : 4'd0;
    end else begin
      tail_start = (in_log_height > 4'd2) ? in_log_height - 4'd2 : 4'd0;
    end
    tail_levels = (in_level > tail_start) ? in_level - tail_start : 4'd0;
  end

  logic               s1_clear;
  logic [3:0]         s1_level;
  logic [1:0]         s1_kind;
  logic [7:0]         s1_fraction;
  logic [31:0]        s1_ray;
  logic [7:0]         s1_texture;
  logic [47:0]        s1_base;
  logic [27:0]        s1_offset;
  logic signed [19:0] s1_x0;
  logic signed [19:0] s1_x1;
  logic signed [19:0] s1_y0;
  logic signed [19:0] s1_y1;
  logic [7:0]         s1_fx;
  logic [7:0]         s1_fy;
  logic [14:0]        s1_limit_x;
  logic [14:0]        s1_limit_y;
  logic [3:0]         s1_tiles_log_width;
  logic               s1_u_wrap;
  logic               s1_v_wrap;

  // x1 is taken from its own sum rather than x0 + 1, to keep the increment
  // out of stage 2
  always_ff @(posedge stage_clk[1]) begin
    s1_clear           <= in_clear;
    s1_level           <= in_level;
    s1_kind            <= in_kind;
    s1_fraction        <= in_fraction;
    s1_ray             <= in_ray;
    s1_texture         <= in_texture;
    s1_base            <= in_base;
    s1_offset          <= offset_bits + 28'(tail_levels);
    s1_x0              <= 20'((scaled_u - 40'sd524288) >>> 20);
    s1_x1              <= 20'((scaled_u + 40'sd524288) >>> 20);
    s1_y0              <= 20'((scaled_v - 40'sd524288) >>> 20);
    s1_y1              <= 20'((scaled_v + 40'sd524288) >>> 20);
    s1_fx              <= 8'((scaled_u - 40'sd524288) >>> 12);
    s1_fy              <= 8'((scaled_v - 40'sd524288) >>> 12);
    s1_limit_x         <= 15'((16'd1 << in_size_x) - 16'd1);
    s1_limit_y         <= 15'((16'd1 << in_size_y) - 16'd1);
    s1_tiles_log_width <= (in_size_x > 4'd2) ? in_size_x - 4'd2 : 4'd0;
    s1_u_wrap          <= in_u_wrap;
    s1_v_wrap          <= in_v_wrap;
  end

  // --------------------------------------------------------------------------
  // Stage 2  wrap or clamp, level line base
  // --------------------------------------------------------------------------

  logic [14:0] x0;
  logic [14:0] x1;
  logic [14:0] y0;
  logic [14:0] y1;

  tfu_addr_edge u_edge_x0 (.coord(s1_x0), .limit(s1_limit_x), .wrap(s1_u_wrap), .result(x0));
  tfu_addr_edge u_edge_x1 (.coord(s1_x1), .limit(s1_limit_x), .wrap(s1_u_wrap), .result(x1));
  tfu_addr_edge u_edge_y0 (.coord(s1_y0), .limit(s1_limit_y), .wrap(s1_v_wrap), .result(y0));
  tfu_addr_edge u_edge_y1 (.coord(s1_y1), .limit(s1_limit_y), .wrap(s1_v_wrap), .result(y1));

  logic        s2_clear;
  logic [3:0]  s2_level;
  logic [1:0]  s2_kind;
  logic [7:0]  s2_fraction;
  logic [31:0] s2_ray;
  logic [7:0]  s2_texture;
  logic [47:0] s2_line_base;
  logic [14:0] s2_x0;
  logic [14:0] s2_x1;
  logic [14:0] s2_y0;
  logic [14:0] s2_y1;
  logic [7:0]  s2_fx;
  logic [7:0]  s2_fy;
  logic [3:0]  s2_tiles_log_width;

  always_ff @(posedge stage_clk[2]) begin
    s2_clear           <= s1_clear;
    s2_level           <= s1_level;
    s2_kind            <= s1_kind;
    s2_fraction        <= s1_fraction;
    s2_ray             <= s1_ray;
    s2_texture         <= s1_texture;
    s2_line_base       <= s1_base + 48'(s1_offset);
    s2_x0              <= x0;
    s2_x1              <= x1;
    s2_y0              <= y0;
    s2_y1              <= y1;
    s2_fx              <= s1_fx;
    s2_fy              <= s1_fy;
    s2_tiles_log_width <= s1_tiles_log_width;
  end

  // --------------------------------------------------------------------------
  // Stage 3  distinct tiles, lookup numbers, bank words
  // --------------------------------------------------------------------------

  logic [12:0]      tile_x0;
  logic [12:0]      tile_x1;
  logic [25:0]      row0;
  logic [25:0]      row1;
  logic             step_x;
  logic             step_y;
  logic             same_x;
  logic             same_y;
  logic [3:0][1:0]  corner_number;
  logic [3:0][25:0] tiles;
  logic [1:0]       last_index;
  logic [7:0]       word;
  logic [7:0]       bank_lookup;

  assign tile_x0 = s2_x0[14:2];
  assign tile_x1 = s2_x1[14:2];
  assign row0    = 26'(s2_y0[14:2]) << s2_tiles_log_width;
  assign row1    = 26'(s2_y1[14:2]) << s2_tiles_log_width;
  assign step_x  = tile_x1 != tile_x0;
  assign step_y  = s2_y1[14:2] != s2_y0[14:2];
  assign same_x  = s2_x1 == s2_x0;
  assign same_y  = s2_y1 == s2_y0;

  // issue order (x0,y0), (x1,y0), (x0,y1), (x1,y1), repeats skipped
  assign tiles[0] = row0 | 26'(tile_x0);
  assign tiles[1] = step_x ? (row0 | 26'(tile_x1)) : (row1 | 26'(tile_x0));
  assign tiles[2] = row1 | 26'(tile_x0);
  assign tiles[3] = row1 | 26'(tile_x1);

  assign last_index = (step_x && step_y) ? 2'd3 : (step_x || step_y) ? 2'd1 : 2'd0;

  // corner index {y1, x1}
  assign corner_number[0] = 2'd0;
  assign corner_number[1] = step_x ? 2'd1 : 2'd0;
  assign corner_number[2] = step_y ? (step_x ? 2'd2 : 2'd1) : 2'd0;
  assign corner_number[3] = last_index;

  // Bank k = {x parity, y parity}. An unused bank takes the texel of
  // x0 or y0, so it copies a used bank.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic use_x1;
      logic use_y1;
      use_x1 = !same_x && (1'(k >> 1) != s2_x0[0]);
      use_y1 = !same_y && (1'(k) != s2_y0[0]);
      word[2*k]          = use_x1 ? s2_x1[1] : s2_x0[1];
      word[2*k+1]        = use_y1 ? s2_y1[1] : s2_y0[1];
      bank_lookup[2*k+:2] = corner_number[{use_y1, use_x1}];
    end
  end

  logic             s3_clear;
  logic [3:0]       s3_level;
  logic [1:0]       s3_kind;
  logic [7:0]       s3_fraction;
  logic [31:0]      s3_ray;
  logic [7:0]       s3_texture;
  logic [47:0]      s3_line_base;
  logic [3:0][25:0] s3_tiles;
  logic [1:0]       s3_last_index;
  logic [7:0]       s3_word;
  logic [7:0]       s3_bank_lookup;
  logic             s3_x0_odd;
  logic             s3_y0_odd;
  logic             s3_same_x;
  logic             s3_same_y;
  logic [7:0]       s3_fx;
  logic [7:0]       s3_fy;

  always_ff @(posedge stage_clk[3]) begin
    s3_clear       <= s2_clear;
    s3_level       <= s2_level;
    s3_kind        <= s2_kind;
    s3_fraction    <= s2_fraction;
    s3_ray         <= s2_ray;
    s3_texture     <= s2_texture;
    s3_line_base   <= s2_line_base;
    s3_tiles       <= tiles;
    s3_last_index  <= s2_clear ? 2'd0 : last_index;
    s3_word        <= word;
    s3_bank_lookup <= bank_lookup;
    s3_x0_odd      <= s2_x0[0];
    s3_y0_odd      <= s2_y0[0];
    s3_same_x      <= same_x;
    s3_same_y      <= same_y;
    s3_fx          <= s2_fx;
    s3_fy          <= s2_fy;
  end

  assign out_clear       = s3_clear;
  assign out_level       = s3_level;
  assign out_kind        = s3_kind;
  assign out_fraction    = s3_fraction;
  assign out_ray         = s3_ray;
  assign out_texture     = s3_texture;
  assign out_line_base   = s3_line_base;
  assign out_tiles       = s3_tiles;
  assign out_last_index  = s3_last_index;
  assign out_word        = s3_word;
  assign out_bank_lookup = s3_bank_lookup;
  assign out_x0_odd      = s3_x0_odd;
  assign out_y0_odd      = s3_y0_odd;
  assign out_same_x      = s3_same_x;
  assign out_same_y      = s3_same_y;
  assign out_fx          = s3_fx;
  assign out_fy          = s3_fy;

endmodule

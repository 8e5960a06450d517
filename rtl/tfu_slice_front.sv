// ============================================================================
// tfu_slice_front.sv  LOD and addressing, one lookup per cycle
// ============================================================================

module tfu_slice_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic         hit_clear,
  input  logic [255:0] hit_word,

  output logic         lk_valid,
  input  logic         lk_ready,
  output logic         lk_clear,
  output logic         lk_parity,
  output logic [4:0]   lk_set,
  output logic [22:0]  lk_tag,
  output logic [47:0]  lk_line,
  output logic [1:0]   lk_index,
  output logic         lk_last,
  output logic [7:0]   lk_word,
  output logic [7:0]   lk_bank_lookup,
  output logic         lk_x0_odd,
  output logic         lk_y0_odd,
  output logic         lk_same_x,
  output logic         lk_same_y,
  output logic [7:0]   lk_fx,
  output logic [7:0]   lk_fy,
  output logic [7:0]   lk_frac,
  output logic [1:0]   lk_kind,
  output logic [31:0]  lk_ray
);

  // --------------------------------------------------------------------------
  // Hit word fields
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] ray;
    logic [7:0]  texture;
    logic [23:0] u;
    logic [23:0] v;
    logic [47:0] base;
    logic [3:0]  log_width;
    logic [3:0]  log_height;
    logic        u_wrap;
    logic        v_wrap;
  } pass_t;

  typedef struct packed {
    logic        clear;
    logic [3:0]  level;
    logic [7:0]  fraction;
    pass_t       pass;
  } hit_t;

  pass_t hit_pass;
  logic  unused_hit_bits;

  assign hit_pass.ray        = hit_word[31:0];
  assign hit_pass.texture    = hit_word[39:32];
  assign hit_pass.u          = hit_word[63:40];
  assign hit_pass.v          = hit_word[87:64];
  assign hit_pass.base       = hit_word[241:194];
  assign hit_pass.log_width  = hit_word[245:242];
  assign hit_pass.log_height = hit_word[249:246];
  assign hit_pass.u_wrap     = hit_word[254];
  assign hit_pass.v_wrap     = hit_word[255];

  // signs and low fraction bits take no part in the LOD
  assign unused_hit_bits = ^{hit_word[167], hit_word[155:151], hit_word[135], hit_word[119], hit_word[100:88]};

  // --------------------------------------------------------------------------
  // LOD pipeline
  // --------------------------------------------------------------------------

  logic        lod_valid;
  logic        lod_ready;
  hit_t        lod_hit;

  tfu_lod #(
    .PASS_WIDTH ($bits(pass_t))
  ) u_lod (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (hit_valid),
    .in_ready       (hit_ready),
    .in_clear       (hit_clear),
    .in_distance_exp  (hit_word[118:111]),
    .in_distance_man  (hit_word[110:101]),
    .in_width_exp     (hit_word[134:130]),
    .in_width_man     (hit_word[129:120]),
    .in_spread_exp    (hit_word[150:146]),
    .in_spread_man    (hit_word[145:136]),
    .in_cosine_exp    (hit_word[166:162]),
    .in_cosine_index  (hit_word[161:156]),
    .in_triangle    (hit_word[183:168]),
    .in_bias        (hit_word[193:184]),
    .in_log_width   (hit_word[245:242]),
    .in_log_height  (hit_word[249:246]),
    .in_max_level   (hit_word[253:250]),
    .in_pass        (hit_pass),
    .out_valid      (lod_valid),
    .out_ready      (lod_ready),
    .out_clear      (lod_hit.clear),
    .out_level      (lod_hit.level),
    .out_fraction   (lod_hit.fraction),
    .out_pass       (lod_hit.pass)
  );

  // --------------------------------------------------------------------------
  // Tap head and skid register
  // --------------------------------------------------------------------------

  // The addressing stage reads the head register without a select, and the
  // skid register takes a hit when the head is busy. The LOD ready comes
  // from a flop, which keeps the addressing stall off the LOD stages.
  typedef struct packed {
    hit_t        hit;
    logic [3:0]  size_x;
    logic [3:0]  size_y;
  } tap_t;

  typedef struct packed {
    logic        clear;
    logic [7:0]  fraction;
    pass_t       pass;
  } head_t;

  tap_t        arriving;
  tap_t        spare;
  tap_t        source;
  head_t       head;
  logic [3:0]  tap_level;
  logic [3:0]  tap_size_x;
  logic [3:0]  tap_size_y;
  logic        head_valid;
  logic        spare_valid;
  logic        head_load;
  logic        spare_load;
  logic        head_two_taps;
  logic        second_tap;
  logic        tap_ready;
  logic        tap_taken;
  logic        head_pop;
  logic        lod_take;
  logic        head_clk;
  logic        spare_clk;

  always_comb begin
    arriving.hit    = lod_hit;
    arriving.size_x = (lod_hit.pass.log_width > lod_hit.level) ? lod_hit.pass.log_width - lod_hit.level : 4'd0;
    arriving.size_y = (lod_hit.pass.log_height > lod_hit.level) ? lod_hit.pass.log_height - lod_hit.level : 4'd0;
  end

  assign lod_ready     = !spare_valid;
  assign lod_take      = lod_valid && lod_ready;
  assign head_two_taps = !head.clear && head.fraction != 8'd0;
  assign source        = spare_valid ? spare : arriving;
  assign tap_taken     = head_valid && tap_ready;
  assign head_pop      = tap_taken && (!head_two_taps || second_tap);
  assign head_load     = (!head_valid || head_pop) && (spare_valid || lod_take);
  assign spare_load    = lod_take && head_valid && !head_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      second_tap  <= 1'b0;
    end else begin
      if (!head_valid || head_pop) begin
        head_valid <= spare_valid || lod_take;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (head_load) begin
        spare_valid <= 1'b0;
      end
      if (tap_taken && head_two_taps) begin
        second_tap <= !second_tap;
      end
    end
  end

  tfu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tfu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head.clear    <= source.hit.clear;
    head.fraction <= source.hit.fraction;
    head.pass     <= source.hit.pass;
  end

  // current tap level and sizes, one level up for the second tap
  always_ff @(posedge clk) begin
    if (head_load) begin
      tap_level  <= source.hit.level;
      tap_size_x <= source.size_x;
      tap_size_y <= source.size_y;
    end else if (tap_taken && head_two_taps && !second_tap) begin
      tap_level  <= tap_level + 4'd1;
      tap_size_x <= (tap_size_x != 4'd0) ? tap_size_x - 4'd1 : 4'd0;
      tap_size_y <= (tap_size_y != 4'd0) ? tap_size_y - 4'd1 : 4'd0;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare <= arriving;
  end

  // --------------------------------------------------------------------------
  // Addressing
  // --------------------------------------------------------------------------

  logic             addr_valid;
  logic             addr_ready;
  logic             addr_clear;
  logic [3:0]       addr_level;
  logic [1:0]       addr_kind;
  logic [7:0]       addr_fraction;
  logic [31:0]      addr_ray;
  logic [7:0]       addr_texture;
  logic [47:0]      addr_line_base;
  logic [3:0][25:0] addr_tiles;
  logic [1:0]       addr_last_index;
  logic [7:0]       addr_word;
  logic [7:0]       addr_bank_lookup;
  logic             addr_x0_odd;
  logic             addr_y0_odd;
  logic             addr_same_x;
  logic             addr_same_y;
  logic [7:0]       addr_fx;
  logic [7:0]       addr_fy;

  tfu_addr u_addr (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (head_valid),
    .in_ready        (tap_ready),
    .in_clear        (head.clear),
    .in_level        (tap_level),
    .in_kind         (head_two_taps ? (second_tap ? 2'd2 : 2'd1) : 2'd0),
    .in_fraction     (head.fraction),
    .in_ray          (head.pass.ray),
    .in_texture      (head.pass.texture),
    .in_u            (head.pass.u),
    .in_v            (head.pass.v),
    .in_base         (head.pass.base),
    .in_log_width    (head.pass.log_width),
    .in_log_height   (head.pass.log_height),
    .in_size_x       (tap_size_x),
    .in_size_y       (tap_size_y),
    .in_u_wrap       (head.pass.u_wrap),
    .in_v_wrap       (head.pass.v_wrap),
    .out_valid       (addr_valid),
    .out_ready       (addr_ready),
    .out_clear       (addr_clear),
    .out_level       (addr_level),
    .out_kind        (addr_kind),
    .out_fraction    (addr_fraction),
    .out_ray         (addr_ray),
    .out_texture     (addr_texture),
    .out_line_base   (addr_line_base),
    .out_tiles       (addr_tiles),
    .out_last_index  (addr_last_index),
    .out_word        (addr_word),
    .out_bank_lookup (addr_bank_lookup),
    .out_x0_odd      (addr_x0_odd),
    .out_y0_odd      (addr_y0_odd),
    .out_same_x      (addr_same_x),
    .out_same_y      (addr_same_y),
    .out_fx          (addr_fx),
    .out_fy          (addr_fy)
  );

  // --------------------------------------------------------------------------
  // Lookup issue
  // --------------------------------------------------------------------------

  logic        issue_open;
  logic        issue;
  logic        issue_last;
  logic [1:0]  issue_index;
  logic [25:0] issue_tile;
  logic        issue_clk;

  assign issue_open = !lk_valid || lk_ready;
  assign issue      = addr_valid && issue_open;
  assign issue_last = issue_index == addr_last_index;
  assign addr_ready = issue_open && issue_last;
  assign issue_tile = addr_tiles[issue_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid    <= 1'b0;
      issue_index <= 2'd0;
    end else begin
      if (issue_open) begin
        lk_valid <= addr_valid;
      end
      if (issue) begin
        issue_index <= issue_last ? 2'd0 : issue_index + 2'd1;
      end
    end
  end

  tfu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    lk_clear       <= addr_clear;
    lk_parity      <= addr_level[0];
    lk_set         <= issue_tile[4:0];
    lk_tag         <= {addr_texture, addr_level[3:1], issue_tile[16:5]};
    lk_line        <= addr_line_base + 48'(issue_tile);
    lk_index       <= issue_index;
    lk_last        <= issue_last;
    lk_word        <= addr_word;
    lk_bank_lookup <= addr_bank_lookup;
    lk_x0_odd      <= addr_x0_odd;
    lk_y0_odd      <= addr_y0_odd;
    lk_same_x      <= addr_same_x;
    lk_same_y      <= addr_same_y;
    lk_fx          <= addr_fx;
    lk_fy          <= addr_fy;
    lk_frac        <= addr_fraction;
    lk_kind        <= addr_kind;
    lk_ray         <= addr_ray;
  end

endmodule

// ============================================================================
// tfu_slice_tag.sv  Tag lookup, victim choice and queue allocation
// ============================================================================

module tfu_slice_tag #(
  parameter int MISS_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic         lk_clear,
  input  logic         lk_parity,
  input  logic [4:0]   lk_set,
  input  logic [22:0]  lk_tag,
  input  logic [47:0]  lk_line,
  input  logic [1:0]   lk_index,
  input  logic         lk_last,
  input  logic [7:0]   lk_word,
  input  logic [7:0]   lk_bank_lookup,
  input  logic         lk_x0_odd,
  input  logic         lk_y0_odd,
  input  logic         lk_same_x,
  input  logic         lk_same_y,
  input  logic [7:0]   lk_fx,
  input  logic [7:0]   lk_fy,
  input  logic [7:0]   lk_frac,
  input  logic [1:0]   lk_kind,
  input  logic [31:0]  lk_ray,

  input  logic         queue_room,
  input  logic [5:0]   queue_tail,
  output logic         queue_allocate,

  output logic         tap_write,
  output logic [5:0]   tap_entry,
  output logic [31:0]  tap_ray,
  output logic [7:0]   tap_fx,
  output logic [7:0]   tap_fy,
  output logic [7:0]   tap_frac,
  output logic [1:0]   tap_kind,
  output logic         tap_x0_odd,
  output logic         tap_y0_odd,
  output logic         tap_same_x,
  output logic         tap_same_y,
  output logic         tap_parity,

  output logic         line_write,
  output logic [5:0]   line_entry,
  output logic [1:0]   line_index,
  output logic         line_first,
  output logic [3:0]   line_bank_match,
  output logic [4:0]   line_set,
  output logic         line_way,
  output logic         line_owner,
  output logic [7:0]   line_word,
  output logic         line_commit,

  output logic         miss_push,
  output logic [47:0]  miss_line,
  input  logic         miss_pop,

  output logic         clear_done
);

  localparam int RESERVE_WIDTH = $clog2(MISS_DEPTH + 1);
  localparam logic [RESERVE_WIDTH-1:0] RESERVE_LIMIT = RESERVE_WIDTH'(MISS_DEPTH);

  // --------------------------------------------------------------------------
  // Lookup intake
  // --------------------------------------------------------------------------

  logic                     accept;
  logic                     accept_lookup;
  logic                     first_lookup;
  logic                     miss_release;
  logic                     miss_room;
  logic [RESERVE_WIDTH-1:0] miss_reserved_q;
  logic [5:0]               current_entry_q;

  logic                     s4_lookup_q;
  logic                     s4_miss_q;

  // Every lookup in flight holds a miss FIFO entry until it is known to hit,
  // so the tag pipeline never has to stall behind a full miss FIFO.
  assign miss_release   = s4_lookup_q && !s4_miss_q;
  assign miss_room      = (miss_reserved_q < RESERVE_LIMIT) || miss_release || miss_pop;
  assign lk_ready       = queue_room && miss_room;
  assign accept         = lk_valid && lk_ready;
  assign accept_lookup  = accept && !lk_clear;
  assign first_lookup   = (lk_index == 2'd0);
  assign queue_allocate = accept_lookup && first_lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_reserved_q <= '0;
    end else begin
      miss_reserved_q <= miss_reserved_q
                       + RESERVE_WIDTH'(accept_lookup)
                       - RESERVE_WIDTH'(miss_release)
                       - RESERVE_WIDTH'(miss_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_allocate) begin
      current_entry_q <= queue_tail;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: tag read
  // --------------------------------------------------------------------------

  logic         s1_lookup_q;
  logic         s1_clear_q;
  logic         s1_clock;
  logic         s1_first_q;
  logic [5:0]   s1_entry_q;
  logic         s1_parity_q;
  logic [4:0]   s1_set_q;
  logic [22:0]  s1_tag_q;
  logic [47:0]  s1_line_q;
  logic [1:0]   s1_index_q;
  logic         s1_last_q;
  logic [7:0]   s1_word_q;
  logic [7:0]   s1_bank_lookup_q;
  logic         s1_x0_odd_q;
  logic         s1_y0_odd_q;
  logic         s1_same_x_q;
  logic         s1_same_y_q;
  logic [7:0]   s1_fx_q;
  logic [7:0]   s1_fy_q;
  logic [7:0]   s1_frac_q;
  logic [1:0]   s1_kind_q;
  logic [31:0]  s1_ray_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_lookup_q <= 1'b0;
      s1_clear_q  <= 1'b0;
    end else begin
      s1_lookup_q <= accept_lookup;
      s1_clear_q  <= accept && lk_clear;
    end
  end

  tfu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (accept_lookup),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_first_q       <= first_lookup;
    s1_entry_q       <= first_lookup ? queue_tail : current_entry_q;
    s1_parity_q      <= lk_parity;
    s1_set_q         <= lk_set;
    s1_tag_q         <= lk_tag;
    s1_line_q        <= lk_line;
    s1_index_q       <= lk_index;
    s1_last_q        <= lk_last;
    s1_word_q        <= lk_word;
    s1_bank_lookup_q <= lk_bank_lookup;
    s1_x0_odd_q      <= lk_x0_odd;
    s1_y0_odd_q      <= lk_y0_odd;
    s1_same_x_q      <= lk_same_x;
    s1_same_y_q      <= lk_same_y;
    s1_fx_q          <= lk_fx;
    s1_fy_q          <= lk_fy;
    s1_frac_q        <= lk_frac;
    s1_kind_q        <= lk_kind;
    s1_ray_q         <= lk_ray;
  end

  // Tap fields are written here, where the entry is already known
  assign tap_write  = s1_lookup_q && s1_first_q;
  assign tap_entry  = s1_entry_q;
  assign tap_ray    = s1_ray_q;
  assign tap_fx     = s1_fx_q;
  assign tap_fy     = s1_fy_q;
  assign tap_frac   = s1_frac_q;
  assign tap_kind   = s1_kind_q;
  assign tap_x0_odd = s1_x0_odd_q;
  assign tap_y0_odd = s1_y0_odd_q;
  assign tap_same_x = s1_same_x_q;
  assign tap_same_y = s1_same_y_q;
  assign tap_parity = s1_parity_q;

  // --------------------------------------------------------------------------
  // Stage 2: tag array output
  // --------------------------------------------------------------------------

  logic         s2_lookup_q;
  logic         s2_clear_q;
  logic         s2_clock;
  logic         s2_first_q;
  logic [5:0]   s2_entry_q;
  logic         s2_parity_q;
  logic [4:0]   s2_set_q;
  logic [22:0]  s2_tag_q;
  logic [47:0]  s2_line_q;
  logic [1:0]   s2_index_q;
  logic         s2_last_q;
  logic [7:0]   s2_word_q;
  logic [7:0]   s2_bank_lookup_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_lookup_q <= 1'b0;
      s2_clear_q  <= 1'b0;
    end else begin
      s2_lookup_q <= s1_lookup_q;
      s2_clear_q  <= s1_clear_q;
    end
  end

  tfu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_lookup_q),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_first_q       <= s1_first_q;
    s2_entry_q       <= s1_entry_q;
    s2_parity_q      <= s1_parity_q;
    s2_set_q         <= s1_set_q;
    s2_tag_q         <= s1_tag_q;
    s2_line_q        <= s1_line_q;
    s2_index_q       <= s1_index_q;
    s2_last_q        <= s1_last_q;
    s2_word_q        <= s1_word_q;
    s2_bank_lookup_q <= s1_bank_lookup_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: compare, victim, update
  // --------------------------------------------------------------------------

  logic         s3_lookup_q;
  logic         s3_clear_q;
  logic         s3_clock;
  logic         s3_first_q;
  logic [5:0]   s3_entry_q;
  logic         s3_parity_q;
  logic [4:0]   s3_set_q;
  logic [22:0]  s3_tag_q;
  logic [47:0]  s3_line_q;
  logic [1:0]   s3_index_q;
  logic         s3_last_q;
  logic [7:0]   s3_word_q;
  logic [7:0]   s3_bank_lookup_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_lookup_q <= 1'b0;
      s3_clear_q  <= 1'b0;
    end else begin
      s3_lookup_q <= s2_lookup_q;
      s3_clear_q  <= s2_clear_q;
    end
  end

  tfu_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_lookup_q),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_first_q       <= s2_first_q;
    s3_entry_q       <= s2_entry_q;
    s3_parity_q      <= s2_parity_q;
    s3_set_q         <= s2_set_q;
    s3_tag_q         <= s2_tag_q;
    s3_line_q        <= s2_line_q;
    s3_index_q       <= s2_index_q;
    s3_last_q        <= s2_last_q;
    s3_word_q        <= s2_word_q;
    s3_bank_lookup_q <= s2_bank_lookup_q;
  end

  // Tag arrays, one per mip parity
  logic [45:0]  tag_read_data [2];
  logic [45:0]  array_tags [2];
  logic         tag_write;
  logic [45:0]  tag_write_mask;

  for (genvar parity = 0; parity < 2; parity++) begin : g_tags
    logic        capture_clock;
    logic [45:0] captured_q;

    tfu_rf_32x46 u_tags (
      .clk           (clk),
      .read_enable   (s1_lookup_q && s1_parity_q == 1'(parity)),
      .read_address  (s1_set_q),
      .read_data     (tag_read_data[parity]),
      .write_enable  (tag_write && s3_parity_q == 1'(parity)),
      .write_address (s3_set_q),
      .write_mask    (tag_write_mask),
      .write_data    ({s3_tag_q, s3_tag_q})
    );

    tfu_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (s2_lookup_q && s2_parity_q == 1'(parity)),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured_q <= tag_read_data[parity];
    end

    assign array_tags[parity] = captured_q;
  end

  // Valid, LRU and bypass state
  logic [1:0]   valid_q [64];
  logic [63:0]  lru_q;
  logic [1:0]   bypass_valid_q;
  logic [5:0]   bypass_set_q [2];
  logic         bypass_way_q [2];
  logic [22:0]  bypass_tag_q [2];

  logic [5:0]   set_select;
  logic [1:0]   way_valid;
  logic         way_lru;
  logic [22:0]  stored_tag [2];
  logic [1:0]   way_hit;
  logic         hit;
  logic         victim_way;
  logic         way;
  logic         miss;

  assign set_select = {s3_parity_q, s3_set_q};
  assign way_valid  = valid_q[set_select];
  assign way_lru    = lru_q[set_select];

  // The arrays miss the writes of the two lookups just ahead, because a
  // read is taken two cycles before its compare. The bypass supplies them.
  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [22:0] array_tag;
    logic        bypass_newer;
    logic        bypass_older;

    assign array_tag    = s3_parity_q ? array_tags[1][23*w +: 23] : array_tags[0][23*w +: 23];
    assign bypass_newer = bypass_valid_q[0] && bypass_set_q[0] == set_select && bypass_way_q[0] == 1'(w);
    assign bypass_older = bypass_valid_q[1] && bypass_set_q[1] == set_select && bypass_way_q[1] == 1'(w);

    always_comb begin
      if (bypass_newer) begin
        stored_tag[w] = bypass_tag_q[0];
      end else if (bypass_older) begin
        stored_tag[w] = bypass_tag_q[1];
      end else begin
        stored_tag[w] = array_tag;
      end
    end

    assign way_hit[w] = way_valid[w] && stored_tag[w] == s3_tag_q;
  end

  // The LRU bit alone picks the victim. Valid and LRU bits clear together and
  // a fill marks the other way as LRU, so with one way valid the LRU bit
  // already points at the invalid way.
  assign hit        = |way_hit;
  assign victim_way = way_lru;
  assign way        = hit ? way_hit[1] : victim_way;
  assign miss       = s3_lookup_q && !hit;

  assign tag_write      = miss;
  assign tag_write_mask = victim_way ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}};

  // LRU is updated on every lookup, so the second tile of a tap that falls
  // into the same set can never evict the first one.
  always_ff @(posedge clk) begin
    if (rst || s3_clear_q) begin
      for (int index = 0; index < 64; index++) begin
        valid_q[index] <= 2'b00;
      end
      lru_q <= '0;
    end else if (s3_lookup_q) begin
      lru_q[set_select] <= !way;
      if (!hit) begin
        valid_q[set_select][victim_way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || s3_clear_q) begin
      bypass_valid_q <= 2'b00;
    end else if (miss) begin
      bypass_valid_q <= {bypass_valid_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      bypass_set_q[1] <= bypass_set_q[0];
      bypass_way_q[1] <= bypass_way_q[0];
      bypass_tag_q[1] <= bypass_tag_q[0];
      bypass_set_q[0] <= set_select;
      bypass_way_q[0] <= victim_way;
      bypass_tag_q[0] <= s3_tag_q;
    end
  end

  assign clear_done = s3_clear_q;

  // --------------------------------------------------------------------------
  // Stage 4: queue write and miss push
  // --------------------------------------------------------------------------

  logic         s4_clock;
  logic         s4_first_q;
  logic [5:0]   s4_entry_q;
  logic [4:0]   s4_set_q;
  logic         s4_way_q;
  logic [47:0]  s4_line_q;
  logic [1:0]   s4_index_q;
  logic         s4_last_q;
  logic [7:0]   s4_word_q;
  logic [3:0]   s4_bank_match_q;
  logic [3:0]   bank_match;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_match
    assign bank_match[bank] = (s3_bank_lookup_q[2*bank +: 2] == s3_index_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_lookup_q <= 1'b0;
    end else begin
      s4_lookup_q <= s3_lookup_q;
    end
  end

  tfu_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_lookup_q),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_miss_q       <= !hit;
    s4_first_q      <= s3_first_q;
    s4_entry_q      <= s3_entry_q;
    s4_set_q        <= s3_set_q;
    s4_way_q        <= way;
    s4_line_q       <= s3_line_q;
    s4_index_q      <= s3_index_q;
    s4_last_q       <= s3_last_q;
    s4_word_q       <= s3_word_q;
    s4_bank_match_q <= bank_match;
  end

  assign line_write      = s4_lookup_q;
  assign line_entry      = s4_entry_q;
  assign line_index      = s4_index_q;
  assign line_first      = s4_first_q;
  assign line_bank_match = s4_bank_match_q;
  assign line_set        = s4_set_q;
  assign line_way        = s4_way_q;
  assign line_owner      = s4_miss_q;
  assign line_word       = s4_word_q;
  assign line_commit     = s4_lookup_q && s4_last_q;

  assign miss_push = s4_lookup_q && s4_miss_q;
  assign miss_line = s4_line_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Assertion enable
  // The checks start after five cycles of reset. From a random start state
  // the reset pipeline itself holds random values for its first four cycles.
  bit [2:0] reset_cycles = 3'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd5)
      reset_cycles <= reset_cycles + 3'd1;
  end

  always_ff @(posedge clk)
    if (reset_cycles == 3'd5)
      checks_armed <= 1'b1;

  both_ways_hit : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(s3_lookup_q && way_hit == 2'b11));

  lru_points_at_invalid : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(s3_lookup_q && way_valid[way_lru] && !way_valid[!way_lru]));

  miss_reserve_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    miss_reserved_q <= RESERVE_LIMIT);

  miss_reserve_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    {1'b0, miss_reserved_q} + (RESERVE_WIDTH+1)'(accept_lookup)
      >= (RESERVE_WIDTH+1)'(miss_release) + (RESERVE_WIDTH+1)'(miss_pop));

endmodule

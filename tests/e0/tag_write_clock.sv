// ============================================================================
// tag_write_clock.sv  Tag write clock enable against tag writes
// ============================================================================

module tag_write_clock (
  input  logic         step_clock,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lk_valid,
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
  input  logic         miss_pop
);

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // One solver step is one clock phase. The script moves the registers on
  // step_clock to the solver's own step, so clk toggles on every step.
  logic clk = 1'b0;

  always_ff @(posedge step_clock)
    clk <= !clk;

  // --------------------------------------------------------------------------
  // Tag stage
  // --------------------------------------------------------------------------

  // Outputs are left open. Every input, reset and scan enable included, is
  // free in every step.
  tfu_slice_tag u_tag (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lk_valid        (lk_valid),
    .lk_ready        (),
    .lk_clear        (lk_clear),
    .lk_parity       (lk_parity),
    .lk_set          (lk_set),
    .lk_tag          (lk_tag),
    .lk_line         (lk_line),
    .lk_index        (lk_index),
    .lk_last         (lk_last),
    .lk_word         (lk_word),
    .lk_bank_lookup  (lk_bank_lookup),
    .lk_x0_odd       (lk_x0_odd),
    .lk_y0_odd       (lk_y0_odd),
    .lk_same_x       (lk_same_x),
    .lk_same_y       (lk_same_y),
    .lk_fx           (lk_fx),
    .lk_fy           (lk_fy),
    .lk_frac         (lk_frac),
    .lk_kind         (lk_kind),
    .lk_ray          (lk_ray),
    .queue_room      (queue_room),
    .queue_tail      (queue_tail),
    .queue_allocate  (),
    .tap_write       (),
    .tap_entry       (),
    .tap_ray         (),
    .tap_fx          (),
    .tap_fy          (),
    .tap_frac        (),
    .tap_kind        (),
    .tap_x0_odd      (),
    .tap_y0_odd      (),
    .tap_same_x      (),
    .tap_same_y      (),
    .tap_parity      (),
    .line_write      (),
    .line_entry      (),
    .line_index      (),
    .line_first      (),
    .line_bank_match (),
    .line_set        (),
    .line_way        (),
    .line_owner      (),
    .line_word       (),
    .line_commit     (),
    .miss_push       (),
    .miss_line       (),
    .miss_pop        (miss_pop),
    .clear_done      ()
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic reset_seen = 1'b0;
  logic reset_seen_q = 1'b0;
  logic clock_q = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge step_clock) begin
    reset_seen_q <= reset_seen;
    clock_q      <= clk;
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_array
    logic write_enable;
    logic write_clock_enable;
    logic write_clock;
    logic write_enable_q;
    logic write_clock_q;

    assign write_enable       = u_tag.g_tags[parity].u_tags.write_enable;
    assign write_clock_enable = u_tag.g_tags[parity].u_tags.write_clock_enable;
    assign write_clock        = u_tag.g_tags[parity].u_tags.write_clock;

    always_ff @(posedge step_clock) begin
      write_enable_q <= write_enable;
      write_clock_q  <= write_clock;
    end

    always_comb
      enable_covers_write : assert (!write_enable || write_clock_enable);

    // The memory takes its write enable from the phase before the edge
    always_comb
      if (!clock_q && clk && write_enable_q)
        edge_reaches_memory : assert (!write_clock_q && write_clock);

    always_comb
      write_after_reset : cover (reset_seen_q && !clock_q && clk && write_enable_q);
  end

endmodule

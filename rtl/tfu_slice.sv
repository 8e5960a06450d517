// ============================================================================
// tfu_slice.sv  Texture slice, one hardened partition
// ============================================================================

module tfu_slice #(
  parameter int FILTER_CHANNELS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         dist_valid,
  input  logic         dist_clear,
  input  logic [255:0] dist_data,
  output logic         dist_credit,
  output logic         dist_clear_done,
  output logic         miss_valid,
  output logic [47:0]  miss_addr,
  input  logic         miss_credit,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_credit,
  output logic         tex_valid,
  output logic [95:0]  tex_data,
  input  logic         tex_credit
);

  localparam int INTAKE_DEPTH = 4;
  localparam int MISS_DEPTH   = 4;
  localparam int RESULT_DEPTH = 2;
  localparam int MISS_CREDITS = 4;
  localparam int TEX_CREDITS  = 4;

  logic clk;
  logic rst_q;
  logic rst;

  assign clk = core_clk;

  always_ff @(posedge clk) begin
    rst_q <= !core_rst_n;
  end

  assign rst = rst_q;

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         dist_valid_q;
  logic         dist_clear_q;
  logic [255:0] dist_data_q;
  logic         miss_credit_q;
  logic         fill_valid_q;
  logic [511:0] fill_data_q;
  logic         tex_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_valid_q  <= 1'b0;
      miss_credit_q <= 1'b0;
      fill_valid_q  <= 1'b0;
      tex_credit_q  <= 1'b0;
    end else begin
      dist_valid_q  <= dist_valid;
      miss_credit_q <= miss_credit;
      fill_valid_q  <= fill_valid;
      tex_credit_q  <= tex_credit;
    end
  end

  always_ff @(posedge clk) begin
    dist_clear_q <= dist_clear;
    dist_data_q  <= dist_data;
    fill_data_q  <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Intake FIFO
  // --------------------------------------------------------------------------

  logic         intake_empty;
  logic         intake_pop;
  logic [256:0] intake_head;
  logic         hit_valid;
  logic         hit_ready;

  tfu_fifo #(
    .WIDTH (257),
    .DEPTH (INTAKE_DEPTH)
  ) u_intake (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (dist_valid_q),
    .push_data ({dist_clear_q, dist_data_q}),
    .pop       (intake_pop),
    .empty     (intake_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .head_data (intake_head)
  );

  assign hit_valid  = !intake_empty;
  assign intake_pop = hit_valid && hit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_credit <= 1'b0;
    end else begin
      dist_credit <= intake_pop;
    end
  end

  // --------------------------------------------------------------------------
  // LOD and addressing
  // --------------------------------------------------------------------------

  logic         lk_valid;
  logic         lk_ready;
  logic         lk_clear;
  logic         lk_parity;
  logic [4:0]   lk_set;
  logic [22:0]  lk_tag;
  logic [47:0]  lk_line;
  logic [1:0]   lk_index;
  logic         lk_last;
  logic [7:0]   lk_word;
  logic [7:0]   lk_bank_lookup;
  logic         lk_x0_odd;
  logic         lk_y0_odd;
  logic         lk_same_x;
  logic         lk_same_y;
  logic [7:0]   lk_fx;
  logic [7:0]   lk_fy;
  logic [7:0]   lk_frac;
  logic [1:0]   lk_kind;
  logic [31:0]  lk_ray;

  tfu_slice_front u_front (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_clear      (intake_head[256]),
    .hit_word       (intake_head[255:0]),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_clear       (lk_clear),
    .lk_parity      (lk_parity),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .lk_line        (lk_line),
    .lk_index       (lk_index),
    .lk_last        (lk_last),
    .lk_word        (lk_word),
    .lk_bank_lookup (lk_bank_lookup),
    .lk_x0_odd      (lk_x0_odd),
    .lk_y0_odd      (lk_y0_odd),
    .lk_same_x      (lk_same_x),
    .lk_same_y      (lk_same_y),
    .lk_fx          (lk_fx),
    .lk_fy          (lk_fy),
    .lk_frac        (lk_frac),
    .lk_kind        (lk_kind),
    .lk_ray         (lk_ray)
  );

  // --------------------------------------------------------------------------
  // Tag stage
  // --------------------------------------------------------------------------

  logic         queue_room;
  logic [5:0]   queue_tail;
  logic         queue_allocate;
  logic         tap_write;
  logic [5:0]   tap_entry;
  logic [31:0]  tap_ray;
  logic [7:0]   tap_fx;
  logic [7:0]   tap_fy;
  logic [7:0]   tap_frac;
  logic [1:0]   tap_kind;
  logic         tap_x0_odd;
  logic         tap_y0_odd;
  logic         tap_same_x;
  logic         tap_same_y;
  logic         tap_parity;
  logic         line_write;
  logic [5:0]   line_entry;
  logic [1:0]   line_index;
  logic         line_first;
  logic [3:0]   line_bank_match;
  logic [4:0]   line_set;
  logic         line_way;
  logic         line_owner;
  logic [7:0]   line_word;
  logic         line_commit;
  logic         miss_push;
  logic [47:0]  miss_line;
  logic         miss_send;
  logic         clear_done;

  tfu_slice_tag #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_tag (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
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
    .queue_allocate  (queue_allocate),
    .tap_write       (tap_write),
    .tap_entry       (tap_entry),
    .tap_ray         (tap_ray),
    .tap_fx          (tap_fx),
    .tap_fy          (tap_fy),
    .tap_frac        (tap_frac),
    .tap_kind        (tap_kind),
    .tap_x0_odd      (tap_x0_odd),
    .tap_y0_odd      (tap_y0_odd),
    .tap_same_x      (tap_same_x),
    .tap_same_y      (tap_same_y),
    .tap_parity      (tap_parity),
    .line_write      (line_write),
    .line_entry      (line_entry),
    .line_index      (line_index),
    .line_first      (line_first),
    .line_bank_match (line_bank_match),
    .line_set        (line_set),
    .line_way        (line_way),
    .line_owner      (line_owner),
    .line_word       (line_word),
    .line_commit     (line_commit),
    .miss_push       (miss_push),
    .miss_line       (miss_line),
    .miss_pop        (miss_send),
    .clear_done      (clear_done)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_clear_done <= 1'b0;
    end else begin
      dist_clear_done <= clear_done;
    end
  end

  // --------------------------------------------------------------------------
  // Miss FIFO and sender
  // --------------------------------------------------------------------------

  logic         miss_empty;
  logic [47:0]  miss_head;
  logic         miss_credit_available;

  tfu_fifo #(
    .WIDTH (48),
    .DEPTH (MISS_DEPTH)
  ) u_miss_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (miss_push),
    .push_data (miss_line),
    .pop       (miss_send),
    .empty     (miss_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .head_data (miss_head)
  );

  tfu_credit #(
    .CREDITS (MISS_CREDITS)
  ) u_miss_credit (
    .clk           (clk),
    .rst           (rst),
    .send          (miss_send),
    .credit_return (miss_credit_q),
    .available     (miss_credit_available)
  );

  assign miss_send = !miss_empty && miss_credit_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss_send;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_send) begin
      miss_addr <= miss_head;
    end
  end

  // --------------------------------------------------------------------------
  // Reorder queue
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic         head_pop;
  logic [31:0]  head_ray;
  logic [7:0]   head_fx;
  logic [7:0]   head_fy;
  logic [7:0]   head_frac;
  logic [1:0]   head_kind;
  logic         head_x0_odd;
  logic         head_y0_odd;
  logic         head_same_x;
  logic         head_same_y;
  logic         head_parity;
  logic [31:0]  head_bank_address;
  logic [23:0]  head_line;
  logic [3:0]   head_owner;

  tfu_slice_queue u_queue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .allocate          (queue_allocate),
    .room              (queue_room),
    .tail              (queue_tail),
    .tap_write         (tap_write),
    .tap_entry         (tap_entry),
    .tap_ray           (tap_ray),
    .tap_fx            (tap_fx),
    .tap_fy            (tap_fy),
    .tap_frac          (tap_frac),
    .tap_kind          (tap_kind),
    .tap_x0_odd        (tap_x0_odd),
    .tap_y0_odd        (tap_y0_odd),
    .tap_same_x        (tap_same_x),
    .tap_same_y        (tap_same_y),
    .tap_parity        (tap_parity),
    .line_write        (line_write),
    .line_entry        (line_entry),
    .line_index        (line_index),
    .line_first        (line_first),
    .line_bank_match   (line_bank_match),
    .line_set          (line_set),
    .line_way          (line_way),
    .line_owner        (line_owner),
    .line_word         (line_word),
    .line_commit       (line_commit),
    .head_valid        (head_valid),
    .head_pop          (head_pop),
    .head_ray          (head_ray),
    .head_fx           (head_fx),
    .head_fy           (head_fy),
    .head_frac         (head_frac),
    .head_kind         (head_kind),
    .head_x0_odd       (head_x0_odd),
    .head_y0_odd       (head_y0_odd),
    .head_same_x       (head_same_x),
    .head_same_y       (head_same_y),
    .head_parity       (head_parity),
    .head_bank_address (head_bank_address),
    .head_line         (head_line),
    .head_owner        (head_owner)
  );

  // --------------------------------------------------------------------------
  // Fill buffer and texel banks
  // --------------------------------------------------------------------------

  logic         fill_release;
  logic         tap_valid;
  logic         tap_ready;
  logic [31:0]  tap_texel00;
  logic [31:0]  tap_texel10;
  logic [31:0]  tap_texel01;
  logic [31:0]  tap_texel11;
  logic [7:0]   filter_fx;
  logic [7:0]   filter_fy;
  logic [7:0]   filter_frac;
  logic [1:0]   filter_kind;
  logic [31:0]  filter_ray;

  tfu_slice_texel u_texel (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_pop          (head_pop),
    .head_ray          (head_ray),
    .head_fx           (head_fx),
    .head_fy           (head_fy),
    .head_frac         (head_frac),
    .head_kind         (head_kind),
    .head_x0_odd       (head_x0_odd),
    .head_y0_odd       (head_y0_odd),
    .head_same_x       (head_same_x),
    .head_same_y       (head_same_y),
    .head_parity       (head_parity),
    .head_bank_address (head_bank_address),
    .head_line         (head_line),
    .head_owner        (head_owner),
    .fill_valid        (fill_valid_q),
    .fill_data         (fill_data_q),
    .fill_release      (fill_release),
    .tap_valid         (tap_valid),
    .tap_ready         (tap_ready),
    .tap_texel00       (tap_texel00),
    .tap_texel10       (tap_texel10),
    .tap_texel01       (tap_texel01),
    .tap_texel11       (tap_texel11),
    .tap_fx            (filter_fx),
    .tap_fy            (filter_fy),
    .tap_frac          (filter_frac),
    .tap_kind          (filter_kind),
    .tap_ray           (filter_ray)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= fill_release;
    end
  end

  // --------------------------------------------------------------------------
  // Filter
  // --------------------------------------------------------------------------

  logic         res_valid;
  logic         res_ready;
  logic [95:0]  res_data;

  tfu_filter #(
    .FILTER_CHANNELS (FILTER_CHANNELS)
  ) u_filter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_texel00 (tap_texel00),
    .tap_texel10 (tap_texel10),
    .tap_texel01 (tap_texel01),
    .tap_texel11 (tap_texel11),
    .tap_fx      (filter_fx),
    .tap_fy      (filter_fy),
    .tap_frac    (filter_frac),
    .tap_kind    (filter_kind),
    .tap_ray     (filter_ray),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  // --------------------------------------------------------------------------
  // Output FIFO and sender
  // --------------------------------------------------------------------------

  logic         result_empty;
  logic         result_full;
  logic [95:0]  result_head;
  logic         tex_send;
  logic         tex_credit_available;

  tfu_fifo #(
    .WIDTH (96),
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (res_valid && res_ready),
    .push_data (res_data),
    .pop       (tex_send),
    .empty     (result_empty),
    .full      (result_full),
    .head_data (result_head)
  );

  assign res_ready = !result_full;

  tfu_credit #(
    .CREDITS (TEX_CREDITS)
  ) u_tex_credit (
    .clk           (clk),
    .rst           (rst),
    .send          (tex_send),
    .credit_return (tex_credit_q),
    .available     (tex_credit_available)
  );

  assign tex_send = !result_empty && tex_credit_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      tex_valid <= 1'b0;
    end else begin
      tex_valid <= tex_send;
    end
  end

  always_ff @(posedge clk) begin
    if (tex_send) begin
      tex_data <= result_head;
    end
  end

  // --------------------------------------------------------------------------
  // Fill ownership check
  // --------------------------------------------------------------------------
  // Counts lines requested and not yet filled. Only the assertion reads it.

  logic [8:0] fills_owed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fills_owed_q <= 9'd0;
    end else begin
      fills_owed_q <= fills_owed_q + 9'(miss_push) - 9'(fill_valid_q);
    end
  end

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

  fill_not_owed : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(fill_valid_q && fills_owed_q == 9'd0));

endmodule

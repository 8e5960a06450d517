// ============================================================================
// tfu_slice_queue.sv  In-order reorder queue with head prefetch
// ============================================================================

module tfu_slice_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         allocate,
  output logic         room,
  output logic [5:0]   tail,

  input  logic         tap_write,
  input  logic [5:0]   tap_entry,
  input  logic [31:0]  tap_ray,
  input  logic [7:0]   tap_fx,
  input  logic [7:0]   tap_fy,
  input  logic [7:0]   tap_frac,
  input  logic [1:0]   tap_kind,
  input  logic         tap_x0_odd,
  input  logic         tap_y0_odd,
  input  logic         tap_same_x,
  input  logic         tap_same_y,
  input  logic         tap_parity,

  input  logic         line_write,
  input  logic [5:0]   line_entry,
  input  logic [1:0]   line_index,
  input  logic         line_first,
  input  logic [3:0]   line_bank_match,
  input  logic [4:0]   line_set,
  input  logic         line_way,
  input  logic         line_owner,
  input  logic [7:0]   line_word,
  input  logic         line_commit,

  output logic         head_valid,
  input  logic         head_pop,
  output logic [31:0]  head_ray,
  output logic [7:0]   head_fx,
  output logic [7:0]   head_fy,
  output logic [7:0]   head_frac,
  output logic [1:0]   head_kind,
  output logic         head_x0_odd,
  output logic         head_y0_odd,
  output logic         head_same_x,
  output logic         head_same_y,
  output logic         head_parity,
  output logic [31:0]  head_bank_address,
  output logic [23:0]  head_line,
  output logic [3:0]   head_owner
);

  // --------------------------------------------------------------------------
  // Entry layout
  // --------------------------------------------------------------------------
  // Tap array bits     Field
  //   31:0             ray
  //   39:32            fx
  //   47:40            fy
  //   55:48            frac
  //   57:56            kind
  //   58               x0_odd
  //   59               y0_odd
  //   60               same_x
  //   61               same_y
  //   62               mip parity
  // Line array bits    Field
  //   8k+7:8k          bank k address {set, way, word}, k = 0..3
  //   6i+37:6i+32      lookup i line {set, way}, i = 0..3
  //   56+i             lookup i owns a fill

  localparam int TAP_BITS  = 63;
  localparam int LINE_BITS = 60;
  localparam int PREFETCH_DEPTH = 3;

  // --------------------------------------------------------------------------
  // Array writes
  // --------------------------------------------------------------------------

  logic [63:0] tap_data;
  logic [63:0] line_data;
  logic [63:0] line_mask;
  logic [3:0]  index_select;

  assign tap_data = {1'b0, tap_parity, tap_same_y, tap_same_x, tap_y0_odd, tap_x0_odd,
                     tap_kind, tap_frac, tap_fy, tap_fx, tap_ray};

  always_comb begin
    for (int lookup = 0; lookup < 4; lookup++) begin
      index_select[lookup] = (line_index == 2'(lookup));
    end
  end

  // A tap's first lookup clears every owner flag left by the entry's last use
  always_comb begin
    line_data = '0;
    line_mask = '0;
    for (int bank = 0; bank < 4; bank++) begin
      line_data[8*bank +: 8] = {line_set, line_way, line_word[2*bank +: 2]};
      line_mask[8*bank +: 8] = {8{line_bank_match[bank]}};
    end
    for (int lookup = 0; lookup < 4; lookup++) begin
      line_data[32 + 6*lookup +: 6] = {line_set, line_way};
      line_mask[32 + 6*lookup +: 6] = {6{index_select[lookup]}};
      line_data[56 + lookup]        = index_select[lookup] && line_owner;
      line_mask[56 + lookup]        = index_select[lookup] || line_first;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  logic [5:0]  allocate_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  used_q;
  logic [6:0]  committed_q;
  logic [1:0]  prefetch_count_q;
  logic        prefetch_pending_q;
  logic        prefetch_space;
  logic        read_issue;

  assign prefetch_space = (3'(prefetch_count_q) + 3'(prefetch_pending_q)) < 3'(PREFETCH_DEPTH);
  assign read_issue     = (committed_q != '0) && prefetch_space;
  assign room           = !used_q[6];
  assign tail           = allocate_pointer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_pointer_q <= '0;
      read_pointer_q     <= '0;
      used_q             <= '0;
      committed_q        <= '0;
      prefetch_count_q   <= '0;
      prefetch_pending_q <= 1'b0;
    end else begin
      allocate_pointer_q <= allocate_pointer_q + 6'(allocate);
      read_pointer_q     <= read_pointer_q + 6'(read_issue);
      used_q             <= used_q + 7'(allocate) - 7'(read_issue);
      committed_q        <= committed_q + 7'(line_commit) - 7'(read_issue);
      prefetch_count_q   <= prefetch_count_q + 2'(prefetch_pending_q) - 2'(head_pop);
      prefetch_pending_q <= read_issue;
    end
  end

  // --------------------------------------------------------------------------
  // Queue arrays
  // --------------------------------------------------------------------------

  // The top bits of both words are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tap_read_data;
  logic [63:0] line_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  tfu_rf_64x64 u_tap_array (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer_q),
    .read_data     (tap_read_data),
    .write_enable  (tap_write),
    .write_address (tap_entry),
    .write_mask    ({64{1'b1}}),
    .write_data    (tap_data)
  );

  tfu_rf_64x64 u_line_array (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer_q),
    .read_data     (line_read_data),
    .write_enable  (line_write),
    .write_address (line_entry),
    .write_mask    (line_mask),
    .write_data    (line_data)
  );

  // --------------------------------------------------------------------------
  // Head prefetch
  // --------------------------------------------------------------------------
  // Three entries cover the two-cycle read, so the head can take one entry
  // every cycle without the pop feeding the array read enable.

  logic [1:0]                   prefetch_write_q;
  logic [1:0]                   prefetch_read_q;
  logic [TAP_BITS+LINE_BITS-1:0] prefetch_data [PREFETCH_DEPTH];
  logic [TAP_BITS+LINE_BITS-1:0] head_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_write_q <= '0;
      prefetch_read_q  <= '0;
    end else begin
      if (prefetch_pending_q) begin
        prefetch_write_q <= (prefetch_write_q == 2'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_write_q + 1'b1;
      end
      if (head_pop) begin
        prefetch_read_q <= (prefetch_read_q == 2'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_read_q + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < PREFETCH_DEPTH; entry++) begin : g_prefetch
    logic                          entry_clock;
    logic [TAP_BITS+LINE_BITS-1:0] entry_q;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch_pending_q && prefetch_write_q == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {line_read_data[LINE_BITS-1:0], tap_read_data[TAP_BITS-1:0]};
    end

    assign prefetch_data[entry] = entry_q;
  end

  assign head_valid = (prefetch_count_q != '0);
  always_comb begin
    head_entry = prefetch_data[0];
    for (int entry = 1; entry < PREFETCH_DEPTH; entry++) begin
      if (prefetch_read_q == 2'(entry)) begin
        head_entry = prefetch_data[entry];
      end
    end
  end

  assign head_ray          = head_entry[31:0];
  assign head_fx           = head_entry[39:32];
  assign head_fy           = head_entry[47:40];
  assign head_frac         = head_entry[55:48];
  assign head_kind         = head_entry[57:56];
  assign head_x0_odd       = head_entry[58];
  assign head_y0_odd       = head_entry[59];
  assign head_same_x       = head_entry[60];
  assign head_same_y       = head_entry[61];
  assign head_parity       = head_entry[62];
  assign head_bank_address = head_entry[TAP_BITS +: 32];
  assign head_line         = head_entry[TAP_BITS + 32 +: 24];
  assign head_owner        = head_entry[TAP_BITS + 56 +: 4];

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

  queue_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(allocate && used_q[6]));

  queue_commit_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    committed_q <= used_q);

  queue_head_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(head_pop && !head_valid));

endmodule

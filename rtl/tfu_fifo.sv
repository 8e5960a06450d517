// ============================================================================
// tfu_fifo.sv  Flop FIFO with clock-gated entries
// ============================================================================

module tfu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [WIDTH-1:0]         entry_data [DEPTH];

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
    end else if (push) begin
      write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q <= '0;
    end else if (pop) begin
      read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (push && !pop) begin
      count_q <= count_q + 1'b1;
    end else if (pop && !push) begin
      count_q <= count_q - 1'b1;
    end
  end

  assign empty     = (count_q == '0);
  assign full      = (count_q == FULL_COUNT);
  assign head_data = entry_data[read_pointer_q];

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer_q == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= push_data;
    end

    assign entry_data[entry] = entry_q;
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

  // Overflow and underflow
  fifo_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(push && full));

  fifo_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(pop && empty));

endmodule

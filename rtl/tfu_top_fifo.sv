// ============================================================================
// tfu_top_fifo.sv  Four-entry FIFO with clock-gated entries
// ============================================================================

module tfu_top_fifo #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             check_off,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [2:0]       count_q;
  logic [WIDTH-1:0] entry_data [4];

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 3'd0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 2'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 2'd1;
      count_q <= count_q + {2'b00, push} - {2'b00, pop};
    end
  end

  // Entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer_q == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data_q <= push_data;

    assign entry_data[i] = data_q;
  end

  assign empty     = count_q == 3'd0;
  assign head_data = entry_data[read_pointer_q];

  // Occupancy checks
  fifo_no_overflow:  assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                      push |-> count_q != 3'd4);
  fifo_no_underflow: assert property (@(posedge clk) disable iff (check_off !== 1'b0) pop |-> !empty);

endmodule

// ============================================================================
// tfu_credit.sv  Sender credit counter for a credited link
// ============================================================================

module tfu_credit #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic send,
  input  logic credit_return,
  output logic available
);

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(CREDITS);

  logic [COUNT_WIDTH-1:0] count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= FULL_COUNT;
    end else if (send && !credit_return) begin
      count_q <= count_q - 1'b1;
    end else if (credit_return && !send) begin
      count_q <= count_q + 1'b1;
    end
  end

  assign available = (count_q != '0);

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

  // Credit bounds
  credit_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(send && !credit_return && count_q == '0));

  credit_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(credit_return && !send && count_q == FULL_COUNT));

endmodule

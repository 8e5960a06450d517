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

  // Credit bounds
  credit_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(send && !credit_return && count_q == '0));

  credit_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(credit_return && !send && count_q == FULL_COUNT));

endmodule

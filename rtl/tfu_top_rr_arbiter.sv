// ============================================================================
// tfu_top_rr_arbiter.sv  Four-way round-robin arbiter
// ============================================================================

module tfu_top_rr_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] last_q;
  logic [1:0] candidate;

  // Search from the requester after the last winner
  always_comb begin
    grant_index = last_q;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last_q + offset[1:0];
      if (request[candidate])
        grant_index = candidate;
    end
  end

  assign grant = (|request) ? (4'b0001 << grant_index) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst)
      last_q <= 2'd3;
    else if (advance && |request)
      last_q <= grant_index;
  end

endmodule

// ============================================================================
// tfu_addr_edge.sv  Texel coordinate wrap or clamp
// ============================================================================

module tfu_addr_edge (
  input  logic signed [19:0] coord,
  input  logic [14:0]        limit,
  input  logic               wrap,
  output logic [14:0]        result
);

  always_comb begin
    if (wrap) begin
      result = coord[14:0] & limit;
    end else if (coord[19]) begin
      result = 15'd0;
    end else if ((coord[18:0] & ~19'(limit)) != 19'd0) begin
      result = limit;
    end else begin
      result = coord[14:0];
    end
  end

endmodule

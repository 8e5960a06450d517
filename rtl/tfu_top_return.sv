// ============================================================================
// tfu_top_return.sv  Slice return FIFOs and shader return port
// ============================================================================

module tfu_top_return (
  input  logic             clk,
  input  logic             rst,
  input  logic             check_off,
  input  logic             scan_en,

  input  logic [3:0]       tex_valid,
  input  logic [3:0][95:0] tex_data,
  output logic [3:0]       tex_credit,

  output logic             ret_valid,
  input  logic             ret_ready,
  output logic [95:0]      ret_data,
  output logic             result_returned
);

  logic [3:0]       fifo_empty;
  logic [3:0][95:0] fifo_head;
  logic [3:0]       grant;
  logic [1:0]       grant_index;
  logic [3:0]       pop;
  logic             stage_ready;
  logic             send;
  logic [3:0]       tex_credit_q;

  // Return FIFOs, one per slice
  for (genvar s = 0; s < 4; s++) begin : g_fifo
    tfu_top_fifo #(
      .WIDTH (96)
    ) u_fifo (
      .clk       (clk),
      .rst       (rst),
      .check_off (check_off),
      .scan_en   (scan_en),
      .push      (tex_valid[s]),
      .push_data (tex_data[s]),
      .pop       (pop[s]),
      .empty     (fifo_empty[s]),
      .head_data (fifo_head[s])
    );
  end

  // Arbitration
  tfu_top_rr_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (~fifo_empty),
    .advance     (send),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign send = !(&fifo_empty) && stage_ready;
  assign pop  = send ? grant : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst)
      tex_credit_q <= 4'b0000;
    else
      tex_credit_q <= pop;
  end

  assign tex_credit = tex_credit_q;

  // Shader return port
  tfu_top_out_stage #(
    .WIDTH (96)
  ) u_return_stage (
    .clk       (clk),
    .rst       (rst),
    .check_off (check_off),
    .scan_en   (scan_en),
    .in_valid  (send),
    .in_data   (fifo_head[grant_index]),
    .in_ready  (stage_ready),
    .out_valid (ret_valid),
    .out_ready (ret_ready),
    .out_data  (ret_data)
  );

  assign result_returned = ret_valid && ret_ready;

endmodule

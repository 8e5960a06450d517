// ============================================================================
// tfu_top_miss.sv  Slice miss FIFOs, miss arbiter and L2 request port
// ============================================================================

module tfu_top_miss (
  input  logic             clk,
  input  logic             rst,
  input  logic             check_off,
  input  logic             scan_en,

  input  logic [3:0]       miss_valid,
  input  logic [3:0][47:0] miss_addr,
  output logic [3:0]       miss_credit,

  input  logic             alloc_ready,
  input  logic [5:0]       alloc_slot,
  output logic             allocate,
  output logic [1:0]       allocate_slice,

  output logic             l2_req_valid,
  input  logic             l2_req_ready,
  output logic [47:0]      l2_req_addr,
  output logic [5:0]       l2_req_id,
  output logic             request_accepted
);

  logic [3:0]       fifo_empty;
  logic [3:0][47:0] fifo_head;
  logic [3:0]       grant;
  logic [1:0]       grant_index;
  logic [3:0]       pop;
  logic             stage_ready;
  logic             send;
  logic [3:0]       miss_credit_q;

  // Miss FIFOs, one per slice
  for (genvar s = 0; s < 4; s++) begin : g_fifo
    tfu_top_fifo #(
      .WIDTH (48)
    ) u_fifo (
      .clk       (clk),
      .rst       (rst),
      .check_off (check_off),
      .scan_en   (scan_en),
      .push      (miss_valid[s]),
      .push_data (miss_addr[s]),
      .pop       (pop[s]),
      .empty     (fifo_empty[s]),
      .head_data (fifo_head[s])
    );
  end

  // Arbitration
  // A miss leaves its FIFO only with a free staging slot and room in the
  // request stage.
  tfu_top_rr_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (~fifo_empty),
    .advance     (send),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign send = !(&fifo_empty) && alloc_ready && stage_ready;
  assign pop  = send ? grant : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst)
      miss_credit_q <= 4'b0000;
    else
      miss_credit_q <= pop;
  end

  assign miss_credit    = miss_credit_q;
  assign allocate       = send;
  assign allocate_slice = grant_index;

  // L2 request port
  logic [53:0] request_data;

  tfu_top_out_stage #(
    .WIDTH (54)
  ) u_request_stage (
    .clk       (clk),
    .rst       (rst),
    .check_off (check_off),
    .scan_en   (scan_en),
    .in_valid  (send),
    .in_data   ({fifo_head[grant_index], alloc_slot}),
    .in_ready  (stage_ready),
    .out_valid (l2_req_valid),
    .out_ready (l2_req_ready),
    .out_data  (request_data)
  );

  assign l2_req_addr      = request_data[53:6];
  assign l2_req_id        = request_data[5:0];
  assign request_accepted = l2_req_valid && l2_req_ready;

endmodule

// ============================================================================
// tfu_top_dist.sv  Slice credits, distribution register and clear tokens
// ============================================================================

module tfu_top_dist (
  input  logic         clk,
  input  logic         rst,
  input  logic         check_off,
  input  logic         scan_en,

  output logic         slice_available,
  output logic         slice_available_next,
  output logic [1:0]   slice_choice,
  input  logic         reserve,
  input  logic         word_valid,
  input  logic [1:0]   word_slice,
  input  logic [255:0] word_data,

  input  logic         clear_request,
  output logic         clear_complete,

  output logic [3:0]   dist_valid,
  output logic         dist_clear,
  output logic [255:0] dist_data,
  input  logic [3:0]   dist_credit,
  input  logic [3:0]   dist_clear_done
);

  localparam logic [2:0] Credits = 3'd4;

  logic [2:0]   credit_q [4];
  logic [3:0]   credit_return_q;
  logic [3:0]   clear_done_q;
  logic [3:0]   token_sent_q;
  logic [3:0]   token_done_q;
  logic [3:0]   dist_valid_q;
  logic         dist_clear_q;
  logic [255:0] dist_data_q;

  logic [3:0]   has_credit;
  logic [3:0]   has_credit_next;
  logic [3:0]   grant;
  logic [1:0]   grant_index;
  logic [3:0]   token_send;
  logic [3:0]   consume;
  logic [3:0]   word_target;
  logic         data_clk;

  // Slice choice
  // Credits are taken when a hit leaves s0, two cycles before it is sent.
  for (genvar s = 0; s < 4; s++) begin : g_credit
    assign has_credit[s]  = credit_q[s] != 3'd0;
    assign token_send[s]  = clear_request && !token_sent_q[s] && has_credit[s];
    assign consume[s]     = (reserve && grant[s]) || token_send[s];
    assign word_target[s] = word_valid && word_slice == 2'(s);

    logic [2:0] credit_d;

    assign credit_d           = credit_q[s] - {2'b00, consume[s]} + {2'b00, credit_return_q[s]};
    assign has_credit_next[s] = credit_d != 3'd0;

    always_ff @(posedge clk) begin
      if (rst)
        credit_q[s] <= Credits;
      else
        credit_q[s] <= credit_d;
    end

    credit_range: assert property (@(posedge clk) disable iff (check_off !== 1'b0) credit_q[s] <= Credits);
    credit_spent: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                   consume[s] |-> has_credit[s]);
    credit_extra: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                   credit_return_q[s] |-> credit_q[s] != Credits || consume[s]);
  end

  tfu_top_rr_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (has_credit),
    .advance     (reserve),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign slice_available      = |has_credit;
  assign slice_available_next = |has_credit_next;
  assign slice_choice    = grant_index;

  // Clear tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_q <= 4'b0000;
      clear_done_q    <= 4'b0000;
      token_sent_q    <= 4'b0000;
      token_done_q    <= 4'b0000;
    end else begin
      credit_return_q <= dist_credit;
      clear_done_q    <= dist_clear_done;
      token_sent_q    <= clear_request ? (token_sent_q | token_send) : 4'b0000;
      token_done_q    <= clear_request ? (token_done_q | clear_done_q) : 4'b0000;
    end
  end

  assign clear_complete = &token_done_q;

  // Distribution register
  always_ff @(posedge clk) begin
    if (rst) begin
      dist_valid_q <= 4'b0000;
      dist_clear_q <= 1'b0;
    end else begin
      dist_valid_q <= word_target | token_send;
      dist_clear_q <= |token_send;
    end
  end

  tfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    dist_data_q <= word_data;

  assign dist_valid = dist_valid_q;
  assign dist_clear = dist_clear_q;
  assign dist_data  = dist_data_q;

  // Tokens only follow a drained intake
  dist_token_alone: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                     |token_send |-> !word_valid && !reserve);

endmodule

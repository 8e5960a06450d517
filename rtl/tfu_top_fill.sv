// ============================================================================
// tfu_top_fill.sv  Fill staging RAMs and fill forwarding
// ============================================================================

module tfu_top_fill (
  input  logic            clk,
  input  logic            rst,
  input  logic            check_off,
  input  logic            scan_en,

  input  logic            l2_fill_valid,
  input  logic [5:0]      l2_fill_id,
  input  logic [511:0]    l2_fill_data,

  output logic            fill_check,
  output logic [5:0]      fill_slot,
  input  logic            fill_outstanding,
  output logic            fill_dropped,

  input  logic [3:0]      forward_ready,
  input  logic [3:0][5:0] head_slot,
  output logic [3:0]      forward_pop,
  output logic [5:0]      forward_slot,

  output logic [3:0]      fill_valid,
  output logic [511:0]    fill_data,
  input  logic [3:0]      fill_credit
);

  logic         in_valid_q;
  logic [5:0]   in_id_q;
  logic [511:0] in_data_q;
  logic [3:0]   credit_q;
  logic [3:0]   credit_return_q;
  logic         read_pending_q;
  logic [1:0]   read_slice_q;
  logic         stage_valid_q;
  logic [1:0]   stage_slice_q;
  logic [511:0] stage_data_q;
  logic [3:0]   fill_valid_q;
  logic [511:0] fill_data_q;

  logic         in_clk;
  logic         stage_clk;
  logic         forward_clk;
  logic         fill_write;
  logic [3:0]   candidate;
  logic [3:0]   grant;
  logic [1:0]   grant_index;
  logic         read_issue;
  logic         ram_enable;
  logic [5:0]   ram_address;
  logic [511:0] ram_read_data;

  // Fill input register
  // Fills are ignored until the core logic leaves reset. The slot number is
  // reset and taken only with a fill, because it selects in the slot table
  // and an unknown select there reaches the request port in the gates.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_id_q    <= 6'd0;
    end else begin
      in_valid_q <= l2_fill_valid;
      if (l2_fill_valid)
        in_id_q <= l2_fill_id;
    end
  end

  tfu_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (l2_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk)
    in_data_q <= l2_fill_data;

  assign fill_check   = in_valid_q;
  assign fill_slot    = in_id_q;
  assign fill_write   = in_valid_q && fill_outstanding;
  assign fill_dropped = in_valid_q && !fill_outstanding;

  // Forward choice
  // A slice is served when its oldest slot is filled and its one fill credit
  // is held. A fill write takes the RAMs first.
  assign candidate  = forward_ready & credit_q;
  assign read_issue = |candidate && !fill_write;

  tfu_top_rr_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (candidate),
    .advance     (read_issue),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign forward_pop = read_issue ? grant : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q        <= 4'b1111;
      credit_return_q <= 4'b0000;
    end else begin
      credit_q        <= (credit_q & ~forward_pop) | credit_return_q;
      credit_return_q <= fill_credit;
    end
  end

  // Staging RAMs
  assign ram_enable   = fill_write || read_issue;
  assign forward_slot = head_slot[grant_index];
  assign ram_address  = fill_write ? in_id_q : forward_slot;

  tfu_ram_64x256 u_staging_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (fill_write),
    .address    (ram_address),
    .write_data (in_data_q[255:0]),
    .read_data  (ram_read_data[255:0])
  );

  tfu_ram_64x256 u_staging_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (fill_write),
    .address    (ram_address),
    .write_data (in_data_q[511:256]),
    .read_data  (ram_read_data[511:256])
  );

  // Staging output and forwarding registers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      stage_valid_q  <= 1'b0;
      fill_valid_q   <= 4'b0000;
    end else begin
      read_pending_q <= read_issue;
      stage_valid_q  <= read_pending_q;
      fill_valid_q   <= stage_valid_q ? (4'b0001 << stage_slice_q) : 4'b0000;
    end
    read_slice_q  <= grant_index;
    stage_slice_q <= read_slice_q;
  end

  tfu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage_data_q <= ram_read_data;

  tfu_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (stage_valid_q),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk)
    fill_data_q <= stage_data_q;

  assign fill_valid = fill_valid_q;
  assign fill_data  = fill_data_q;

  // Fill credit checks
  for (genvar s = 0; s < 4; s++) begin : g_check
    fill_with_credit: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                       forward_pop[s] |-> credit_q[s]);
    fill_credit_once: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                       credit_return_q[s] |-> !credit_q[s]);
  end

endmodule

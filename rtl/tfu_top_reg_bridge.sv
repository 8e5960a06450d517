// ============================================================================
// tfu_top_reg_bridge.sv  Core side of the register handshake
// ============================================================================

module tfu_top_reg_bridge (
  input  logic        clk,
  input  logic        reg_rst,
  input  logic        core_rst,
  input  logic        check_off,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,

  output logic        access_start,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        engine_idle
);

  logic        request_sync;
  logic        pending_q;
  logic        issued_q;
  logic        acknowledge_q;
  logic [31:0] acknowledge_rdata_q;
  logic        access_write_q;
  logic [9:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic        capture;
  logic        finish;

  tfu_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Handshake state
  // Only the register reset clears it. A core reset restarts an access that
  // was issued but not finished, and leaves a raised acknowledge alone, so
  // the access is acknowledged exactly once. An access whose last cycle
  // meets the first cycle of a core reset counts as finished.
  assign capture      = request_sync && !pending_q && !acknowledge_q;
  assign access_start = pending_q && !issued_q && engine_idle && !core_rst;
  assign finish       = access_done && (issued_q || access_start);

  always_ff @(posedge clk) begin
    if (reg_rst) begin
      pending_q     <= 1'b0;
      issued_q      <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (capture)
        pending_q <= 1'b1;
      else if (finish)
        pending_q <= 1'b0;

      if (core_rst || finish)
        issued_q <= 1'b0;
      else if (access_start)
        issued_q <= 1'b1;

      if (finish)
        acknowledge_q <= 1'b1;
      else if (!request_sync)
        acknowledge_q <= 1'b0;
    end
  end

  // Request fields, stable while the request is high
  // They are reset because they steer the register decode and the command
  // sequence, which must not see an unknown select from power-up.
  always_ff @(posedge clk) begin
    if (reg_rst) begin
      access_write_q <= 1'b0;
      access_addr_q  <= 10'd0;
      access_wdata_q <= 32'd0;
    end else if (capture) begin
      access_write_q <= request_write;
      access_addr_q  <= request_addr;
      access_wdata_q <= request_wdata;
    end
  end

  // Read data, stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (finish)
      acknowledge_rdata_q <= access_rdata;
  end

  assign acknowledge       = acknowledge_q;
  assign acknowledge_rdata = acknowledge_rdata_q;
  assign access_write      = access_write_q;
  assign access_addr       = access_addr_q;
  assign access_wdata      = access_wdata_q;

  // Four-phase rules on the core side
  bridge_ack_needs_req: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                         !acknowledge_q && !request_sync |=> !acknowledge_q);
  bridge_ack_holds:     assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                         acknowledge_q && request_sync |=> acknowledge_q);
  bridge_req_holds:     assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                         request_sync && !acknowledge_q |=> request_sync);
  bridge_one_finish:    assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                         finish |-> pending_q && !acknowledge_q);
  bridge_core_running:  assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                         finish && core_rst |-> issued_q);

endmodule

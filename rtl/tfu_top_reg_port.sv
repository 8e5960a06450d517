// ============================================================================
// tfu_top_reg_port.sv  Register port logic on reg_clk
// ============================================================================

module tfu_top_reg_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        cfg_ack_q;
  logic [31:0] cfg_rdata_q;
  logic        request_q;
  logic        request_write_q;
  logic [9:0]  request_addr_q;
  logic [31:0] request_wdata_q;
  logic        acknowledge_sync;
  logic        start;
  logic        complete;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst)
      cfg_req_q <= 1'b0;
    else
      cfg_req_q <= cfg_req;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  tfu_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Request and acknowledge
  // A new request waits for the core's acknowledge of the last one to fall,
  // which also covers an access abandoned by a register reset.
  assign start    = cfg_req_q && !cfg_ack_q && !request_q && !acknowledge_sync;
  assign complete = request_q && acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      if (start)
        request_q <= 1'b1;
      else if (complete)
        request_q <= 1'b0;
      // A request withdrawn as a register reset begins is not acknowledged.
      if (complete && cfg_req_q)
        cfg_ack_q <= 1'b1;
      else if (!cfg_req_q)
        cfg_ack_q <= 1'b0;
    end
  end

  // Held request fields cross to core_clk under the request.
  always_ff @(posedge clk) begin
    if (start) begin
      request_write_q <= cfg_write_q;
      request_addr_q  <= cfg_addr_q;
      request_wdata_q <= cfg_wdata_q;
    end
  end

  // Read data crosses under the acknowledge.
  always_ff @(posedge clk) begin
    if (complete)
      cfg_rdata_q <= acknowledge_rdata;
  end

  assign cfg_ack       = cfg_ack_q;
  assign cfg_rdata     = cfg_rdata_q;
  assign request       = request_q;
  assign request_write = request_write_q;
  assign request_addr  = request_addr_q;
  assign request_wdata = request_wdata_q;

endmodule

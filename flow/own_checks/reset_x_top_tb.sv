// ============================================================================
// reset_x_top_tb.sv  Known control outputs of the top after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real CORE_HALF = 0.4685;
  localparam real REG_HALF  = 2.5;
  localparam int  CORE_RESET_EDGES = 16;
  localparam int  REG_RESET_EDGES  = 8;
  localparam int  RUN_EDGES        = 400;

  // Edges after the assertion from which each output must be known
  localparam int  CORE_DEFINED = 5;
  localparam int  REG_DEFINED  = 3;
  localparam int  BVH_DEFINED  = 3;

  logic         core_clk = 1'b0;
  logic         reg_clk  = 1'b0;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         hit_ready;
  logic         bvh_out_valid;
  logic [575:0] bvh_out_data;
  logic         l2_req_valid;
  logic [47:0]  l2_req_addr;
  logic [5:0]   l2_req_id;
  logic         ret_valid;
  logic [95:0]  ret_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [8:0]   scan_out;

  int core_edges;
  int reg_edges;
  int errors;

  tfu_top dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_data      (192'd0),
    .bvh_out_valid (bvh_out_valid),
    .bvh_out_data  (bvh_out_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (1'b1),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (1'b0),
    .l2_fill_id    (6'd0),
    .l2_fill_data  (512'd0),
    .bvh_in_valid  (1'b0),
    .bvh_in_data   (576'd0),
    .ret_valid     (ret_valid),
    .ret_ready     (1'b1),
    .ret_data      (ret_data),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (10'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF)  reg_clk  = ~reg_clk;

  // Both resets are asserted at time 0, with every register unknown
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    core_edges = 0;
    reg_edges  = 0;
    errors     = 0;
    $timeformat(-9, 3, " ns", 0);
  end

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges + 1 == CORE_RESET_EDGES)
      core_rst_n <= 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
    if (reg_edges + 1 == REG_RESET_EDGES)
      reg_rst_n <= 1'b1;
  end

  // Checks on the falling edges, between the registers' updates
  always @(negedge core_clk) begin
    if (core_edges >= CORE_DEFINED) begin
      if ($isunknown({hit_ready, l2_req_valid, ret_valid}))
        report("hit_ready l2_req_valid ret_valid", {hit_ready, l2_req_valid, ret_valid});
    end
    if (core_edges >= BVH_DEFINED && $isunknown(bvh_out_valid))
      report("bvh_out_valid", bvh_out_valid);
    if (core_edges >= RUN_EDGES) begin
      $display("reset check tfu_top: %0d core edges, %0d reg edges, %0d unknown samples",
               core_edges, reg_edges, errors);
      if (errors > 0)
        $error("control outputs of tfu_top unknown after reset");
      $finish;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= REG_DEFINED && $isunknown(cfg_ack))
      report("cfg_ack", cfg_ack);
  end

  task automatic report(string names, logic [2:0] value);
    errors++;
    if (errors <= 10)
      $display("UNKNOWN %t: %s = %b", $realtime, names, value);
  endtask

endmodule

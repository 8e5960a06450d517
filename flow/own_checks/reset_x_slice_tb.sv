// ============================================================================
// reset_x_slice_tb.sv  Known control outputs of the slice after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_slice_tb;

  localparam real CORE_HALF   = 0.4685;
  localparam int  RESET_EDGES = 8;
  localparam int  RUN_EDGES   = 400;

  // One edge for the slice's reset register and one for the output register
  localparam int  DEFINED = 2;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         dist_credit;
  logic         dist_clear_done;
  logic         miss_valid;
  logic [47:0]  miss_addr;
  logic         fill_credit;
  logic         tex_valid;
  logic [95:0]  tex_data;
  logic [7:0]   scan_out;

  int edges;
  int errors;

  tfu_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .dist_valid      (1'b0),
    .dist_clear      (1'b0),
    .dist_data       (256'd0),
    .dist_credit     (dist_credit),
    .dist_clear_done (dist_clear_done),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .miss_credit     (1'b0),
    .fill_valid      (1'b0),
    .fill_data       (512'd0),
    .fill_credit     (fill_credit),
    .tex_valid       (tex_valid),
    .tex_data        (tex_data),
    .tex_credit      (1'b0)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    core_rst_n = 1'b0;
    edges      = 0;
    errors     = 0;
    $timeformat(-9, 3, " ns", 0);
  end

  always @(posedge core_clk) begin
    edges <= edges + 1;
    if (edges + 1 == RESET_EDGES)
      core_rst_n <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (edges >= DEFINED &&
        $isunknown({dist_credit, dist_clear_done, miss_valid, fill_credit, tex_valid})) begin
      errors++;
      if (errors <= 10)
        $display("UNKNOWN %t: dist_credit dist_clear_done miss_valid fill_credit tex_valid = %b",
                 $realtime, {dist_credit, dist_clear_done, miss_valid, fill_credit, tex_valid});
    end
    if (edges >= RUN_EDGES) begin
      $display("reset check tfu_slice: %0d edges, %0d unknown samples", edges, errors);
      if (errors > 0)
        $error("control outputs of tfu_slice unknown after reset");
      $finish;
    end
  end

endmodule

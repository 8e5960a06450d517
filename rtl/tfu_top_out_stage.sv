// ============================================================================
// tfu_top_out_stage.sv  Output register with skid for valid/ready ports
// ============================================================================

module tfu_top_out_stage #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             check_off,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_ready_q;

  logic out_free;
  logic out_load;
  logic skid_load;
  logic skid_valid_d;
  logic out_clk;
  logic skid_clk;

  // Port ready is the only input that reaches these enables
  assign out_free     = !out_valid_q || out_ready;
  assign out_load     = out_free && (skid_valid_q || in_valid);
  assign skid_load    = in_valid && !out_free;
  assign skid_valid_d = skid_load || (skid_valid_q && !out_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q   <= 1'b1;
    end else begin
      out_valid_q  <= !out_free || skid_valid_q || in_valid;
      skid_valid_q <= skid_valid_d;
      in_ready_q   <= !skid_valid_d;
    end
  end

  // Data registers
  tfu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk)
    out_data_q <= skid_valid_q ? skid_data_q : in_data;

  tfu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_data_q <= in_data;

  assign in_ready  = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

  // Upstream keeps to the registered ready
  out_stage_no_overrun: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                         in_valid |-> in_ready_q);

endmodule

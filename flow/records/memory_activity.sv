// ============================================================================
// memory_activity.sv  Enabled cycles of every memory clock gate
// ============================================================================

package memory_activity_pkg;
  bit     window_open   = 1'b0;
  longint window_cycles = 0;
endpackage

// ----------------------------------------------------------------------------
// Window
// ----------------------------------------------------------------------------

// The window opens at the first core clock edge after the core reset input
// is released and stays open to the end of the run.
module memory_activity_window (
  input  logic core_clk,
  input  logic core_rst_n
);

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1)
      memory_activity_pkg::window_open = 1'b1;
    if (memory_activity_pkg::window_open)
      memory_activity_pkg::window_cycles++;
  end

  final
    $display("MEMORY_ACTIVITY window %0d", memory_activity_pkg::window_cycles);

endmodule

// ----------------------------------------------------------------------------
// Clock pin counter
// ----------------------------------------------------------------------------

// Counts the gate enable at each core clock edge and the edges of the gated
// clock itself. The two agree while scan_en is low. select counts the
// memory's own enable of the pin, where it differs from the gate's.
module memory_clock_counter #(
  parameter string PIN = "clk"
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic enable,
  input  logic select
);

  longint enabled  = 0;
  longint edges    = 0;
  longint selected = 0;

  always @(posedge clk)
    if (memory_activity_pkg::window_open) begin
      enabled  += longint'(enable === 1'b1);
      selected += longint'(select === 1'b1);
    end

  always @(posedge gated_clk)
    if (memory_activity_pkg::window_open)
      edges++;

  final
    $display("MEMORY_ACTIVITY pin %m %s %0d %0d %0d", PIN, enabled, edges, selected);

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind tfu_top memory_activity_window u_activity_window (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n)
);

bind tfu_ram_256x32 memory_clock_counter #("clk") u_activity (
  .clk       (clk),
  .gated_clk (memory_clock),
  .enable    (enable),
  .select    (enable)
);

bind tfu_ram_256x128 memory_clock_counter #("clk") u_activity (
  .clk       (clk),
  .gated_clk (memory_clock),
  .enable    (enable),
  .select    (enable)
);

bind tfu_ram_64x256 memory_clock_counter #("clk") u_activity (
  .clk       (clk),
  .gated_clk (memory_clock),
  .enable    (enable),
  .select    (enable)
);

bind tfu_rf_64x64 memory_clock_counter #("rclk") u_read_activity (
  .clk       (clk),
  .gated_clk (read_clock),
  .enable    (read_enable),
  .select    (read_enable)
);

bind tfu_rf_64x64 memory_clock_counter #("wclk") u_write_activity (
  .clk       (clk),
  .gated_clk (write_clock),
  .enable    (write_enable),
  .select    (write_enable)
);

bind tfu_rf_32x46 memory_clock_counter #("rclk") u_read_activity (
  .clk       (clk),
  .gated_clk (read_clock),
  .enable    (read_enable),
  .select    (read_enable)
);

bind tfu_rf_32x46 memory_clock_counter #("wclk") u_write_activity (
  .clk       (clk),
  .gated_clk (write_clock),
  .enable    (write_clock_enable),
  .select    (write_enable)
);

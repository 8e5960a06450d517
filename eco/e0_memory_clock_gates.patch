E0 memory clock gates

Every memory clock pin is driven by a clock gate of its own, a drive-8 cell
behind the new wrapper tfu_memory_clock_gate. Each gate is enabled by the
enable of its port, except the tag write clocks, which are enabled by the
registered lookup of their parity. The test enable of every gate is scan_en.

The patch is applied with patch -p1 -F0 to a copy of rtl/ in build/e0/rtl.

--- a/rtl/tfu_memory_clock_gate.sv
+++ b/rtl/tfu_memory_clock_gate.sv
@@ -0,0 +1,22 @@
+// ============================================================================
+// tfu_memory_clock_gate.sv  Clock gate for a memory clock pin
+// ============================================================================
+
+module tfu_memory_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // Drive 8 is needed for the 25 fF of a memory clock pin. The drive-1 gate of
+  // tfu_clock_gate gives about 357 ps of transition there at SS, and this one
+  // about 40 ps, within the 60 ps clock limit.
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/tfu_ram_256x128.sv
+++ b/rtl/tfu_ram_256x128.sv
@@ -4,6 +4,7 @@
 
 module tfu_ram_256x128 (
   input  logic             clk,
+  input  logic             test_enable,
   input  logic             enable,
   input  logic             write,
   input  logic [7:0]       address,
@@ -11,8 +12,17 @@
   output logic [127:0]      read_data
 );
 
+  logic memory_clock;
+
+  tfu_memory_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (memory_clock)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (memory_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/tfu_ram_256x32.sv
+++ b/rtl/tfu_ram_256x32.sv
@@ -4,6 +4,7 @@
 
 module tfu_ram_256x32 (
   input  logic             clk,
+  input  logic             test_enable,
   input  logic             enable,
   input  logic             write,
   input  logic [7:0]       address,
@@ -11,8 +12,17 @@
   output logic [31:0]      read_data
 );
 
+  logic memory_clock;
+
+  tfu_memory_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (memory_clock)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (memory_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/tfu_ram_64x256.sv
+++ b/rtl/tfu_ram_64x256.sv
@@ -4,6 +4,7 @@
 
 module tfu_ram_64x256 (
   input  logic             clk,
+  input  logic             test_enable,
   input  logic             enable,
   input  logic             write,
   input  logic [5:0]       address,
@@ -11,8 +12,17 @@
   output logic [255:0]      read_data
 );
 
+  logic memory_clock;
+
+  tfu_memory_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (memory_clock)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (memory_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/tfu_rf_32x46.sv
+++ b/rtl/tfu_rf_32x46.sv
@@ -4,21 +4,40 @@
 
 module tfu_rf_32x46 (
   input  logic             clk,
+  input  logic             test_enable,
   input  logic             read_enable,
   input  logic [4:0]       read_address,
   output logic [45:0]      read_data,
   input  logic             write_enable,
+  input  logic             write_clock_enable,
   input  logic [4:0]       write_address,
   input  logic [45:0]      write_mask,
   input  logic [45:0]      write_data
 );
 
+  logic read_clock;
+  logic write_clock;
+
+  tfu_memory_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clock)
+  );
+
+  tfu_memory_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clock)
+  );
+
   fakeregfile_32x46 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clock),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clock),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wmask_in  (write_mask),
--- a/rtl/tfu_rf_64x64.sv
+++ b/rtl/tfu_rf_64x64.sv
@@ -4,6 +4,7 @@
 
 module tfu_rf_64x64 (
   input  logic             clk,
+  input  logic             test_enable,
   input  logic             read_enable,
   input  logic [5:0]       read_address,
   output logic [63:0]      read_data,
@@ -13,12 +14,29 @@
   input  logic [63:0]      write_data
 );
 
+  logic read_clock;
+  logic write_clock;
+
+  tfu_memory_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clock)
+  );
+
+  tfu_memory_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clock)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clock),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clock),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wmask_in  (write_mask),
--- a/rtl/tfu_slice_queue.sv
+++ b/rtl/tfu_slice_queue.sv
@@ -157,6 +157,7 @@
 
   tfu_rf_64x64 u_tap_array (
     .clk           (clk),
+    .test_enable   (scan_en),
     .read_enable   (read_issue),
     .read_address  (read_pointer_q),
     .read_data     (tap_read_data),
@@ -168,6 +169,7 @@
 
   tfu_rf_64x64 u_line_array (
     .clk           (clk),
+    .test_enable   (scan_en),
     .read_enable   (read_issue),
     .read_address  (read_pointer_q),
     .read_data     (line_read_data),
--- a/rtl/tfu_slice_tag.sv
+++ b/rtl/tfu_slice_tag.sv
@@ -296,15 +296,21 @@
     logic        capture_clock;
     logic [45:0] captured_q;
 
+    // The write clock is enabled by the registered lookup, not by the miss,
+    // which reaches the memory only 21 to 44 ps ahead of its setup at SS.
+    // The gate's latch needs about 87 ps ahead of its earlier clock, and the
+    // memory's own write enable still selects the writes.
     tfu_rf_32x46 u_tags (
-      .clk           (clk),
-      .read_enable   (s1_lookup_q && s1_parity_q == 1'(parity)),
-      .read_address  (s1_set_q),
-      .read_data     (tag_read_data[parity]),
-      .write_enable  (tag_write && s3_parity_q == 1'(parity)),
-      .write_address (s3_set_q),
-      .write_mask    (tag_write_mask),
-      .write_data    ({s3_tag_q, s3_tag_q})
+      .clk                (clk),
+      .test_enable        (scan_en),
+      .read_enable        (s1_lookup_q && s1_parity_q == 1'(parity)),
+      .read_address       (s1_set_q),
+      .read_data          (tag_read_data[parity]),
+      .write_enable       (tag_write && s3_parity_q == 1'(parity)),
+      .write_clock_enable (s3_lookup_q && s3_parity_q == 1'(parity)),
+      .write_address      (s3_set_q),
+      .write_mask         (tag_write_mask),
+      .write_data         ({s3_tag_q, s3_tag_q})
     );
 
     tfu_clock_gate u_capture_gate (
--- a/rtl/tfu_slice_texel.sv
+++ b/rtl/tfu_slice_texel.sv
@@ -203,12 +203,13 @@
 
   for (genvar bank = 0; bank < 8; bank++) begin : g_bank
     tfu_ram_256x32 u_bank (
-      .clk        (clk),
-      .enable     (bank_enable_q[bank]),
-      .write      (bank_write_q),
-      .address    (bank_address_q[bank % 4]),
-      .write_data (bank_write_data[bank % 4]),
-      .read_data  (bank_read_data[bank])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .enable      (bank_enable_q[bank]),
+      .write       (bank_write_q),
+      .address     (bank_address_q[bank % 4]),
+      .write_data  (bank_write_data[bank % 4]),
+      .read_data   (bank_read_data[bank])
     );
   end
 
--- a/rtl/tfu_top_fill.sv
+++ b/rtl/tfu_top_fill.sv
@@ -115,21 +115,23 @@
   assign ram_address  = fill_write ? in_id_q : forward_slot;
 
   tfu_ram_64x256 u_staging_low (
-    .clk        (clk),
-    .enable     (ram_enable),
-    .write      (fill_write),
-    .address    (ram_address),
-    .write_data (in_data_q[255:0]),
-    .read_data  (ram_read_data[255:0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (ram_enable),
+    .write       (fill_write),
+    .address     (ram_address),
+    .write_data  (in_data_q[255:0]),
+    .read_data   (ram_read_data[255:0])
   );
 
   tfu_ram_64x256 u_staging_high (
-    .clk        (clk),
-    .enable     (ram_enable),
-    .write      (fill_write),
-    .address    (ram_address),
-    .write_data (in_data_q[511:256]),
-    .read_data  (ram_read_data[511:256])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (ram_enable),
+    .write       (fill_write),
+    .address     (ram_address),
+    .write_data  (in_data_q[511:256]),
+    .read_data   (ram_read_data[511:256])
   );
 
   // Staging output and forwarding registers
--- a/rtl/tfu_top_intake.sv
+++ b/rtl/tfu_top_intake.sv
@@ -105,12 +105,13 @@
   assign ram_address = ram_request ? ram_index : s0_data_q[39:32];
 
   tfu_ram_256x128 u_descriptor_ram (
-    .clk        (clk),
-    .enable     (ram_enable),
-    .write      (ram_request && ram_write),
-    .address    (ram_address),
-    .write_data (ram_write_data),
-    .read_data  (ram_read_data)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (ram_enable),
+    .write       (ram_request && ram_write),
+    .address     (ram_address),
+    .write_data  (ram_write_data),
+    .read_data   (ram_read_data)
   );
 
   tfu_clock_gate u_s1_gate (

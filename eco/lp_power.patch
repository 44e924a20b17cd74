diff --git a/rtl/dqc_batch_inverter.sv b/rtl/dqc_batch_inverter.sv
index ccce158..12c960f 100644
--- a/rtl/dqc_batch_inverter.sv
+++ b/rtl/dqc_batch_inverter.sv
@@ -160,30 +160,33 @@ module dqc_batch_inverter
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     dqc_sram_256x32 u_point (
-      .clk        (clk),
-      .enable     (point_enable[bank]),
-      .write      (point_write),
-      .address    (point_address),
-      .write_data ({1'b0, next_point}),
-      .read_data  (point_read_data[bank])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .enable      (point_enable[bank]),
+      .write       (point_write),
+      .address     (point_address),
+      .write_data  ({1'b0, next_point}),
+      .read_data   (point_read_data[bank])
     );
 
     dqc_sram_256x128 u_prefix (
-      .clk        (clk),
-      .enable     (prefix_enable[bank]),
-      .write      (prefix_write),
-      .address    (prefix_address),
-      .write_data ({4'b0, prefix_write_value}),
-      .read_data  (prefix_read_data[bank])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .enable      (prefix_enable[bank]),
+      .write       (prefix_write),
+      .address     (prefix_address),
+      .write_data  ({4'b0, prefix_write_value}),
+      .read_data   (prefix_read_data[bank])
     );
 
     dqc_sram_256x128 u_rowsum (
-      .clk        (clk),
-      .enable     (rowsum_enable[bank]),
-      .write      (rowsum_write),
-      .address    (rowsum_address),
-      .write_data ({4'b0, rowsum_value}),
-      .read_data  (rowsum_read_data[bank])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .enable      (rowsum_enable[bank]),
+      .write       (rowsum_write),
+      .address     (rowsum_address),
+      .write_data  ({4'b0, rowsum_value}),
+      .read_data   (rowsum_read_data[bank])
     );
   end
 
diff --git a/rtl/dqc_column_combiner.sv b/rtl/dqc_column_combiner.sv
index b228824..b16635e 100644
--- a/rtl/dqc_column_combiner.sv
+++ b/rtl/dqc_column_combiner.sv
@@ -118,21 +118,23 @@ module dqc_column_combiner
   assign high_write = alpha_write && alpha_bank;
 
   dqc_sram_128x64 u_alpha_low (
-    .clk        (clk),
-    .enable     (low_read || low_write),
-    .write      (low_write),
-    .address    (low_write ? alpha_address : (pass_start ? 7'd0 : next_index)),
-    .write_data (alpha_data),
-    .read_data  (low_read_data)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (low_read || low_write),
+    .write       (low_write),
+    .address     (low_write ? alpha_address : (pass_start ? 7'd0 : next_index)),
+    .write_data  (alpha_data),
+    .read_data   (low_read_data)
   );
 
   dqc_sram_128x64 u_alpha_high (
-    .clk        (clk),
-    .enable     (high_read || high_write),
-    .write      (high_write),
-    .address    (high_write ? alpha_address : (pass_start ? 7'd0 : next_index)),
-    .write_data (alpha_data),
-    .read_data  (high_read_data)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (high_read || high_write),
+    .write       (high_write),
+    .address     (high_write ? alpha_address : (pass_start ? 7'd0 : next_index)),
+    .write_data  (alpha_data),
+    .read_data   (high_read_data)
   );
 
   // ALPHA CAPTURE
diff --git a/rtl/dqc_sram_128x64.sv b/rtl/dqc_sram_128x64.sv
index 771dccc..9bd4ace 100644
--- a/rtl/dqc_sram_128x64.sv
+++ b/rtl/dqc_sram_128x64.sv
@@ -1,6 +1,7 @@
 // Wrapper of one 128x64 single-port SRAM macro.
 module dqc_sram_128x64 (
   input  logic clk,
+  input  logic test_enable,
   input  logic enable,
   input  logic write,
   input  logic [6:0] address,
@@ -8,8 +9,20 @@ module dqc_sram_128x64 (
   output logic [63:0] read_data
 );
 
+  // MACRO CLOCK
+  // The macro sees an edge only in a cycle that reads or writes it, since the kit's model charges every edge
+  // as an access.
+  logic macro_clk;
+
+  dqc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff --git a/rtl/dqc_sram_256x128.sv b/rtl/dqc_sram_256x128.sv
index 579f457..ca2789e 100644
--- a/rtl/dqc_sram_256x128.sv
+++ b/rtl/dqc_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Wrapper of one 256x128 single-port SRAM macro.
 module dqc_sram_256x128 (
   input  logic clk,
+  input  logic test_enable,
   input  logic enable,
   input  logic write,
   input  logic [7:0] address,
@@ -8,8 +9,20 @@ module dqc_sram_256x128 (
   output logic [127:0] read_data
 );
 
+  // MACRO CLOCK
+  // The macro sees an edge only in a cycle that reads or writes it, since the kit's model charges every edge
+  // as an access.
+  logic macro_clk;
+
+  dqc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff --git a/rtl/dqc_sram_256x32.sv b/rtl/dqc_sram_256x32.sv
index 5c49e24..3353b93 100644
--- a/rtl/dqc_sram_256x32.sv
+++ b/rtl/dqc_sram_256x32.sv
@@ -1,6 +1,7 @@
 // Wrapper of one 256x32 single-port SRAM macro.
 module dqc_sram_256x32 (
   input  logic clk,
+  input  logic test_enable,
   input  logic enable,
   input  logic write,
   input  logic [7:0] address,
@@ -8,8 +9,20 @@ module dqc_sram_256x32 (
   output logic [31:0] read_data
 );
 
+  // MACRO CLOCK
+  // The macro sees an edge only in a cycle that reads or writes it, since the kit's model charges every edge
+  // as an access.
+  logic macro_clk;
+
+  dqc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),

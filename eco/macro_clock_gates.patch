# ----------------------------------------------------------------------------
# macro_clock_gates.patch  Clock gate on each macro port, release 1.1
# ----------------------------------------------------------------------------

diff -ru a/rtl/thebe_edge.sv b/rtl/thebe_edge.sv
--- a/rtl/thebe_edge.sv	2026-12-21 10:54:07.909661114 +0000
+++ b/rtl/thebe_edge.sv	2026-12-21 10:54:08.260650799 +0000
@@ -7,6 +7,7 @@
 (
   input  logic              clk,
   input  logic              clk_free,
+  input  logic              test_mode,
   input  logic              rst,
   input  logic              stall,
   input  logic [6:0]        cycle,
@@ -138,6 +139,7 @@
 
   thebe_line_ram u_line_y0 (
     .clk        (clk_free),
+    .test_mode  (test_mode),
     .stall      (stall),
     .request    (y0_request),
     .write      (luma_write),
@@ -148,6 +150,7 @@
 
   thebe_line_ram u_line_y1 (
     .clk        (clk_free),
+    .test_mode  (test_mode),
     .stall      (stall),
     .request    (y1_request),
     .write      (luma_write),
@@ -158,6 +161,7 @@
 
   thebe_line_ram u_line_cb (
     .clk        (clk_free),
+    .test_mode  (test_mode),
     .stall      (stall),
     .request    (chroma_request),
     .write      (chroma_write),
@@ -168,6 +172,7 @@
 
   thebe_line_ram u_line_cr (
     .clk        (clk_free),
+    .test_mode  (test_mode),
     .stall      (stall),
     .request    (chroma_request),
     .write      (chroma_write),
@@ -302,6 +307,7 @@
 
   thebe_sub_ram u_sub (
     .clk        (clk_free),
+    .test_mode  (test_mode),
     .stall      (stall),
     .request    (sub_request),
     .write      (sub_write),
diff -ru a/rtl/thebe_ird.sv b/rtl/thebe_ird.sv
--- a/rtl/thebe_ird.sv	2026-12-21 10:54:07.911479224 +0000
+++ b/rtl/thebe_ird.sv	2026-12-21 10:54:08.262417672 +0000
@@ -223,6 +223,7 @@
   thebe_edge u_edge (
     .clk             (gated_clk[REGION_EDGE]),
     .clk_free        (clk),
+    .test_mode       (test_mode),
     .rst             (rst),
     .stall           (stall[REGION_EDGE]),
     .cycle           (cycle),
@@ -266,6 +267,7 @@
   // Residual buffers, even rows in A and odd rows in B
   thebe_resid_ram u_resid_a (
     .clk             (clk),
+    .test_mode       (test_mode),
     .stall           (stall[REGION_PRED]),
     .write_request   (resid_write),
     .write_address   (resid_write_address),
@@ -277,6 +279,7 @@
 
   thebe_resid_ram u_resid_b (
     .clk             (clk),
+    .test_mode       (test_mode),
     .stall           (stall[REGION_PRED]),
     .write_request   (resid_write),
     .write_address   (resid_write_address),
diff -ru a/rtl/thebe_line_ram.sv b/rtl/thebe_line_ram.sv
--- a/rtl/thebe_line_ram.sv	2026-12-21 10:54:07.911677606 +0000
+++ b/rtl/thebe_line_ram.sv	2026-12-21 10:54:08.253726493 +0000
@@ -4,6 +4,7 @@
 
 module thebe_line_ram (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        stall,
   input  logic        request,
   input  logic        write,
@@ -12,10 +13,23 @@
   output logic [63:0] read_data
 );
 
+  logic enable;
+  logic macro_clk;
+
   // A request held by the stall acted before it and must not act again
+  assign enable = request & ~stall;
+
+  // The macro's clock runs only on the edges that it acts on
+  thebe_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .test_mode (test_mode),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
-    .ce_in   (request & ~stall),
+    .clk     (macro_clk),
+    .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
diff -ru a/rtl/thebe_resid_ram.sv b/rtl/thebe_resid_ram.sv
--- a/rtl/thebe_resid_ram.sv	2026-12-21 10:54:07.913452084 +0000
+++ b/rtl/thebe_resid_ram.sv	2026-12-21 10:54:08.258889926 +0000
@@ -4,6 +4,7 @@
 
 module thebe_resid_ram (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        stall,
   input  logic        write_request,
   input  logic [6:0]  write_address,
@@ -13,15 +14,38 @@
   output logic [63:0] read_data
 );
 
+  logic write_enable;
+  logic read_enable;
+  logic write_clk;
+  logic read_clk;
+
   // A request held by the stall acted before it and must not act again
+  assign write_enable = write_request & ~stall;
+  assign read_enable = read_request & ~stall;
+
+  // Each port's clock runs only on the edges that it acts on
+  thebe_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .test_mode (test_mode),
+    .gated_clk (write_clk)
+  );
+
+  thebe_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .test_mode (test_mode),
+    .gated_clk (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
-    .wen_in    (write_request & ~stall),
+    .wclk      (write_clk),
+    .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
-    .ren_in    (read_request & ~stall),
+    .rclk      (read_clk),
+    .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
   );
diff -ru a/rtl/thebe_sub_ram.sv b/rtl/thebe_sub_ram.sv
--- a/rtl/thebe_sub_ram.sv	2026-12-21 10:54:07.913682025 +0000
+++ b/rtl/thebe_sub_ram.sv	2026-12-21 10:54:08.255726584 +0000
@@ -4,6 +4,7 @@
 
 module thebe_sub_ram (
   input  logic         clk,
+  input  logic         test_mode,
   input  logic         stall,
   input  logic         request,
   input  logic         write,
@@ -12,10 +13,23 @@
   output logic [255:0] read_data
 );
 
+  logic enable;
+  logic macro_clk;
+
   // A request held by the stall acted before it and must not act again
+  assign enable = request & ~stall;
+
+  // The macro's clock runs only on the edges that it acts on
+  thebe_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .test_mode (test_mode),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
-    .ce_in   (request & ~stall),
+    .clk     (macro_clk),
+    .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),

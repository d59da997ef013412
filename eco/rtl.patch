diff -ru a/rtl/common/reset_sync.sv b/rtl/common/reset_sync.sv
--- a/rtl/common/reset_sync.sv
+++ b/rtl/common/reset_sync.sv
@@ -4,7 +4,8 @@
     input  logic clk,
     input  logic rst_in_n,
     input  logic test_mode,
-    output logic rst_out_n
+    output logic rst_out_n,
+    output logic rst_early_n
 );
 
     logic stage1;
@@ -31,4 +32,9 @@
 
     assign rst_out_n = retime2 | test_mode;
 
+    // Give the first retimed stage too. It can take an assertion one edge late, and
+    // gating a write with both stages drops it all the same. It only gates enables,
+    // so test mode leaves it alone.
+    assign rst_early_n = retime1;
+
 endmodule
diff -ru a/rtl/top/ahb_slave.sv b/rtl/top/ahb_slave.sv
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -3,6 +3,7 @@
 module ahb_slave (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         rst_early_n,
     input  logic         scan_en,
 
     input  logic         ahb_sel,
@@ -146,8 +147,9 @@
     // Hand a core-side access to the crossing. An install's request waits two cycles after its
     // write data is sampled: a fabric reset that the master saw before the data phase reaches this
     // slave through the synchronizer within those cycles, so the data of an abandoned write never
-    // starts an install.
-    assign xfer_start = state == CORE && !started && !core_in_reset && install_hold == 2'd0;
+    // starts an install. The first retimed reset stage gates the request too, because that stage
+    // may take the assertion one edge late, and the second stage is then too late for the request.
+    assign xfer_start = state == CORE && !started && !core_in_reset && install_hold == 2'd0 && rst_early_n;
     assign xfer_abort = state == CORE && core_in_reset;
     assign xfer_kind = access_kind;
     assign xfer_port = access_port;
@@ -223,7 +225,9 @@
 
     // Key writes, held two cycles after their data phase before they reach the register. A
     // fabric reset that the master saw before the end of the data phase reaches this slave within
-    // those cycles and drops the write, so an abandoned write's data is never stored.
+    // those cycles and drops the write, so an abandoned write's data is never stored. The store
+    // is gated by the first retimed reset stage as well, for the case where it takes the
+    // assertion one edge late.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             key_write <= 1'b0;
@@ -256,7 +260,7 @@
 
         clock_gate u_key_gate (
             .clk         (clk),
-            .enable      (rst_n && key_held_valid[1] && key_held_select[1] == 2'(k)),
+            .enable      (rst_n && rst_early_n && key_held_valid[1] && key_held_select[1] == 2'(k)),
             .test_enable (scan_en),
             .gated_clk   (key_clk)
         );
diff -ru a/rtl/top/grebe_auth.sv b/rtl/top/grebe_auth.sv
--- a/rtl/top/grebe_auth.sv
+++ b/rtl/top/grebe_auth.sv
@@ -119,19 +119,22 @@
     // Reset synchronizers
     logic core_reset_n;
     logic fabric_reset_n;
+    logic fabric_reset_early_n;
 
     reset_sync u_core_reset_sync (
         .clk       (core_clk),
-        .rst_in_n  (core_rst_n),
-        .test_mode (test_mode),
-        .rst_out_n (core_reset_n)
+        .rst_in_n    (core_rst_n),
+        .test_mode   (test_mode),
+        .rst_out_n   (core_reset_n),
+        .rst_early_n ()
     );
 
     reset_sync u_fabric_reset_sync (
         .clk       (fabric_clk),
-        .rst_in_n  (fabric_rst_n),
-        .test_mode (test_mode),
-        .rst_out_n (fabric_reset_n)
+        .rst_in_n    (fabric_rst_n),
+        .test_mode   (test_mode),
+        .rst_out_n   (fabric_reset_n),
+        .rst_early_n (fabric_reset_early_n)
     );
 
     // Top chains are stitched after placement
@@ -153,6 +156,7 @@
     ahb_slave u_ahb_slave (
         .clk             (fabric_clk),
         .rst_n           (fabric_reset_n),
+        .rst_early_n     (fabric_reset_early_n),
         .scan_en         (scan_en),
         .ahb_sel         (ahb_sel),
         .ahb_addr        (ahb_addr),

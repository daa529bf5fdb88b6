deliberate test bug: reproduces mutant 15 of sign-off's draw --seed 5, the second stage of
u_apb.u_sync_request without its reset, so it keeps loading during a core reset

--- a/rtl/dbf_apb.sv
+++ b/rtl/dbf_apb.sv
@@ -417,12 +417,22 @@
   end
 
   // Core side of the handshake
-  dbf_sync u_sync_request (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (request_q),
-    .q     (request_sync)
-  );
+  logic request_stage1_q;
+  logic request_stage2_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_stage1_q <= 1'b0;
+    end else begin
+      request_stage1_q <= request_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    request_stage2_q <= request_stage1_q;
+  end
+
+  assign request_sync = request_stage2_q;
 
   dbf_sync u_sync_apb_reset (
     .clk   (clk),

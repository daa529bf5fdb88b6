deliberate test bug: the first stage of CORE_SET in u_apb.u_sync_status is read inverted, which
the proof of mutant 15 of the draw --seed 3 must refuse

--- a/rtl/dbf_apb.sv
+++ b/rtl/dbf_apb.sv
@@ -365,14 +365,20 @@
   );
 
   // Status from the core
-  dbf_sync #(
-    .WIDTH (4)
-  ) u_sync_status (
-    .clk   (pclk),
-    .rst_n (presetn),
-    .d     ({dropped_toggle_q, core_idle_q, has_set_q, need_q}),
-    .q     (status_sync)
-  );
+  logic [3:0] status_stage1_q;
+  logic [3:0] status_stage2_q;
+
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      status_stage1_q <= 4'd0;
+      status_stage2_q <= 4'd0;
+    end else begin
+      status_stage1_q <= {dropped_toggle_q, core_idle_q, has_set_q, need_q};
+      status_stage2_q <= status_stage1_q ^ 4'b0010;
+    end
+  end
+
+  assign status_sync = status_stage2_q;
 
   assign need_sync           = status_sync[0];
   assign core_set_sync       = status_sync[1];

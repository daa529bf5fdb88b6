deliberate test bug: the window buffer wrapper captures the read data of odd addresses only,
which the proof of mutants 93 and 94 of the draws --seed 5 and --seed 4 must refuse

--- a/rtl/dbf_sram_256x64.sv
+++ b/rtl/dbf_sram_256x64.sv
@@ -35,7 +35,7 @@
 
   // Read data capture at the pin edge
   always_ff @(posedge clk) begin
-    read_q <= en & ~we;
+    read_q <= en & ~we & addr[0];
   end
 
   always_ff @(posedge clk) begin

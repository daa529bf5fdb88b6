deliberate test bug: an edge pass leaves reset busy, which the proof of mutant 99 of the draw
--seed 5 must refuse

--- a/rtl/dbf_edge_pass.sv
+++ b/rtl/dbf_edge_pass.sv
@@ -237,7 +237,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      done_q <= 1'b1;
+      done_q <= 1'b0;
     end else if (p_start) begin
       done_q <= 1'b0;
     end else if (!done_q && finish) begin

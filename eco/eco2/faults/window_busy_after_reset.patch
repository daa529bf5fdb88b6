deliberate test bug: the window unit leaves reset busy, which the proof of mutant 8 of the draw
--seed 5 must refuse

--- a/rtl/dbf_window.sv
+++ b/rtl/dbf_window.sv
@@ -152,7 +152,7 @@
   // Control
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      w_done <= 1'b1;
+      w_done <= 1'b0;
       pix_ready <= 1'b0;
       taken_q <= '0;
       pixel_word_q <= '0;

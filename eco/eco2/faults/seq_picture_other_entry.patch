deliberate test bug: a new picture's slots carry the tag of the entry that it did not write,
which the proof of mutant 1 of the draw --seed 4 must refuse

--- a/rtl/dbf_seq.sv
+++ b/rtl/dbf_seq.sv
@@ -249,7 +249,7 @@
 
       if (step & new_picture) begin
         picture_q <= 1'b1;
-        tag_q <= free_index;
+        tag_q <= ~free_index;
         mx_q <= 8'd1;
         my_q <= 7'd0;
         entry_busy_q[free_index] <= 1'b1;

deliberate test bug: the deringing stage reads the deblocked buffer while it is done, which the
proof of mutant 92 of the draw --seed 4 must refuse

--- a/rtl/dbf_dering.sv
+++ b/rtl/dbf_dering.sv
@@ -113,7 +113,7 @@
 
   // A read is issued only when its row is sure of a queue entry, counting
   // the reads in flight, because buffer data cannot be held off once asked for.
-  assign issue = !d_done && (read_index != 6'(WORDS)) && ((reserved != 4'(DEPTH)) || pop);
+  assign issue = (read_index != 6'(WORDS)) && ((reserved != 4'(DEPTH)) || pop);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin

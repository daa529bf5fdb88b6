deliberate test bug: a start of the deringing stage marks its window row valid, which the proof
of mutant 32 of the draw --seed 4 must refuse

--- a/rtl/dbf_dering.sv
+++ b/rtl/dbf_dering.sv
@@ -392,7 +392,7 @@
       cur_last_visible <= 1'b0;
       window_active    <= 1'b0;
     end else if (d_start) begin
-      cur_valid <= 1'b0;
+      cur_valid <= 1'b1;
     end else begin
       if (pop) begin
         cur_valid        <= 1'b1;

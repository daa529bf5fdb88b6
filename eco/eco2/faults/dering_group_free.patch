deliberate test bug: the second filter group of the deringing stage toggles with no row in the
filter, which the proof of mutant 33 of the draw --seed 3 must refuse

--- a/rtl/dbf_dering.sv
+++ b/rtl/dbf_dering.sv
@@ -568,9 +568,7 @@
       if (out_last) begin
         d_done <= 1'b1;
       end
-      if (f1_valid) begin
-        group <= !last_group;
-      end
+      group <= !last_group;
       if (f1_take) begin
         d_out_plane <= f1_info.plane;
         d_out_cw    <= f1_cw;

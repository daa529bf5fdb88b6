deliberate test bug: reproduces mutant 18 of sign-off's draw --seed 5, bit 8 of the chroma line
stuck at 0 in u_dering.head_y, so a chroma row between lines 256 and 511 seems to lie 256 lines higher

--- a/rtl/dbf_dering.sv
+++ b/rtl/dbf_dering.sv
@@ -367,7 +367,9 @@
   assign head_waits = head_info.filtered && head_info.first;
   assign head_thr   = head_waits ? ready_thr : window_thr;
 
-  assign head_y            = line_y(head_info, d_slot.my);
+  logic [12:0] head_line;
+  assign head_line         = line_y(head_info, d_slot.my);
+  assign head_y            = head_info.chroma ? {head_line[12:9], 1'b0, head_line[7:0]} : head_line;
   assign head_height       = head_info.chroma ? chroma_height : luma_height;
   assign head_visible      = $signed(head_y) < $signed({2'b0, head_height});
   assign head_last_visible = head_info.last || ($signed(head_y + 13'd1) >= $signed({2'b0, head_height}));

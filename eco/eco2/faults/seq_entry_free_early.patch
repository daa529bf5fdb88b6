deliberate test bug: reproduces mutant 105 of sign-off's draw --seed 4, u_seq.step stuck at 1 in
'step & d_valid_q', so an entry is freed as soon as D holds the picture's last slot

--- a/rtl/dbf_seq.sv
+++ b/rtl/dbf_seq.sv
@@ -243,7 +243,7 @@
     end else begin
       picture_dropped <= step & new_dropped_picture;
 
-      if (step & d_valid_q & d_slot_q.last) begin
+      if (d_valid_q & d_slot_q.last) begin
         entry_busy_q[d_slot_q.tag] <= 1'b0;
       end
 

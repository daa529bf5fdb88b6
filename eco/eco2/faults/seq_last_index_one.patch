deliberate test bug: reproduces mutant 108 of sign-off's draw --seed 3, u_seq.last_index_q stuck at 1
wherever it is read

--- a/rtl/dbf_seq.sv
+++ b/rtl/dbf_seq.sv
@@ -133,7 +133,7 @@
 
   assign set_exists = set_valid | last_valid_q;
   assign entry_free = ~(&entry_busy_q);
-  assign free_index = entry_busy_q[~last_index_q] ? last_index_q : ~last_index_q;
+  assign free_index = entry_busy_q[1'b0] ? 1'b1 : 1'b0;
 
   always_comb begin
     new_valid = 1'b0;
@@ -280,7 +280,7 @@
       entry_q[0] <= '0;
       entry_q[1] <= '0;
     end else if (step & new_picture) begin
-      entry_q[free_index] <= set_valid ? set_cfg : entry_q[last_index_q];
+      entry_q[free_index] <= set_valid ? set_cfg : entry_q[1'b1];
     end
   end
 

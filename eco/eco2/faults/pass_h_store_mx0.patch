deliberate test bug: reproduces mutant 97 of sign-off's default draw, 'p_slot.mx != 8'd0' stuck at
1 in u_pass_h.st_allowed, so slot mx = 0 also writes store 1, at words 1016 to 1023

--- a/rtl/dbf_edge_pass.sv
+++ b/rtl/dbf_edge_pass.sv
@@ -948,7 +948,7 @@
     // MB's words, those of column h = 1 to store 0.
     assign st_select = raw_lower ? (int'(raw_phase_q) == LL) : (int'(result_phase_q) == LL);
     assign st_base = st_select ? 10'({p_slot.mx - 8'd1, 3'd0}) : 10'({p_slot.mx, 3'd0});
-    assign st_allowed = (p_slot.my < p_cfg.height_mb) && (st_select ? (p_slot.mx != 8'd0) : (p_slot.mx < p_cfg.width_mb));
+    assign st_allowed = (p_slot.my < p_cfg.height_mb) && (st_select ? 1'b1 : (p_slot.mx < p_cfg.width_mb));
     assign st_address = st_base + 10'(st_pick);
 
     assign result_pending_next = result_new ? 8'hFF : (result_pending_q & ~result_grant);

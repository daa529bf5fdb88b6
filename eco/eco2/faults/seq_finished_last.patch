deliberate test bug: reproduces mutant 25 of sign-off's draw --seed 4, '~d_slot_q.last' inverted
in u_seq.d_finished, so D ends the last slot of a picture without waiting for the write port

--- a/rtl/dbf_seq.sv
+++ b/rtl/dbf_seq.sv
@@ -101,7 +101,7 @@
   logic d_clear;
   logic d_finished;
 
-  assign d_finished = d_done & (~d_slot_q.last | fbw_idle);
+  assign d_finished = d_done & (d_slot_q.last | fbw_idle);
   assign w_clear = ~w_pending_q | (~start_q & w_done & m_done);
   assign p_clear = ~p_pending_q | (~start_q & p_done_v & p_done_t & p_done_h);
   assign d_clear = ~d_pending_q | (~start_q & d_finished);

deliberate test bug: reproduces mutant 7 of sign-off's draw --seed 3, the test_mode select of
u_apb.u_sync_status_reset stuck at 0, so test mode still synchronises the release of the DROPPED event

--- a/rtl/dbf_apb.sv
+++ b/rtl/dbf_apb.sv
@@ -387,7 +387,7 @@
   dbf_reset_sync u_sync_status_reset (
     .clk       (pclk),
     .rst_in_n  (status_reset_n),
-    .test_mode (test_mode),
+    .test_mode (1'b0),
     .rst_out_n (status_live_n)
   );
 

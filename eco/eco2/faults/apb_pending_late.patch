deliberate test bug: the core holds a committed set 12 clk cycles longer before it becomes pending,
so a race picture that starts past the window still takes the earlier set

--- a/rtl/dbf_apb.sv
+++ b/rtl/dbf_apb.sv
@@ -46,7 +46,7 @@
   localparam logic [23:0] ID_BASE  = 24'h0DBF_01;
   localparam logic [7:0]  REVISION = 8'h02;
 
-  localparam int SETTLE_CYCLES = 4;
+  localparam int SETTLE_CYCLES = 16;
 
   typedef enum logic [1:0] {
     APB_IDLE,
@@ -141,7 +141,7 @@
   logic        apb_live_q;
   logic        ack_q;
   logic        aborted_q;
-  logic [1:0]  settle_count_q;
+  logic [3:0]  settle_count_q;
   logic        settle_done;
   logic        pending_valid_q;
   set_t        pending_q;
@@ -433,7 +433,7 @@
 
   assign apb_reset_seen = apb_live_q & ~apb_live_sync;
 
-  assign settle_done = (core_state_q == CORE_SETTLE) && (settle_count_q == 2'(SETTLE_CYCLES - 1));
+  assign settle_done = (core_state_q == CORE_SETTLE) && (settle_count_q == 4'(SETTLE_CYCLES - 1));
 
   // The copy becomes pending only if the APB side stayed out of reset from
   // the copy until four cycles after the request fell. An APB reset at any
@@ -443,7 +443,7 @@
       core_state_q   <= CORE_IDLE;
       ack_q          <= 1'b0;
       aborted_q      <= 1'b0;
-      settle_count_q <= 2'd0;
+      settle_count_q <= 4'd0;
       pending_q      <= '0;
     end else begin
       case (core_state_q)
@@ -460,7 +460,7 @@
             aborted_q <= 1'b1;
           end
           if (!request_sync) begin
-            settle_count_q <= 2'd0;
+            settle_count_q <= 4'd0;
             core_state_q   <= CORE_SETTLE;
           end
         end
@@ -468,7 +468,7 @@
           if (!apb_live_sync) begin
             aborted_q <= 1'b1;
           end
-          settle_count_q <= settle_count_q + 2'd1;
+          settle_count_q <= settle_count_q + 4'd1;
           if (settle_done) begin
             ack_q        <= 1'b0;
             core_state_q <= CORE_IDLE;

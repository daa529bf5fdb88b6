diff -ru a/rtl/dbf_apb.sv b/rtl/dbf_apb.sv
--- a/rtl/dbf_apb.sv
+++ b/rtl/dbf_apb.sv
@@ -41,7 +41,7 @@
   localparam logic [11:0] ADDR_STATUS   = 12'h024;
   localparam logic [11:0] ADDR_ID       = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h0DBF_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0DBF_0101;
 
   localparam int SETTLE_CYCLES = 4;
 
@@ -58,7 +58,11 @@
   } core_state_t;
 
   // A set without the bits that are constant by the register rules
+  // Fields added after release 1.0 stand first, so that each earlier field
+  // keeps its bit positions.
   typedef struct packed {
+    logic        c_dbk_off;
+    logic        c_dr_off;
     logic [6:0]  width_mb;
     logic [9:0]  height_half;
     logic [6:0]  height_mb;
@@ -77,6 +81,8 @@
   // Shadow registers
   logic        dbk_en_q;
   logic        dr_en_q;
+  logic        c_dbk_off_q;
+  logic        c_dr_off_q;
   logic [6:0]  width_mb_q;
   logic [9:0]  height_half_q;
   logic [3:0]  thr1_q;
@@ -183,7 +189,7 @@
   always_comb begin
     read_value = 32'd0;
     case (apb_paddr)
-      ADDR_CTRL:     read_value = {30'd0, dr_en_q, dbk_en_q};
+      ADDR_CTRL:     read_value = {28'd0, c_dr_off_q, c_dbk_off_q, dr_en_q, dbk_en_q};
       ADDR_SIZE:     read_value = {5'd0, height_half_q, 6'd0, width_mb_q, 4'd0};
       ADDR_THRESH:   read_value = {8'd0, dr_range_q, 4'd0, thr2_q, 4'd0, thr1_q};
       ADDR_Y_STRIDE: read_value = {16'd0, y_stride_q, 3'd0};
@@ -224,6 +230,8 @@
     if (!presetn) begin
       dbk_en_q      <= 1'b1;
       dr_en_q       <= 1'b1;
+      c_dbk_off_q   <= 1'b0;
+      c_dr_off_q    <= 1'b0;
       width_mb_q    <= 7'd120;
       height_half_q <= 10'd540;
       thr1_q        <= 4'd2;
@@ -237,8 +245,10 @@
     end else if (write_strobe) begin
       case (apb_paddr)
         ADDR_CTRL: begin
-          dbk_en_q <= apb_pwdata[0];
-          dr_en_q  <= apb_pwdata[1];
+          dbk_en_q    <= apb_pwdata[0];
+          dr_en_q     <= apb_pwdata[1];
+          c_dbk_off_q <= apb_pwdata[2];
+          c_dr_off_q  <= apb_pwdata[3];
         end
         ADDR_SIZE: begin
           width_mb_q    <= apb_pwdata[10:4];
@@ -276,6 +286,8 @@
     shadow_set.dr_range    = dr_range_q;
     shadow_set.dbk_en      = dbk_en_q;
     shadow_set.dr_en       = dr_en_q;
+    shadow_set.c_dbk_off   = c_dbk_off_q;
+    shadow_set.c_dr_off    = c_dr_off_q;
   end
 
   // Committed set
@@ -510,6 +522,8 @@
     set_cfg.dr_range  = pending_q.dr_range;
     set_cfg.dbk_en    = pending_q.dbk_en;
     set_cfg.dr_en     = pending_q.dr_en;
+    set_cfg.c_dbk_off = pending_q.c_dbk_off;
+    set_cfg.c_dr_off  = pending_q.c_dr_off;
   end
 
   // Handshake rules
diff -ru a/rtl/dbf_dering.sv b/rtl/dbf_dering.sv
--- a/rtl/dbf_dering.sv
+++ b/rtl/dbf_dering.sv
@@ -404,7 +404,7 @@
         cur_valid <= 1'b0;
       end
       if (pop && head_info.first) begin
-        window_active <= head_info.filtered && ready_active;
+        window_active <= head_info.filtered && ready_active && !(head_info.chroma && d_cfg.c_dr_off);
       end
     end
   end
diff -ru a/rtl/dbf_meta.sv b/rtl/dbf_meta.sv
--- a/rtl/dbf_meta.sv
+++ b/rtl/dbf_meta.sv
@@ -231,6 +231,7 @@
 
   // Border terms
   logic        deblock;
+  logic        deblock_chroma;
   logic        col_left;
   logic        col_inside;
   logic        row_up;
@@ -242,6 +243,7 @@
   logic        vertical_ok;
 
   assign deblock = m_cfg.dbk_en;
+  assign deblock_chroma = m_cfg.dbk_en & ~m_cfg.c_dbk_off;
   assign col_left = (m_slot.mx != 8'd0);
   assign col_inside = inside_x;
   assign row_up = (m_slot.my != 7'd0);
@@ -265,8 +267,8 @@
       m_vedge.en_i_up <= deblock & col_inside & row_inside & (active(current_q, 0) | active(current_q, 1));
       m_vedge.en_i_lo <= deblock & col_inside & row_inside & (active(current_q, 2) | active(current_q, 3));
       m_vedge.qp_i <= quant(current_q);
-      m_vedge.en_cb <= deblock & vertical_ok & (active(left_q, 4) | active(current_q, 4));
-      m_vedge.en_cr <= deblock & vertical_ok & (active(left_q, 5) | active(current_q, 5));
+      m_vedge.en_cb <= deblock_chroma & vertical_ok & (active(left_q, 4) | active(current_q, 4));
+      m_vedge.en_cr <= deblock_chroma & vertical_ok & (active(left_q, 5) | active(current_q, 5));
       m_vedge.qp_c <= mean_quant(left_q, current_q);
 
       m_hedge.en_b0 <= deblock & col_left & row_up & luma_edge_ok & (active(up_left_q, 3) | active(left_q, 1));
@@ -277,8 +279,8 @@
       m_hedge.qp_i0 <= quant(left_q);
       m_hedge.en_i1 <= deblock & col_inside & luma_inner_ok & (active(current_q, 0) | active(current_q, 2));
       m_hedge.qp_i1 <= quant(current_q);
-      m_hedge.en_cb <= deblock & col_left & row_up & chroma_edge_ok & (active(up_left_q, 4) | active(left_q, 4));
-      m_hedge.en_cr <= deblock & col_left & row_up & chroma_edge_ok & (active(up_left_q, 5) | active(left_q, 5));
+      m_hedge.en_cb <= deblock_chroma & col_left & row_up & chroma_edge_ok & (active(up_left_q, 4) | active(left_q, 4));
+      m_hedge.en_cr <= deblock_chroma & col_left & row_up & chroma_edge_ok & (active(up_left_q, 5) | active(left_q, 5));
       m_hedge.qp_c <= mean_quant(up_left_q, left_q);
 
       m_dparam.qp_ul <= quant(up_left_q);
diff -ru a/rtl/dbf_pkg.sv b/rtl/dbf_pkg.sv
--- a/rtl/dbf_pkg.sv
+++ b/rtl/dbf_pkg.sv
@@ -6,7 +6,11 @@
   parameter int LANES = 4;
 
   // Picture configuration of one entry
+  // Fields added after release 1.0 stand first, so that each earlier field
+  // keeps its bit positions.
   typedef struct packed {
+    logic        c_dbk_off;
+    logic        c_dr_off;
     logic [7:0]  width_mb;
     logic [10:0] height;
     logic [6:0]  height_mb;

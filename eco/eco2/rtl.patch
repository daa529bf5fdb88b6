diff -ruN a/rtl/dbf_apb.sv b/rtl/dbf_apb.sv
--- a/rtl/dbf_apb.sv
+++ b/rtl/dbf_apb.sv
@@ -41,7 +41,10 @@
   localparam logic [11:0] ADDR_STATUS   = 12'h024;
   localparam logic [11:0] ADDR_ID       = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h0DBF_0101;
+  // Family and release of ID. Its low byte, the revision, comes from cells
+  // that a metal edit can change.
+  localparam logic [23:0] ID_BASE  = 24'h0DBF_01;
+  localparam logic [7:0]  REVISION = 8'h02;
 
   localparam int SETTLE_CYCLES = 4;
 
@@ -122,6 +125,7 @@
   logic        address_ok;
   logic        transfer_error;
   logic [31:0] read_value;
+  logic [7:0]  revision;
   logic [31:0] prdata_q;
   logic        pslverr_q;
   logic        write_strobe;
@@ -199,11 +203,20 @@
       ADDR_CR_BASE:  read_value = {cr_base_q, 3'd0};
       ADDR_COMMIT:   read_value = {31'd0, busy};
       ADDR_STATUS:   read_value = {28'd0, idle_sync, core_set_sync, dropped_q, busy};
-      ADDR_ID:       read_value = ID_VALUE;
+      ADDR_ID:       read_value = {ID_BASE, revision};
       default:       read_value = 32'd0;
     endcase
   end
 
+  // Revision cells
+  for (genvar index = 0; index < 8; index++) begin : g_revision
+    dbf_revision_cell #(
+      .VALUE (REVISION[index])
+    ) u_revision (
+      .value (revision[index])
+    );
+  end
+
   // Response decoded ahead of the access phase
   // The outputs come from flops because the 10 ns input and output budgets
   // leave no time for a path through the block. These flops have no reset and
diff -ruN a/rtl/dbf_revision_cell.sv b/rtl/dbf_revision_cell.sv
--- a/rtl/dbf_revision_cell.sv
+++ b/rtl/dbf_revision_cell.sv
@@ -0,0 +1,26 @@
+// One bit of the revision, set by metal
+
+module dbf_revision_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Both tie cells stay in the layout, so that an edit of metal and via layers
+  // alone moves the bit's wire from one output to the other.
+  (* dont_touch = "true" *)
+  sg13g2_tiehi u_high (
+    .L_HI (high)
+  );
+
+  (* dont_touch = "true" *)
+  sg13g2_tielo u_low (
+    .L_LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/dbf_sync.sv",
     "rtl/dbf_reset_sync.sv",
     "rtl/dbf_clock_gate.sv",
+    "rtl/dbf_revision_cell.sv",
     "rtl/dbf_sram_1024x64.sv",
     "rtl/dbf_sram_256x64.sv",
     "rtl/dbf_sram_256x16.sv",

# rtl_revision3.patch  RTL of revision 3 against revision 2
--- a/rtl/oec_modify.sv
+++ b/rtl/oec_modify.sv
@@ -117,8 +117,13 @@
   assign emptied0 = (word0.leaves == op.qty);
   assign emptied1 = (word1.leaves == op.qty);
 
+  // A FILL of quantity 0 is malformed and rejected as an overfill, so that
+  // the record, the window and the occupancy stay as they are
+  logic qty_zero;
+
+  assign qty_zero    = (op.qty == '0);
   assign leaves_left = found0 ? leaves_left0 : leaves_left1;
-  assign overfill    = found0 ? overfill0 : overfill1;
+  assign overfill    = (found0 ? overfill0 : overfill1) || qty_zero;
   assign emptied     = found0 ? emptied0 : emptied1;
 
   // ==========================================================================
@@ -255,7 +260,7 @@
   logic [3:0] result_code;
   logic [2:0] described_status;
 
-  assign zero_qty_reject  = (is_new || is_replace) && (op.qty == '0);
+  assign zero_qty_reject  = (is_new || is_replace) && qty_zero;
   assign taken            = accepted && !zero_qty_reject;
   assign result_code      = zero_qty_reject ? RES_BAD_QTY : outcome;
   assign described_status = zero_qty_reject ? record.status : updated.status;
--- a/rtl/oec_ring_node.sv
+++ b/rtl/oec_ring_node.sv
@@ -66,7 +66,7 @@
   localparam logic [7:0] ADDR_OCC0       = 8'h44;
   localparam logic [7:0] ADDR_OCC7       = 8'h60;
 
-  localparam logic [31:0] BLOCK_ID       = 32'h4F454302;
+  localparam logic [31:0] BLOCK_ID       = 32'h4F454303;
   localparam logic [31:0] SEED0_DEFAULT  = 32'h9E3779B9;
   localparam logic [31:0] SEED1_DEFAULT  = 32'h7F4A7C15;
 

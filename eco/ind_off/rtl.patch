diff -u a/rtl/top/btb_apb.sv b/rtl/top/btb_apb.sv
--- a/rtl/top/btb_apb.sv
+++ b/rtl/top/btb_apb.sv
@@ -28,6 +28,7 @@
   input  logic [2:0]  info_new,
   output logic [4:0]  slot_select,
   output logic        pred_off,
+  output logic        ind_off,
 
   input  logic        lookup_event,
   input  logic        final_hit_event,
@@ -161,10 +162,12 @@
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       pred_off    <= 1'b0;
+      ind_off     <= 1'b0;
       slot_select <= 5'd0;
     end else if (write_done & held_strobe) begin
       if (held_index == IndexCtrl) begin
         pred_off <= held_wdata[0];
+        ind_off  <= held_wdata[1];
       end
       if (held_index == IndexSlotSel) begin
         slot_select <= held_wdata[4:0];
@@ -188,7 +191,7 @@
   always_comb begin
     case (held_index)
       IndexId:        read_data = IdValue;
-      IndexCtrl:      read_data = {31'd0, pred_off};
+      IndexCtrl:      read_data = {30'd0, ind_off, pred_off};
       IndexStatus:    read_data = {8'd0, scrub_row, 4'd0, waiting, 6'd0, sweep_running, clear_done};
       IndexLookups:   read_data = counter[0];
       IndexFinalHits: read_data = counter[1];
diff -u a/rtl/top/btb_indirect.sv b/rtl/top/btb_indirect.sv
--- a/rtl/top/btb_indirect.sv
+++ b/rtl/top/btb_indirect.sv
@@ -24,6 +24,8 @@
   input  logic [4:0]  epoch_slot,
   input  logic [2:0]  epoch_gen,
 
+  input  logic        ind_off,
+
   output logic        result_hit,
   output logic [3:0]  result_word,
   output logic [1:0]  result_type,
@@ -172,11 +174,13 @@
     end
   end
 
+  // IND_OFF is sampled here once per lookup, so that the early and final predictions, which both
+  // take this register, always agree on it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       result_hit <= 1'b0;
     end else begin
-      result_hit <= |win;
+      result_hit <= |win & !ind_off;
     end
   end
 
diff -u a/rtl/top/btb_top.sv b/rtl/top/btb_top.sv
--- a/rtl/top/btb_top.sv
+++ b/rtl/top/btb_top.sv
@@ -325,6 +325,7 @@
   );
 
   // indirect table
+  logic        ind_off;
   logic        ind_hit;
   logic [3:0]  ind_word;
   logic [1:0]  ind_result_type;
@@ -347,6 +348,7 @@
     .epoch_valid   (epoch_valid),
     .epoch_slot    (epoch_slot),
     .epoch_gen     (epoch_gen),
+    .ind_off       (ind_off),
     .result_hit    (ind_hit),
     .result_word   (ind_word),
     .result_type   (ind_result_type),
@@ -542,6 +544,7 @@
     .info_new        (info_new),
     .slot_select     (slot_select),
     .pred_off        (pred_off),
+    .ind_off         (ind_off),
     .lookup_event    (lookup_valid),
     .final_hit_event (pred_final_hit),
     .update_event    (update_issued),

# ============================================================================
# model_1_2.patch    reference model with CONTROL.fail_on_error
# ============================================================================

diff -ru a/model/seq_model.sv b/model/seq_model.sv
--- a/model/seq_model.sv
+++ b/model/seq_model.sv
@@ -726,6 +726,11 @@
       return 1'b0;
     endfunction
 
+    // STATUS error bit, set by an error park
+    function bit error_bit();
+      return error_double || error_illegal;
+    endfunction
+
     function bit [31:0] gstatus();
       bit [31:0] value;
       value      = 32'd0;
@@ -758,6 +763,7 @@
     bit [3:0]  run_mask;
     bit [3:0]  sync_mask;
     bit [3:0]  fail_mask;
+    bit        fail_on_error;
     bit [1:0]  side_enable;
     bit [10:0] bist_words;
     bit        bist_done;
@@ -776,6 +782,7 @@
       run_mask        = 4'd0;
       sync_mask       = 4'd0;
       fail_mask       = 4'd0;
+      fail_on_error   = 1'b0;
       side_enable     = 2'd0;
       bist_words      = 11'd2047;
       bist_done       = 1'b0;
@@ -911,9 +918,12 @@
     // Registers
     // ------------------------------------------------------------------------
 
-    // groups whose fail_mask bit is set leave the pin alone
+    // Groups whose fail_mask bit is set leave the pin alone. With
+    // fail_on_error set, an error park counts as a fail.
     function bit fail_pin();
-      foreach (group[g]) if (!fail_mask[g] && group[g].failed()) return 1'b1;
+      foreach (group[g]) begin
+        if (!fail_mask[g] && (group[g].failed() || (fail_on_error && group[g].error_bit()))) return 1'b1;
+      end
       return 1'b0;
     endfunction
 
@@ -928,7 +938,7 @@
       foreach (group[g]) begin
         value[g]     = group[g].state == RUNNING;
         value[4 + g] = group[g].state == DRAINING;
-        value[8 + g] = group[g].error_double || group[g].error_illegal;
+        value[8 + g] = group[g].error_bit();
       end
       value[14] = bist_done;
       value[16] = fail_pin();
@@ -938,14 +948,15 @@
     endfunction
 
     function void write_control(bit [31:0] value);
-      run_mask  = value[7:4];
-      sync_mask = value[11:8];
-      fail_mask = value[15:12];
+      run_mask      = value[7:4];
+      sync_mask     = value[11:8];
+      fail_mask     = value[15:12];
+      fail_on_error = value[16];
       set_side_enable(value[1:0]);
     endfunction
 
     function bit [31:0] control();
-      return {16'd0, fail_mask, sync_mask, run_mask, 2'd0, side_enable};
+      return {15'd0, fail_on_error, fail_mask, sync_mask, run_mask, 2'd0, side_enable};
     endfunction
 
     // BIST leaves every tested word 0

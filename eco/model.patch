# ============================================================================
# model.patch    reference model with CONTROL.fail_mask
# ============================================================================

diff -ru a/model/seq_model.sv b/model/seq_model.sv
--- a/model/seq_model.sv
+++ b/model/seq_model.sv
@@ -757,6 +757,7 @@
 
     bit [3:0]  run_mask;
     bit [3:0]  sync_mask;
+    bit [3:0]  fail_mask;
     bit [1:0]  side_enable;
     bit [10:0] bist_words;
     bit        bist_done;
@@ -774,6 +775,7 @@
       foreach (group[g]) group[g].hard_reset();
       run_mask        = 4'd0;
       sync_mask       = 4'd0;
+      fail_mask       = 4'd0;
       side_enable     = 2'd0;
       bist_words      = 11'd2047;
       bist_done       = 1'b0;
@@ -909,8 +911,9 @@
     // Registers
     // ------------------------------------------------------------------------
 
+    // groups whose fail_mask bit is set leave the pin alone
     function bit fail_pin();
-      foreach (group[g]) if (group[g].failed()) return 1'b1;
+      foreach (group[g]) if (!fail_mask[g] && group[g].failed()) return 1'b1;
       return 1'b0;
     endfunction
 
@@ -937,9 +940,14 @@
     function void write_control(bit [31:0] value);
       run_mask  = value[7:4];
       sync_mask = value[11:8];
+      fail_mask = value[15:12];
       set_side_enable(value[1:0]);
     endfunction
 
+    function bit [31:0] control();
+      return {16'd0, fail_mask, sync_mask, run_mask, 2'd0, side_enable};
+    endfunction
+
     // BIST leaves every tested word 0
     function void bist_clear();
       foreach (group[g]) begin

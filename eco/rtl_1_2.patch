diff -ru a/rtl/seq_core.sv b/rtl/seq_core.sv
--- a/rtl/seq_core.sv
+++ b/rtl/seq_core.sv
@@ -71,6 +71,7 @@
   logic [3:0]        run_mask;
   logic [3:0]        sync_mask;
   logic [3:0]        fail_mask;
+  logic              fail_on_error;
   logic              command_start;
   logic              command_halt;
   logic [3:0]        command_soft_reset;
@@ -202,6 +203,7 @@
     .run_mask           (run_mask),
     .sync_mask          (sync_mask),
     .fail_mask          (fail_mask),
+    .fail_on_error      (fail_on_error),
     .access_busy        (access_busy),
     .bist_busy          (bist_busy | bist_request),
     .running            (group_running),
@@ -210,6 +212,7 @@
     .match              (group_match),
     .timed_out          (group_timed_out),
     .any_fail           (any_fail),
+    .error              (group_error),
     .start              (group_start),
     .halt               (group_halt),
     .soft_reset         (group_soft_reset),
@@ -240,6 +243,7 @@
     .run_mask           (run_mask),
     .sync_mask          (sync_mask),
     .fail_mask          (fail_mask),
+    .fail_on_error      (fail_on_error),
     .command_start      (command_start),
     .command_halt       (command_halt),
     .command_soft_reset (command_soft_reset),
diff -ru a/rtl/spi_port.sv b/rtl/spi_port.sv
--- a/rtl/spi_port.sv
+++ b/rtl/spi_port.sv
@@ -21,6 +21,7 @@
   output logic [3:0]        run_mask,
   output logic [3:0]        sync_mask,
   output logic [3:0]        fail_mask,
+  output logic              fail_on_error,
   output logic              command_start,
   output logic              command_halt,
   output logic [3:0]        command_soft_reset,
@@ -149,6 +150,7 @@
     .run_mask           (run_mask),
     .sync_mask          (sync_mask),
     .fail_mask          (fail_mask),
+    .fail_on_error      (fail_on_error),
     .command_start      (command_start),
     .command_halt       (command_halt),
     .command_soft_reset (command_soft_reset),
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -26,6 +26,7 @@
   output logic [3:0]        run_mask,
   output logic [3:0]        sync_mask,
   output logic [3:0]        fail_mask,
+  output logic              fail_on_error,
   output logic              command_start,
   output logic              command_halt,
   output logic [3:0]        command_soft_reset,
@@ -231,7 +232,7 @@
     if (global_register) begin
       case (address_q)
         REG_ID          : register_value        = CHIP_ID;
-        REG_CONTROL     : register_value[15:0]  = {fail_mask, sync_mask, run_mask, 2'b00, side_enable};
+        REG_CONTROL     : register_value[16:0]  = {fail_on_error, fail_mask, sync_mask, run_mask, 2'b00, side_enable};
         REG_STATUS      : register_value        = status_value;
         REG_BIST_RESULT : register_value[7:0]   = {bist_log_fail, bist_vec_fail};
         REG_BIST_WORDS  : register_value[10:0]  = bist_words;
@@ -383,11 +384,13 @@
       run_mask    <= '0;
       sync_mask   <= '0;
       fail_mask   <= '0;
+      fail_on_error <= 1'b0;
     end else if (register_write && (address_q == REG_CONTROL)) begin
       side_enable <= data_q[1:0];
       run_mask    <= data_q[7:4];
       sync_mask   <= data_q[11:8];
       fail_mask   <= data_q[15:12];
+      fail_on_error <= data_q[16];
     end
   end
 
diff -ru a/rtl/sync_unit.sv b/rtl/sync_unit.sv
--- a/rtl/sync_unit.sv
+++ b/rtl/sync_unit.sv
@@ -17,6 +17,7 @@
   input  logic [3:0] run_mask,
   input  logic [3:0] sync_mask,
   input  logic [3:0] fail_mask,
+  input  logic       fail_on_error,
   input  logic       access_busy,
   input  logic       bist_busy,
 
@@ -27,6 +28,7 @@
   input  logic [3:0] match,
   input  logic [3:0] timed_out,
   input  logic [3:0] any_fail,
+  input  logic [3:0] error,
 
   // group control
   output logic [3:0] start,
@@ -210,11 +212,13 @@
   // Fail pin
   // ==========================================================================
 
+  // An unmasked group raises the pin with a nonzero fail count, or with its
+  // error bit while fail_on_error is set (release 1.2).
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fail <= 1'b0;
     end else begin
-      fail <= |(any_fail & ~fail_mask);
+      fail <= |((any_fail | (error & {4{fail_on_error}})) & ~fail_mask);
     end
   end
 

diff -ru a/rtl/seq_core.sv b/rtl/seq_core.sv
--- a/rtl/seq_core.sv
+++ b/rtl/seq_core.sv
@@ -70,6 +70,7 @@
   logic [1:0]        side_enable;
   logic [3:0]        run_mask;
   logic [3:0]        sync_mask;
+  logic [3:0]        fail_mask;
   logic              command_start;
   logic              command_halt;
   logic [3:0]        command_soft_reset;
@@ -200,6 +201,7 @@
     .command_soft_reset (command_soft_reset),
     .run_mask           (run_mask),
     .sync_mask          (sync_mask),
+    .fail_mask          (fail_mask),
     .access_busy        (access_busy),
     .bist_busy          (bist_busy | bist_request),
     .running            (group_running),
@@ -237,6 +239,7 @@
     .side_enable        (side_enable),
     .run_mask           (run_mask),
     .sync_mask          (sync_mask),
+    .fail_mask          (fail_mask),
     .command_start      (command_start),
     .command_halt       (command_halt),
     .command_soft_reset (command_soft_reset),
diff -ru a/rtl/spi_port.sv b/rtl/spi_port.sv
--- a/rtl/spi_port.sv
+++ b/rtl/spi_port.sv
@@ -20,6 +20,7 @@
   output logic [1:0]        side_enable,
   output logic [3:0]        run_mask,
   output logic [3:0]        sync_mask,
+  output logic [3:0]        fail_mask,
   output logic              command_start,
   output logic              command_halt,
   output logic [3:0]        command_soft_reset,
@@ -147,6 +148,7 @@
     .side_enable        (side_enable),
     .run_mask           (run_mask),
     .sync_mask          (sync_mask),
+    .fail_mask          (fail_mask),
     .command_start      (command_start),
     .command_halt       (command_halt),
     .command_soft_reset (command_soft_reset),
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -25,6 +25,7 @@
   output logic [1:0]        side_enable,
   output logic [3:0]        run_mask,
   output logic [3:0]        sync_mask,
+  output logic [3:0]        fail_mask,
   output logic              command_start,
   output logic              command_halt,
   output logic [3:0]        command_soft_reset,
@@ -230,7 +231,7 @@
     if (global_register) begin
       case (address_q)
         REG_ID          : register_value        = CHIP_ID;
-        REG_CONTROL     : register_value[11:0]  = {sync_mask, run_mask, 2'b00, side_enable};
+        REG_CONTROL     : register_value[15:0]  = {fail_mask, sync_mask, run_mask, 2'b00, side_enable};
         REG_STATUS      : register_value        = status_value;
         REG_BIST_RESULT : register_value[7:0]   = {bist_log_fail, bist_vec_fail};
         REG_BIST_WORDS  : register_value[10:0]  = bist_words;
@@ -381,10 +382,12 @@
       side_enable <= '0;
       run_mask    <= '0;
       sync_mask   <= '0;
+      fail_mask   <= '0;
     end else if (register_write && (address_q == REG_CONTROL)) begin
       side_enable <= data_q[1:0];
       run_mask    <= data_q[7:4];
       sync_mask   <= data_q[11:8];
+      fail_mask   <= data_q[15:12];
     end
   end
 
diff -ru a/rtl/sync_unit.sv b/rtl/sync_unit.sv
--- a/rtl/sync_unit.sv
+++ b/rtl/sync_unit.sv
@@ -16,6 +16,7 @@
   input  logic [3:0] command_soft_reset,
   input  logic [3:0] run_mask,
   input  logic [3:0] sync_mask,
+  input  logic [3:0] fail_mask,
   input  logic       access_busy,
   input  logic       bist_busy,
 
@@ -213,7 +214,7 @@
     if (!rst_n) begin
       fail <= 1'b0;
     end else begin
-      fail <= |any_fail;
+      fail <= |(any_fail & ~fail_mask);
     end
   end
 

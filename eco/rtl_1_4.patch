--- a/rtl/seq_fetch.sv
+++ b/rtl/seq_fetch.sv
@@ -415,12 +415,14 @@ module seq_fetch
   // Status
   // --------------------------------------------------------------------------
 
+  // Every first decode of a line with a single error counts, also that of a
+  // line that then parks the group with an illegal opcode.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sec_count <= 16'd0;
     end else if (launch || soft_reset) begin
       sec_count <= 16'd0;
-    end else if (emit && first_decode && parity_error && (sec_count != 16'hffff)) begin
+    end else if (first_decode && parity_error && (sec_count != 16'hffff)) begin
       sec_count <= sec_count + 16'd1;
     end
   end
--- a/rtl/sync_unit.sv
+++ b/rtl/sync_unit.sv
@@ -55,6 +55,7 @@ module sync_unit (
   logic       hold;
   logic       fire_now;
   logic       launch;
+  logic [3:0] run_mask_q;
   logic [1:0] soft_step_q [4];
 
   logic       all_wait;
@@ -112,17 +113,25 @@ module sync_unit (
   // The hold is checked again at launch, and a start that meets it then goes
   // back to pending. A halt drops a start in the same cycle and any start
   // still pending. A start during BIST is dropped.
+  //
+  // A start takes its groups from run_mask_q, the run mask of the cycle
+  // before launch, which is also the mask that opened the groups' gates for
+  // the edge at which they take the start (pending_q in the gate requests
+  // below). A CONTROL write in any cycle around a start thus gives the groups
+  // of the old mask or those of the new one.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pending_q <= 1'b0;
-      fire_q    <= 1'b0;
-      start     <= '0;
-      halt      <= '0;
+      run_mask_q <= '0;
+      pending_q  <= 1'b0;
+      fire_q     <= 1'b0;
+      start      <= '0;
+      halt       <= '0;
     end else begin
-      pending_q <= ~halt_event_q & ((start_event_q & ~bist_busy) | (pending_q & ~fire_now) | (fire_q & hold));
-      fire_q    <= fire_now;
-      start     <= {4{launch}} & run_mask & ~running;
-      halt      <= {4{halt_event_q}};
+      run_mask_q <= run_mask;
+      pending_q  <= ~halt_event_q & ((start_event_q & ~bist_busy) | (pending_q & ~fire_now) | (fire_q & hold));
+      fire_q     <= fire_now;
+      start      <= {4{launch}} & run_mask_q & ~running;
+      halt       <= {4{halt_event_q}};
     end
   end
 
@@ -166,7 +175,8 @@ module sync_unit (
     if (!rst_n) begin
       run_request <= '0;
     end else begin
-      run_request <= (run_mask & {4{start_event_q | pending_q | fire_q}})
+      run_request <= (run_mask & {4{start_event_q | pending_q}})
+                   | (run_mask_q & {4{fire_q}})
                    | start
                    | running
                    | draining

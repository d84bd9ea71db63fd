--- a/tb/ixworth_tb.sv
+++ b/tb/ixworth_tb.sv
@@ -2024,7 +2024,8 @@
   // ==========================================================================
 
   localparam int MASK_EDGE   = 4;
-  localparam int MASK_PASSES = 400;
+  // 400 cycles of 11.428 ns, which an SPI frame of 4.14 us must fit in
+  localparam int MASK_PASSES = 457;
   localparam int MASK_FAILS  = 8;
 
   // time of clk edge k, called between edges
@@ -2044,6 +2045,12 @@
     return pins;
   endfunction
 
+  // The runs that span SPI writes are counted for the 11.428 ns period, and
+  // keep their length in time at any other, since the SPI clock does.
+  function automatic int run_cycles(int cycles);
+    return int'(real'(cycles) * 11.428 / period_ns);
+  endfunction
+
   // Line 0 fails after MASK_PASSES vectors, line 8 passes throughout, and
   // line 16 of groups 1 and 3 holds long runs for the writes during a run.
   function automatic void load_mask_programs();
@@ -2057,11 +2064,11 @@
       spi.line_write(g, 10, make_line(mask_pins(g, 0)));
     end
     spi.line_write(1, 16, make_line(mask_pins(1, 0), OP_RPT, 32'd9));
-    spi.line_write(1, 17, make_line(mask_pins(1, 1), OP_RPT, 32'd1699));
+    spi.line_write(1, 17, make_line(mask_pins(1, 1), OP_RPT, 32'(run_cycles(1700) - 1)));
     spi.line_write(1, 18, make_line(mask_pins(1, 0), OP_HALT));
     spi.line_write(1, 19, make_line(mask_pins(1, 0)));
-    spi.line_write(3, 16, make_line(mask_pins(3, 0), OP_RPT, 32'd1249));
-    spi.line_write(3, 17, make_line(mask_pins(3, 1), OP_RPT, 32'd399));
+    spi.line_write(3, 16, make_line(mask_pins(3, 0), OP_RPT, 32'(run_cycles(1250) - 1)));
+    spi.line_write(3, 17, make_line(mask_pins(3, 1), OP_RPT, 32'(run_cycles(400) - 1)));
     spi.line_write(3, 18, make_line(mask_pins(3, 0), OP_HALT));
     spi.line_write(3, 19, make_line(mask_pins(3, 0)));
   endfunction
@@ -2170,6 +2177,9 @@
 
     fail_exact = 1'b1;
     offsets    = '{0.5, 2.9, 5.7, 8.6, 10.9};
+    // The offsets are set for the 11.428 ns period, and keep their place in
+    // the clk cycle at any other.
+    foreach (offsets[i]) offsets[i] = offsets[i] * period_ns / 11.428;
     spi.reg_expect(REG_CONTROL, model.control(), "CONTROL after reset");
     spi.check_status();
     load_mask_programs();
@@ -2242,7 +2252,7 @@
     if (model.group[1].state != RUNNING || model.group[3].state != RUNNING) fail_now("the fail_mask writes left the run");
     wait_parked();
     check_mask_results(1, LOG_RECORDS - 1);
-    check_mask_results(3, 399);
+    check_mask_results(3, run_cycles(400) - 1);
     spi.check_status();
 
     // Reference run with every bit clear, which gives the edge c of the
@@ -2337,7 +2347,8 @@
   // Fail on error
   // ==========================================================================
 
-  localparam int ERROR_PASSES = 400;
+  // 400 cycles of 11.428 ns, which an SPI frame of 4.14 us must fit in
+  localparam int ERROR_PASSES = 457;
   localparam int ERROR_FAILS  = 8;
   localparam int ERROR_SHORT  = 40;
 
@@ -2485,6 +2496,9 @@
 
     fail_exact = 1'b1;
     offsets    = '{0.5, 2.9, 5.7, 8.6, 10.9};
+    // The offsets are set for the 11.428 ns period, and keep their place in
+    // the clk cycle at any other.
+    foreach (offsets[i]) offsets[i] = offsets[i] * period_ns / 11.428;
     foreach (error_edge[i]) error_edge[i] = -1;
     spi.reg_expect(REG_CONTROL, model.control(), "CONTROL after reset");
     spi.check_status();

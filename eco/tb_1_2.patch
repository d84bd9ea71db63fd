# ============================================================================
# tb_1_2.patch    testbench runs test=fail_on_error and test=fail_pin
# ============================================================================

diff -ru a/tb/ixworth_tb.sv b/tb/ixworth_tb.sv
--- a/tb/ixworth_tb.sv
+++ b/tb/ixworth_tb.sv
@@ -178,6 +178,12 @@
   longint     sck_cycle          = 0;
   real        clk_rise_ns        = 0.0;
 
+  // error parks of the model, and the fail pin of the last 64 edges
+  bit [3:0]   error_bits;
+  longint     error_edge [GROUPS];
+  longint     error_set_at       = -1;
+  logic       fail_at [64];
+
   // ==========================================================================
   // Clock, cycle count, watchdog
   // ==========================================================================
@@ -294,8 +300,13 @@
     // edge, so the pin shows the model's state of one edge earlier. The
     // check rests while a start is due, since the pin falls ahead of it.
     if (fail_exact && model.start_edge < 0 && !start_search && fail !== fail_registered) begin
-      fail_now($sformatf("fail pin %b at edge %0d = m+%0d, expected %b", fail, t, t - mask_loaded_at, fail_registered));
+      if (error_set_at > mask_loaded_at) begin
+        fail_now($sformatf("fail pin %b at edge %0d = p+%0d, expected %b", fail, t, t - error_set_at, fail_registered));
+      end else begin
+        fail_now($sformatf("fail pin %b at edge %0d = m+%0d, expected %b", fail, t, t - mask_loaded_at, fail_registered));
+      end
     end
+    fail_at[t % 64] = fail;
     if (fail !== fail_last) fail_moved_at = t;
     fail_last = fail;
     if (fail === 1'b1 && fail_watch_from >= 0 && t > fail_watch_from) begin
@@ -305,7 +316,14 @@
 
     // model step
     foreach (parked[g]) parked[g] = model.group[g].state == PARKED;
+    foreach (error_bits[g]) error_bits[g] = model.group[g].error_bit();
     model.step_outputs(t);
+    foreach (error_bits[g]) begin
+      if (!error_bits[g] && model.group[g].error_bit()) begin
+        error_edge[g] = t;
+        error_set_at  = t;
+      end
+    end
     foreach (level[g]) level[g] = model_device.cycle_levels(g, t, model.group[g].codes);
     model.step_levels(t, level);
     if (t == control_edge) begin
@@ -325,9 +343,12 @@
       end
       counted[t % 4][g] = model.group[g].failed();
     end
+    // The error bit set at edge p reaches the fail register at p + 1, as a
+    // count does one edge after it is made.
     fail_registered = 1'b0;
     for (int g = 0; g < GROUPS; g++) begin
       if (!model.fail_mask[g] && counted[(t + 4 - COUNT_EDGES) % 4][g]) fail_registered = 1'b1;
+      if (!model.fail_mask[g] && model.fail_on_error && model.group[g].error_bit()) fail_registered = 1'b1;
     end
 
     foreach (seen[g]) begin
@@ -2049,8 +2070,8 @@
     if (model.group[g].start_address != address) spi.reg_write(group_register(g, REG_START_ADDR), address);
   endfunction
 
-  function automatic bit [31:0] control_with(bit [3:0] fail_mask, bit [3:0] run_mask);
-    return {16'd0, fail_mask, model.sync_mask, run_mask, 2'd0, model.side_enable};
+  function automatic bit [31:0] control_with(bit [3:0] fail_mask, bit [3:0] run_mask, bit fail_on_error = 1'b0);
+    return {15'd0, fail_on_error, fail_mask, model.sync_mask, run_mask, 2'd0, model.side_enable};
   endfunction
 
   // A CONTROL write whose frame ends with its last rising spi_sck edge
@@ -2058,7 +2079,7 @@
   // sck_edge below 0. The model takes the new fail_mask at edge m, the
   // fourth edge after sck_edge, and the pin must follow at m + 1.
   task automatic mask_write(input bit [3:0] mask, input longint sck_edge = -1, input real offset_ns = -1.0,
-                            input bit [31:0] unused = 32'd0);
+                            input bit [31:0] unused = 32'd0, input bit fail_on_error = 1'b0);
     spi_request request;
     real        frame_ns;
     wait (spi.requests.size() == 0);
@@ -2066,9 +2087,9 @@
     frame_ns = real'(2 * 104 - 1) * host.half_period_ns;
     if (offset_ns < 0.0) offset_ns = period_ns / 2.0;
     if (sck_edge < 0) sck_edge = cycle + longint'(frame_ns / period_ns) + 2;
-    control_value = control_with(mask, model.run_mask);
+    control_value = control_with(mask, model.run_mask, fail_on_error);
     request = spi.make(CMD_REG_WRITE, REG_CONTROL, {32'd0, control_value | unused},
-                       $sformatf("CONTROL with fail_mask %04b", mask));
+                       $sformatf("CONTROL with fail_mask %04b and fail_on_error %0d", mask, fail_on_error));
     request.start_ns = edge_ns(sck_edge) + offset_ns - frame_ns;
     if (request.start_ns < $realtime) fail_now($sformatf("a fail_mask write cannot end after edge %0d", sck_edge));
     control_edge = sck_edge + MASK_EDGE;
@@ -2084,13 +2105,13 @@
   // execute - 4 by half a period, so that the port takes the register at
   // edge execute
   task automatic placed_read(input bit [15:0] address, input bit [31:0] expected, input string label,
-                             input longint execute);
+                             input longint execute, input bit [31:0] mask = 32'hFFFF_FFFF);
     spi_request request;
     wait (spi.requests.size() == 0);
     @(negedge clk);
     request = spi.make(CMD_REG_READ, address, 64'd0, label);
     request.expected = {32'd0, expected};
-    request.mask     = 64'h0000_0000_FFFF_FFFF;
+    request.mask     = {32'd0, mask};
     request.start_ns = edge_ns(execute - MASK_EDGE) + period_ns / 2.0 - real'(2 * 23 + 1) * host.half_period_ns;
     if (request.start_ns < $realtime) fail_now($sformatf("%s cannot be executed at edge %0d", label, execute));
     wait_for(spi.post(request));
@@ -2279,10 +2300,11 @@
       $display("%s: pin %s", write, mask_edges(high_first, high_last, c));
     end
 
-    // read-back of every bit, with the unused bits written as ones
+    // read-back of every bit, with the unused bits written as ones and
+    // fail_on_error as 0
     walk = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b0110};
     foreach (walk[i]) begin
-      mask_write(walk[i], -1, -1.0, 32'hFFFF_000C);
+      mask_write(walk[i], -1, -1.0, 32'hFFFE_000C);
       spi.reg_expect(REG_CONTROL, model.control(), $sformatf("CONTROL with fail_mask %04b", walk[i]));
       spi.check_status();
     end
@@ -2312,6 +2334,447 @@
   endtask
 
   // ==========================================================================
+  // Fail on error
+  // ==========================================================================
+
+  localparam int ERROR_PASSES = 400;
+  localparam int ERROR_FAILS  = 8;
+  localparam int ERROR_SHORT  = 40;
+
+  // Lines 0 and 8 park with a double error and an illegal opcode after
+  // ERROR_PASSES passing vectors, line 16 fails and halts, line 24 fails and
+  // then parks on a double error, and line 32 passes and halts. The double
+  // errors flip two data bits, one of them in the opcode, two check bits, or
+  // a data bit and the parity bit.
+  function automatic void load_error_programs();
+    bit [3:0]  illegal [GROUPS];
+    int        first_flip [GROUPS];
+    int        second_flip [GROUPS];
+    bit [63:0] broken;
+    illegal     = '{4'd10, 4'd11, 4'd14, 4'd15};
+    first_flip  = '{3, 21, 58, 30};
+    second_flip = '{20, 44, 60, 63};
+    for (int g = 0; g < GROUPS; g++) begin
+      broken = encode_line(make_line(mask_pins(g, 0))) ^ (64'd1 << first_flip[g]) ^ (64'd1 << second_flip[g]);
+      spi.line_write(g, 0,  make_line(mask_pins(g, 0), OP_RPT, 32'(ERROR_PASSES - 1)));
+      spi.line_write_raw(g, 1, broken);
+      spi.line_write(g, 2,  make_line(mask_pins(g, 0)));
+      spi.line_write(g, 8,  make_line(mask_pins(g, 0), OP_RPT, 32'(ERROR_PASSES - 1)));
+      spi.line_write(g, 9,  make_line(mask_pins(g, 0), illegal[g]));
+      spi.line_write(g, 10, make_line(mask_pins(g, 0)));
+      spi.line_write(g, 16, make_line(mask_pins(g, 0), OP_RPT, 32'(ERROR_PASSES - 1)));
+      spi.line_write(g, 17, make_line(mask_pins(g, 1), OP_RPT, 32'(ERROR_FAILS - 1)));
+      spi.line_write(g, 18, make_line(mask_pins(g, 0), OP_HALT));
+      spi.line_write(g, 19, make_line(mask_pins(g, 0)));
+      spi.line_write(g, 24, make_line(mask_pins(g, 0), OP_RPT, 32'(ERROR_PASSES - 1)));
+      spi.line_write(g, 25, make_line(mask_pins(g, 1), OP_RPT, 32'(ERROR_FAILS - 1)));
+      spi.line_write_raw(g, 26, broken);
+      spi.line_write(g, 27, make_line(mask_pins(g, 0)));
+      spi.line_write(g, 32, make_line(mask_pins(g, 0), OP_RPT, 32'(ERROR_SHORT - 1)));
+      spi.line_write(g, 33, make_line(mask_pins(g, 0), OP_HALT));
+      spi.line_write(g, 34, make_line(mask_pins(g, 0)));
+    end
+  endfunction
+
+  // CONTROL write of fail_on_error and fail_mask, placed as mask_write
+  // places it
+  task automatic error_write(input bit on, input bit [3:0] mask, input longint sck_edge = -1,
+                             input real offset_ns = -1.0);
+    mask_write(mask, sck_edge, offset_ns, 32'd0, on);
+  endtask
+
+  // the fail pin that the groups outside groups hold up
+  function automatic bit pin_without(bit [3:0] groups);
+    foreach (model.group[g]) begin
+      if (groups[g] || model.fail_mask[g]) continue;
+      if (model.group[g].failed() || (model.fail_on_error && model.group[g].error_bit())) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Start of the given groups through the pin. The pin drops their counts
+  // and error bits one cycle before their first vector at edge f, so it
+  // keeps its level at f-2 and shows only the other groups' causes from
+  // f-1 on.
+  task automatic error_start(input bit [3:0] groups, output longint first);
+    bit old_level;
+    bit new_level;
+    if (model.run_mask != groups) begin
+      spi.reg_write(REG_CONTROL, control_with(model.fail_mask, groups, model.fail_on_error));
+    end
+    old_level = model.fail_pin();
+    new_level = pin_without(groups);
+    mask_start(first);
+    while (cycle < first + 2) @(negedge clk);
+    if (fail_at[(first - 2) % 64] !== old_level || fail_at[(first - 1) % 64] !== new_level ||
+        fail_at[first % 64] !== new_level) begin
+      fail_now($sformatf("at a start of groups %04b the fail pin read %b %b %b at f-2, f-1 and f (f = %0d), expected %b %b %b",
+                         groups, fail_at[(first - 2) % 64], fail_at[(first - 1) % 64], fail_at[first % 64], first,
+                         old_level, new_level, new_level));
+    end
+  endtask
+
+  function automatic string error_edges(longint from, longint to, longint p);
+    if (from < 0) return "low";
+    if (to < 0) return $sformatf("high from p+%0d on", from - p);
+    if (to == from) return $sformatf("high at p+%0d alone", from - p);
+    return $sformatf("high from p+%0d to p+%0d", from - p, to - p);
+  endfunction
+
+  // The model must park group g at p, which the pins have shown, and the
+  // fail pin must have risen at high_first, or not at all for -1.
+  function automatic void check_error_park(int g, longint p, longint high_first);
+    if (error_edge[g] != p) begin
+      fail_now($sformatf("the model parked group %0d at edge %0d, expected %0d", g, error_edge[g], p));
+    end
+    if (fail_high_first != high_first) begin
+      fail_now($sformatf("group %0d parked with an error at p = %0d, and the fail pin went %s, expected %s", g, p,
+                         error_edges(fail_high_first, -1, p), error_edges(high_first, -1, p)));
+    end
+    spi.check_gstatus(g);
+  endfunction
+
+  // Group g runs alone from address to an error park at p, with the other
+  // groups masked. A STATUS read executed at edge p + read_at takes the
+  // registers held before that edge, so it shows the error bit from p+1
+  // on and, with fail_on_error set, the fail pin from p+2 on.
+  task automatic error_alone(input int g, input int address, input int read_at);
+    longint    first;
+    longint    p;
+    bit [31:0] expected;
+    bit [3:0]  others;
+    others = 4'hF & ~(4'd1 << g);
+    if (model.fail_mask != others) error_write(model.fail_on_error, others);
+    mask_start_address(g, address);
+    expected = model.status() & 32'h0000_0F00 & ~(32'd1 << (8 + g));
+    error_start(4'd1 << g, first);
+    p = first + ERROR_PASSES;
+    if (read_at >= 1) expected[8 + g] = 1'b1;
+    if (read_at >= 2) expected[16] = model.fail_on_error;
+    placed_read(REG_STATUS, expected, $sformatf("STATUS read at p+%0d of group %0d", read_at, g), p + read_at,
+                32'h0001_0F00);
+    wait_parked();
+    check_error_park(g, p, model.fail_on_error ? p + 1 : -1);
+    $display("group %0d, line %0d, fail_on_error %0d: error park at p = f+%0d, fail pin %s, STATUS read at p+%0d",
+             g, address + 1, model.fail_on_error, ERROR_PASSES, error_edges(fail_high_first, -1, p), read_at);
+  endtask
+
+  // the pin held its level across the last CONTROL write
+  task automatic check_mask_held(input bit level);
+    repeat (3) @(negedge clk);
+    if (fail !== level || fail_moved_at > mask_sck_edge) begin
+      fail_now($sformatf("the fail pin went to %b at edge %0d across a write that leaves it %b", fail, fail_moved_at,
+                         level));
+    end
+  endtask
+
+  task automatic run_fail_on_error();
+    real      offsets [5];
+    longint   first;
+    longint   p;
+    longint   m;
+    longint   high_first;
+    longint   high_last;
+    bit [3:0] others;
+    bit       on_bit;
+    bit       setting;
+    bit       enables;
+    int       distance;
+    int       g;
+    string    write;
+
+    fail_exact = 1'b1;
+    offsets    = '{0.5, 2.9, 5.7, 8.6, 10.9};
+    foreach (error_edge[i]) error_edge[i] = -1;
+    spi.reg_expect(REG_CONTROL, model.control(), "CONTROL after reset");
+    spi.check_status();
+    load_error_programs();
+    spi.reg_write(REG_CONTROL, control_with(4'd0, 4'hF) | 32'h0000_0003);
+    settle();
+
+    // Error parks with fail_on_error set, each group alone and the others
+    // masked: a double error, then an illegal opcode. From the second round
+    // on each start clears the error of the round before, which holds the
+    // pin high until then.
+    for (int group = 0; group < GROUPS; group++) begin
+      error_write(1'b1, 4'hF & ~(4'd1 << group));
+      error_alone(group, 0, group % 3);
+      spi.check_status();
+    end
+    for (int group = 0; group < GROUPS; group++) begin
+      error_alone(group, 8, (group + 1) % 3);
+      spi.check_status();
+    end
+
+    // The same parks with fail_on_error clear, every group at once. Clearing
+    // the bit lowers the pin while the errors are its only cause.
+    error_write(1'b1, 4'h0);
+    check_mask_held(1'b1);
+    error_write(1'b0, 4'h0);
+    check_mask_edge(1'b0);
+    for (int address = 0; address <= 8; address += 8) begin
+      mask_start_address(0, address);
+      mask_start_address(1, address);
+      mask_start_address(2, address);
+      mask_start_address(3, address);
+      error_start(4'hF, first);
+      wait_parked();
+      for (int group = 0; group < GROUPS; group++) check_error_park(group, first + ERROR_PASSES, -1);
+      spi.check_status();
+      $display("every group, line %0d, fail_on_error 0: error park at p = f+%0d, fail pin low", address + 1, ERROR_PASSES);
+    end
+
+    // Every group is parked with an error. The bit and the mask bits are
+    // set and cleared with the last spi_sck edge at five offsets into the
+    // clk cycle, and the pin moves at the fifth clk edge after it.
+    foreach (offsets[i]) begin
+      g      = i % GROUPS;
+      others = 4'hF & ~(4'd1 << g);
+      error_write(1'b0, 4'hF, -1, offsets[i]);
+      check_mask_held(1'b0);
+      error_write(1'b1, 4'hF, -1, offsets[i]);
+      check_mask_held(1'b0);
+      error_write(1'b1, others, -1, offsets[i]);
+      check_mask_edge(1'b1);
+      error_write(1'b0, others, -1, offsets[i]);
+      check_mask_edge(1'b0);
+      error_write(1'b1, others, -1, offsets[i]);
+      check_mask_edge(1'b1);
+      error_write(1'b1, 4'hF, -1, offsets[i]);
+      check_mask_edge(1'b0);
+    end
+    $display("fail_on_error and fail_mask writes at %0d spi_sck offsets: the pin moved at m+1", $size(offsets));
+
+    // Writes placed at m = p-2 to p+2 that set or clear fail_on_error, and
+    // at m = p-1 to p+1 that set or clear the group's mask bit, with the
+    // other groups masked. By section 4.4 the pin after edge k is high when
+    // the error bit, fail_on_error and the clear mask bit held before k are
+    // all there.
+    for (int trial = 0; trial < 16; trial++) begin
+      on_bit   = trial < 10;
+      distance = on_bit ? trial / 2 - 2 : (trial - 10) / 2 - 1;
+      setting  = (trial % 2) == 0;
+      enables  = on_bit ? setting : !setting;
+      g        = trial % GROUPS;
+      others   = 4'hF & ~(4'd1 << g);
+      if (on_bit) error_write(!setting, others);
+      else error_write(1'b1, setting ? others : 4'hF);
+      mask_start_address(g, 0);
+      error_start(4'd1 << g, first);
+      p = first + ERROR_PASSES;
+      m = p + distance;
+      if (on_bit) error_write(setting, others, m - MASK_EDGE, offsets[trial % 5]);
+      else error_write(1'b1, setting ? 4'hF : others, m - MASK_EDGE, offsets[trial % 5]);
+      wait_parked();
+      if (enables) begin
+        high_first = ((m > p) ? m : p) + 1;
+        high_last  = -1;
+      end else begin
+        high_first = (m > p) ? p + 1 : -1;
+        high_last  = (m > p) ? m : -1;
+      end
+      write = $sformatf("write that %s %s of group %0d at m = p%s%0d", setting ? "sets" : "clears",
+                        on_bit ? "fail_on_error" : "the mask bit", g, (distance < 0) ? "" : "+", distance);
+      if (error_edge[g] != p) begin
+        fail_now($sformatf("the model parked group %0d at edge %0d, expected %0d", g, error_edge[g], p));
+      end
+      if (fail_high_first != high_first || (!enables && fail_high_last != high_last) || (enables && fail !== 1'b1)) begin
+        fail_now($sformatf("a %s left the pin %s, expected %s", write,
+                           error_edges(fail_high_first, enables ? -1 : fail_high_last, p),
+                           error_edges(high_first, high_last, p)));
+      end
+      $display("%s: pin %s", write, error_edges(high_first, high_last, p));
+    end
+
+    // An error in group 1 and fails in group 0 each hold the pin, which
+    // falls only when both are gone, in either order
+    mask_start_address(0, 32);
+    mask_start_address(1, 32);
+    mask_start_address(2, 32);
+    mask_start_address(3, 32);
+    error_write(1'b1, 4'h0);
+    error_start(4'hF, first);
+    wait_parked();
+    mask_start_address(0, 16);
+    mask_start_address(1, 0);
+    error_start(4'b0011, first);
+    wait_parked();
+    if (fail_high_first != first + ERROR_PASSES + 1) begin
+      fail_now($sformatf("with an error in group 1 and fails in group 0 the pin went %s",
+                         error_edges(fail_high_first, -1, first + ERROR_PASSES)));
+    end
+    error_write(1'b0, 4'h0);
+    check_mask_held(1'b1);
+    error_write(1'b1, 4'h0);
+    check_mask_held(1'b1);
+    error_write(1'b1, 4'b0001);
+    check_mask_held(1'b1);
+    error_write(1'b0, 4'b0001);
+    check_mask_edge(1'b0);
+    error_write(1'b1, 4'b0001);
+    check_mask_edge(1'b1);
+    error_write(1'b1, 4'h0);
+    check_mask_held(1'b1);
+    mask_start_address(1, 32);
+    error_start(4'b0010, first);
+    wait_parked();
+    mask_start_address(0, 32);
+    error_start(4'b0001, first);
+    wait_parked();
+    if (fail !== 1'b0) fail_now("the fail pin stayed high after both causes were cleared by starts");
+    mask_start_address(1, 0);
+    error_start(4'b0010, first);
+    wait_parked();
+    mask_start_address(0, 16);
+    error_start(4'b0001, first);
+    wait_parked();
+    mask_start_address(0, 32);
+    error_start(4'b0001, first);
+    wait_parked();
+    if (fail !== 1'b1) fail_now("the fail pin fell with group 1 still parked with an error");
+    mask_start_address(1, 32);
+    error_start(4'b0010, first);
+    wait_parked();
+    spi.check_counts(0);
+    spi.check_status();
+
+    // Fails and then an error in group 2. Either holds the pin, and a soft
+    // reset clears both.
+    mask_start_address(2, 24);
+    error_start(4'b0100, first);
+    wait_parked();
+    check_error_park(2, first + ERROR_PASSES + ERROR_FAILS, first + ERROR_PASSES + ERROR_FAILS + 1);
+    if (!model.group[2].failed()) fail_now("the model has no fails in group 2");
+    spi.check_counts(2);
+    spi.check_status();
+    error_write(1'b0, 4'h0);
+    check_mask_held(1'b1);
+    error_write(1'b0, 4'b0100);
+    check_mask_edge(1'b0);
+    error_write(1'b1, 4'b0100);
+    check_mask_held(1'b0);
+    error_write(1'b1, 4'h0);
+    check_mask_edge(1'b1);
+    fail_exact = 1'b0;
+    fail_rest  = 1'b1;
+    spi.write(CMD_REG_WRITE, REG_COMMAND, 64'h0000_0000_0000_0040);
+    wait_frame_bit(104);
+    model.group[2].soft_reset();
+    spi.check_counts(2);
+    spi.check_gstatus(2);
+    spi.check_status();
+    settle();
+    fail_rest  = 1'b0;
+    fail_exact = 1'b1;
+    if (fail !== 1'b0) fail_now("the fail pin stayed high after a soft reset of the group parked with an error");
+
+    // read-back of bit 16 with the other bits, the unused ones written as
+    // ones
+    error_write(1'b1, 4'h0);
+    spi.reg_expect(REG_CONTROL, model.control(), "CONTROL with fail_on_error 1");
+    error_write(1'b0, 4'hF);
+    spi.reg_expect(REG_CONTROL, model.control(), "CONTROL with fail_on_error 0");
+    mask_write(4'b0101, -1, -1.0, 32'hFFFE_000C, 1'b1);
+    spi.reg_expect(REG_CONTROL, model.control(), "CONTROL with fail_on_error 1 and the unused bits written");
+    spi.check_status();
+    settle();
+
+    // rst_n while group 0 holds the pin through its error, then a CONTROL
+    // read as the first frame after rst_n
+    error_write(1'b1, 4'h0);
+    mask_start_address(0, 0);
+    error_start(4'b0001, first);
+    wait_parked();
+    if (fail !== 1'b1) fail_now("group 0's error did not hold the fail pin before rst_n");
+    fail_exact = 1'b0;
+    @(negedge clk);
+    #1.3;
+    rst_n = 1'b0;
+    chip_reset_seen();
+    repeat (4) @(negedge clk);
+    #2.1;
+    rst_n = 1'b1;
+    @(posedge clk);
+    #2.0;
+    spi.reg_expect(REG_CONTROL, 32'd0, "CONTROL in the first frame after rst_n");
+    repeat (4) @(negedge clk);
+    if (fail !== 1'b0) fail_now("the fail pin was high after rst_n");
+    fail_exact = 1'b1;
+    spi.check_status();
+    settle();
+
+    // rst_n again, and a CONTROL write that sets the bit as the first frame
+    // after it. An illegal opcode in group 3 must then reach the pin.
+    fail_exact = 1'b0;
+    @(negedge clk);
+    #1.3;
+    rst_n = 1'b0;
+    chip_reset_seen();
+    repeat (4) @(negedge clk);
+    #2.1;
+    rst_n = 1'b1;
+    @(posedge clk);
+    #2.0;
+    spi.reg_write(REG_CONTROL, control_with(4'd0, 4'b1000, 1'b1));
+    repeat (4) @(negedge clk);
+    fail_exact = 1'b1;
+    spi.reg_expect(REG_CONTROL, model.control(), "CONTROL written in the first frame after rst_n");
+    mask_start_address(3, 8);
+    error_start(4'b1000, first);
+    wait_parked();
+    check_error_park(3, first + ERROR_PASSES, first + ERROR_PASSES + 1);
+    spi.check_status();
+    settle();
+  endtask
+
+  // ==========================================================================
+  // Fail pin, both parts in one run
+  // ==========================================================================
+
+  // fail pin bookkeeping at its values from the start of a run
+  function automatic void clear_fail_state();
+    fail_rest       = 1'b0;
+    fail_registered = 1'b0;
+    counted         = '{4{4'd0}};
+    fail_last       = 1'b0;
+    fail_moved_at   = -1;
+    fail_watch_from = -1;
+    fail_high_first = -1;
+    fail_high_last  = -1;
+    control_edge    = -1;
+    control_value   = 32'd0;
+    mask_loaded_at  = -1;
+    mask_sck_edge   = -1;
+    error_set_at    = -1;
+    foreach (error_edge[g]) error_edge[g] = -1;
+    clear_spans();
+  endfunction
+
+  // test=fail_mask, then test=fail_on_error. Between them rst_n is held low
+  // as long as at the start of a run, and the model and the bench's fail
+  // pin state are reset with it, so that the second part starts with the
+  // registers and checks that it has alone. The vector and fail-log SRAMs
+  // keep what the first part wrote, as rst_n leaves them.
+  task automatic run_fail_pin();
+    longint released;
+    run_fail_mask();
+    settle();
+    fail_exact = 1'b0;
+    @(negedge clk);
+    #1.3;
+    rst_n = 1'b0;
+    chip_reset_seen();
+    repeat (8) @(negedge clk);
+    #2.1;
+    rst_n = 1'b1;
+    released = cycle;
+    clear_fail_state();
+    repeat (6) @(negedge clk);
+    $display("fail_mask part passed, rst_n released after edge %0d", released);
+    run_fail_on_error();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2368,20 +2831,22 @@
     if (test_name inside {"workload", "one_group", "match_wait", "phase"}) calibrate();
 
     case (test_name)
-      "workload":   run_workload(4'hF);
-      "one_group":  run_workload(4'h1);
-      "idle":       run_idle();
-      "match_wait": run_match_wait();
-      "loops":      run_loops();
-      "secded":     run_secded();
-      "spi_busy":   run_spi_busy();
-      "resets":     run_resets();
-      "phase":      run_phase();
-      "bist":       run_bist();
-      "test_mode":  run_test_mode();
-      "bist_fault": run_bist_fault();
-      "fail_mask":  run_fail_mask();
-      default:      fail_now($sformatf("unknown test %s", test_name));
+      "workload":      run_workload(4'hF);
+      "one_group":     run_workload(4'h1);
+      "idle":          run_idle();
+      "match_wait":    run_match_wait();
+      "loops":         run_loops();
+      "secded":        run_secded();
+      "spi_busy":      run_spi_busy();
+      "resets":        run_resets();
+      "phase":         run_phase();
+      "bist":          run_bist();
+      "test_mode":     run_test_mode();
+      "bist_fault":    run_bist_fault();
+      "fail_mask":     run_fail_mask();
+      "fail_on_error": run_fail_on_error();
+      "fail_pin":      run_fail_pin();
+      default:         fail_now($sformatf("unknown test %s", test_name));
     endcase
 
     settle();

# ============================================================================
# tb.patch    testbench run test=fail_mask
# ============================================================================

diff -ru a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -29,6 +29,7 @@
     bit         counts_as_write;
     bit         unchecked;
     string      label;
+    real        start_ns;
   endclass
 
   // ==========================================================================
@@ -86,6 +87,7 @@
       request.counts_as_write = 1'b0;
       request.unchecked       = 1'b0;
       request.label           = label;
+      request.start_ns        = 0.0;
       return request;
     endfunction
 
diff -ru a/tb/ixworth_tb.sv b/tb/ixworth_tb.sv
--- a/tb/ixworth_tb.sv
+++ b/tb/ixworth_tb.sv
@@ -16,6 +16,7 @@
   localparam int  FAIL_SLACK     = 6;
   localparam real WATCHDOG_NS    = 3.0e6;
   localparam int  GATE_SETTLE    = 12;
+  localparam int  COUNT_EDGES    = 2;
 
   // ==========================================================================
   // Pins and design
@@ -161,6 +162,22 @@
   int         soft_wait_hits     = 0;
   bit         trace              = 1'b0;
 
+  // fail pin to the edge, and the CONTROL write that moves fail_mask
+  bit         fail_exact         = 1'b0;
+  bit         fail_registered    = 1'b0;
+  bit [3:0]   counted [4]        = '{4{4'd0}};
+  logic       fail_last          = 1'b0;
+  longint     fail_moved_at      = -1;
+  longint     fail_watch_from    = -1;
+  longint     fail_high_first    = -1;
+  longint     fail_high_last     = -1;
+  longint     control_edge       = -1;
+  bit [31:0]  control_value      = 32'd0;
+  longint     mask_loaded_at     = -1;
+  longint     mask_sck_edge      = -1;
+  longint     sck_cycle          = 0;
+  real        clk_rise_ns        = 0.0;
+
   // ==========================================================================
   // Clock, cycle count, watchdog
   // ==========================================================================
@@ -175,6 +192,10 @@
 
   always @(posedge clk) cycle <= cycle + 1;
 
+  always @(posedge clk) clk_rise_ns = $realtime;
+
+  always @(posedge spi_sck) sck_cycle = cycle;
+
   initial begin
     #(WATCHDOG_NS);
     fail_now("watchdog: the run did not finish");
@@ -204,6 +225,7 @@
     bit [3:0]   level [GROUPS];
     logic [7:0] pins [GROUPS];
     bit [7:0]   compared;
+    bit [3:0]   parked;
     longint     t;
     bit         found;
     t       = cycle;
@@ -268,10 +290,45 @@
       end
     end
 
+    // The fail register takes the counts and fail_mask held before this
+    // edge, so the pin shows the model's state of one edge earlier. The
+    // check rests while a start is due, since the pin falls ahead of it.
+    if (fail_exact && model.start_edge < 0 && !start_search && fail !== fail_registered) begin
+      fail_now($sformatf("fail pin %b at edge %0d = m+%0d, expected %b", fail, t, t - mask_loaded_at, fail_registered));
+    end
+    if (fail !== fail_last) fail_moved_at = t;
+    fail_last = fail;
+    if (fail === 1'b1 && fail_watch_from >= 0 && t > fail_watch_from) begin
+      if (fail_high_first < 0) fail_high_first = t;
+      fail_high_last = t;
+    end
+
     // model step
+    foreach (parked[g]) parked[g] = model.group[g].state == PARKED;
     model.step_outputs(t);
     foreach (level[g]) level[g] = model_device.cycle_levels(g, t, model.group[g].codes);
     model.step_levels(t, level);
+    if (t == control_edge) begin
+      model.write_control(control_value);
+      control_edge   = -1;
+      mask_loaded_at = t;
+    end
+
+    // The model counts a compare at the sample register's edge d + TAP,
+    // and the design's fail counters take it COUNT_EDGES edges later, at
+    // d + TAP + 2 as the interface states. test=fail_mask places FAIL_01
+    // reads around it. A start clears its groups' counts before their
+    // first vector.
+    for (int g = 0; g < GROUPS; g++) begin
+      if (parked[g] && model.group[g].state == RUNNING) begin
+        foreach (counted[i]) counted[i][g] = 1'b0;
+      end
+      counted[t % 4][g] = model.group[g].failed();
+    end
+    fail_registered = 1'b0;
+    for (int g = 0; g < GROUPS; g++) begin
+      if (!model.fail_mask[g] && counted[(t + 4 - COUNT_EDGES) % 4][g]) fail_registered = 1'b1;
+    end
 
     foreach (seen[g]) begin
       if (((seen[g] ^ model.group[g].codes) & compared) != 0) begin
@@ -429,6 +486,7 @@
     forever begin
       wait (spi.requests.size() != 0);
       request = spi.requests[0];
+      if (request.start_ns > $realtime) #(request.start_ns - $realtime);
       host.frame(request.stream, request.bits, status, data);
       if (host.unknown_bits != 0 && miso_checked) fail_now({request.label, ": spi_miso unknown"});
       host.unknown_bits = 0;
@@ -1941,6 +1999,319 @@
   endtask
 
   // ==========================================================================
+  // Fail mask
+  // ==========================================================================
+
+  localparam int MASK_EDGE   = 4;
+  localparam int MASK_PASSES = 400;
+  localparam int MASK_FAILS  = 8;
+
+  // time of clk edge k, called between edges
+  function automatic real edge_ns(longint k);
+    return clk_rise_ns + real'(k - cycle) * period_ns;
+  endfunction
+
+  // Channel 3 drives high, so that a run shows at the pins, and channels 0
+  // to 2 expect the low level of the fixed device. Group g fails on the
+  // channels set in g + 1.
+  function automatic bit [15:0] mask_pins(int g, bit failing);
+    bit [15:0] pins;
+    bit [2:0]  channels;
+    channels    = failing ? 3'(g + 1) : 3'd0;
+    pins[15:12] = PIN_1;
+    for (int c = 0; c < 3; c++) pins[4*c +: 4] = channels[c] ? PIN_H : PIN_L;
+    return pins;
+  endfunction
+
+  // Line 0 fails after MASK_PASSES vectors, line 8 passes throughout, and
+  // line 16 of groups 1 and 3 holds long runs for the writes during a run.
+  function automatic void load_mask_programs();
+    for (int g = 0; g < GROUPS; g++) begin
+      spi.line_write(g, 0,  make_line(mask_pins(g, 0), OP_RPT, 32'(MASK_PASSES - 1)));
+      spi.line_write(g, 1,  make_line(mask_pins(g, 1), OP_RPT, 32'(MASK_FAILS - 1)));
+      spi.line_write(g, 2,  make_line(mask_pins(g, 0), OP_HALT));
+      spi.line_write(g, 3,  make_line(mask_pins(g, 0)));
+      spi.line_write(g, 8,  make_line(mask_pins(g, 0), OP_RPT, 32'(MASK_PASSES + MASK_FAILS - 1)));
+      spi.line_write(g, 9,  make_line(mask_pins(g, 0), OP_HALT));
+      spi.line_write(g, 10, make_line(mask_pins(g, 0)));
+    end
+    spi.line_write(1, 16, make_line(mask_pins(1, 0), OP_RPT, 32'd9));
+    spi.line_write(1, 17, make_line(mask_pins(1, 1), OP_RPT, 32'd1699));
+    spi.line_write(1, 18, make_line(mask_pins(1, 0), OP_HALT));
+    spi.line_write(1, 19, make_line(mask_pins(1, 0)));
+    spi.line_write(3, 16, make_line(mask_pins(3, 0), OP_RPT, 32'd1249));
+    spi.line_write(3, 17, make_line(mask_pins(3, 1), OP_RPT, 32'd399));
+    spi.line_write(3, 18, make_line(mask_pins(3, 0), OP_HALT));
+    spi.line_write(3, 19, make_line(mask_pins(3, 0)));
+  endfunction
+
+  function automatic void mask_start_address(int g, int address);
+    if (model.group[g].start_address != address) spi.reg_write(group_register(g, REG_START_ADDR), address);
+  endfunction
+
+  function automatic bit [31:0] control_with(bit [3:0] fail_mask, bit [3:0] run_mask);
+    return {16'd0, fail_mask, model.sync_mask, run_mask, 2'd0, model.side_enable};
+  endfunction
+
+  // A CONTROL write whose frame ends with its last rising spi_sck edge
+  // offset_ns after clk edge sck_edge, or as soon as the port is idle for a
+  // sck_edge below 0. The model takes the new fail_mask at edge m, the
+  // fourth edge after sck_edge, and the pin must follow at m + 1.
+  task automatic mask_write(input bit [3:0] mask, input longint sck_edge = -1, input real offset_ns = -1.0,
+                            input bit [31:0] unused = 32'd0);
+    spi_request request;
+    real        frame_ns;
+    wait (spi.requests.size() == 0);
+    @(negedge clk);
+    frame_ns = real'(2 * 104 - 1) * host.half_period_ns;
+    if (offset_ns < 0.0) offset_ns = period_ns / 2.0;
+    if (sck_edge < 0) sck_edge = cycle + longint'(frame_ns / period_ns) + 2;
+    control_value = control_with(mask, model.run_mask);
+    request = spi.make(CMD_REG_WRITE, REG_CONTROL, {32'd0, control_value | unused},
+                       $sformatf("CONTROL with fail_mask %04b", mask));
+    request.start_ns = edge_ns(sck_edge) + offset_ns - frame_ns;
+    if (request.start_ns < $realtime) fail_now($sformatf("a fail_mask write cannot end after edge %0d", sck_edge));
+    control_edge = sck_edge + MASK_EDGE;
+    void'(spi.post(request));
+    wait (control_edge < 0);
+    if (sck_cycle != sck_edge) begin
+      fail_now($sformatf("the fail_mask frame ended after edge %0d, placed after edge %0d", sck_cycle, sck_edge));
+    end
+    mask_sck_edge = sck_edge;
+  endtask
+
+  // A register read whose bit 23, which makes its request, follows clk edge
+  // execute - 4 by half a period, so that the port takes the register at
+  // edge execute
+  task automatic placed_read(input bit [15:0] address, input bit [31:0] expected, input string label,
+                             input longint execute);
+    spi_request request;
+    wait (spi.requests.size() == 0);
+    @(negedge clk);
+    request = spi.make(CMD_REG_READ, address, 64'd0, label);
+    request.expected = {32'd0, expected};
+    request.mask     = 64'h0000_0000_FFFF_FFFF;
+    request.start_ns = edge_ns(execute - MASK_EDGE) + period_ns / 2.0 - real'(2 * 23 + 1) * host.half_period_ns;
+    if (request.start_ns < $realtime) fail_now($sformatf("%s cannot be executed at edge %0d", label, execute));
+    wait_for(spi.post(request));
+  endtask
+
+  // start through the pin, with the pin's high edges recorded from the
+  // first vector on
+  task automatic mask_start(output longint first);
+    pulse_start();
+    first = model.start_edge;
+    if (first < 0) fail_now("a start of the fail mask runs was held");
+    fail_high_first = -1;
+    fail_high_last  = -1;
+    fail_watch_from = first;
+  endtask
+
+  // the pin moved to level at m + 1 of the last fail_mask write
+  task automatic check_mask_edge(input bit level);
+    repeat (3) @(negedge clk);
+    if (fail !== level || fail_moved_at != mask_sck_edge + MASK_EDGE + 1) begin
+      fail_now($sformatf("the fail pin went to %b at edge %0d, %0d edges after the last spi_sck edge, not at the fifth",
+                         fail, fail_moved_at, fail_moved_at - mask_sck_edge));
+    end
+  endtask
+
+  // counts, status and first and last log records of a group
+  function automatic void check_mask_results(int g, int last_record);
+    if (!model.group[g].failed()) fail_now($sformatf("the model has no fails in group %0d", g));
+    spi.check_counts(g);
+    spi.check_gstatus(g);
+    spi.log_expect(g, 0);
+    spi.log_expect(g, last_record);
+  endfunction
+
+  function automatic string mask_edges(longint from, longint to, longint c);
+    if (from < 0) return "low";
+    if (to < 0) return $sformatf("high from c+%0d on", from - c);
+    if (to == from) return $sformatf("high at c+%0d alone", from - c);
+    return $sformatf("high from c+%0d to c+%0d", from - c, to - c);
+  endfunction
+
+  task automatic run_fail_mask();
+    bit [3:0] halves [2];
+    bit [3:0] walk [6];
+    real      offsets [5];
+    longint   first;
+    longint   fail_offset;
+    longint   c;
+    longint   m;
+    longint   high_first;
+    longint   high_last;
+    bit       setting;
+    int       g;
+    int       distance;
+    string    write;
+
+    fail_exact = 1'b1;
+    offsets    = '{0.5, 2.9, 5.7, 8.6, 10.9};
+    spi.reg_expect(REG_CONTROL, model.control(), "CONTROL after reset");
+    spi.check_status();
+    load_mask_programs();
+    spi.reg_write(REG_CONTROL, control_with(4'd0, 4'hF) | 32'h0000_0003);
+    settle();
+
+    // mask set before a run, with the masked groups failing and the others
+    // passing, then each masked group unmasked alone
+    halves = '{4'b0101, 4'b1010};
+    foreach (halves[half]) begin
+      for (int group = 0; group < GROUPS; group++) mask_start_address(group, halves[half][group] ? 0 : 8);
+      mask_write(halves[half]);
+      mask_start(first);
+      wait_parked();
+      if (fail_high_first >= 0) fail_now($sformatf("the fail pin rose at edge %0d with the failing groups masked", fail_high_first));
+      for (int group = 0; group < GROUPS; group++) begin
+        if (halves[half][group]) check_mask_results(group, MASK_FAILS - 1);
+      end
+      spi.check_status();
+      for (int group = 0; group < GROUPS; group++) begin
+        if (!halves[half][group]) continue;
+        mask_write(halves[half] & ~(4'd1 << group));
+        check_mask_edge(1'b1);
+        mask_write(halves[half]);
+        check_mask_edge(1'b0);
+      end
+    end
+
+    // every group masked and failing
+    for (int group = 0; group < GROUPS; group++) mask_start_address(group, 0);
+    mask_write(4'hF);
+    mask_start(first);
+    wait_parked();
+    if (fail_high_first >= 0) fail_now($sformatf("the fail pin rose at edge %0d with every group masked", fail_high_first));
+    for (int group = 0; group < GROUPS; group++) check_mask_results(group, MASK_FAILS - 1);
+    spi.check_status();
+
+    // Masks cleared and set while the groups hold fails, with the last
+    // spi_sck edge at five offsets into the clk cycle. The pin moves at the
+    // fifth clk edge after it.
+    foreach (offsets[i]) begin
+      g = i % GROUPS;
+      mask_write(4'hF & ~(4'd1 << g), -1, offsets[i]);
+      check_mask_edge(1'b1);
+      mask_write(4'hF, -1, offsets[i]);
+      check_mask_edge(1'b0);
+    end
+    $display("fail_mask writes at %0d offsets: the pin moved at the fifth clk edge after the last spi_sck edge",
+             $size(offsets));
+
+    // Mask set and cleared during a run. Group 1 fails from its eleventh
+    // vector on and group 3 from its 1251st, while groups 0 and 2 keep the
+    // fails of the last run, masked.
+    mask_start_address(1, 16);
+    mask_start_address(3, 16);
+    spi.reg_write(REG_CONTROL, control_with(model.fail_mask, 4'b1010));
+    mask_write(4'b0101);
+    mask_start(first);
+    wait (cycle > first + 40);
+    mask_write(4'b0111);
+    check_mask_edge(1'b0);
+    mask_write(4'b0101);
+    check_mask_edge(1'b1);
+    mask_write(4'b0111);
+    check_mask_edge(1'b0);
+    do @(negedge clk); while (!model.group[3].failed());
+    repeat (4) @(negedge clk);
+    mask_write(4'b1111);
+    check_mask_edge(1'b0);
+    if (model.group[1].state != RUNNING || model.group[3].state != RUNNING) fail_now("the fail_mask writes left the run");
+    wait_parked();
+    check_mask_results(1, LOG_RECORDS - 1);
+    check_mask_results(3, 399);
+    spi.check_status();
+
+    // Reference run with every bit clear, which gives the edge c of the
+    // first fail as the pin's first high edge less one
+    mask_start_address(1, 0);
+    mask_start_address(3, 0);
+    spi.reg_write(REG_CONTROL, control_with(model.fail_mask, 4'hF));
+    mask_write(4'h0);
+    mask_start(first);
+    wait_parked();
+    if (fail_high_first < 0) fail_now("no fail reached the pin with every mask bit clear");
+    fail_offset = fail_high_first - 1 - first;
+    $display("first fail counted at edge c, %0d edges after the first vector", fail_offset);
+
+    // c is the edge that takes group 0's count from 0 to 1, so a FAIL_01
+    // read executed at c leaves that fail out and one executed at c + 1
+    // holds it
+    for (int after = 0; after < 2; after++) begin
+      mask_start(first);
+      placed_read(group_register(0, REG_FAIL_01), after, $sformatf("FAIL_01 0 read at c+%0d", after),
+                  first + fail_offset + after);
+      wait_parked();
+    end
+
+    // A write placed at m = c - 2 to c + 2 that sets or clears one group's
+    // bit, with the other groups masked throughout. By section 4.4 the pin
+    // after edge k is high when the group's count and mask bit held before
+    // k are nonzero and clear.
+    for (int trial = 0; trial < 10; trial++) begin
+      distance = trial / 2 - 2;
+      setting  = (trial % 2) == 0;
+      g        = trial % GROUPS;
+      mask_write(setting ? 4'hF & ~(4'd1 << g) : 4'hF);
+      mask_start(first);
+      c = first + fail_offset;
+      m = c + distance;
+      mask_write(setting ? 4'hF : 4'hF & ~(4'd1 << g), m - MASK_EDGE, offsets[trial % 5]);
+      wait_parked();
+      if (setting) begin
+        high_first = (m > c) ? c + 1 : -1;
+        high_last  = (m > c) ? m : -1;
+        write      = $sformatf("write that sets bit %0d", g);
+      end else begin
+        high_first = ((m > c) ? m : c) + 1;
+        high_last  = -1;
+        write      = $sformatf("write that clears bit %0d", g);
+      end
+      if (distance < 0) write = $sformatf("%s at m = c%0d", write, distance);
+      else write = $sformatf("%s at m = c+%0d", write, distance);
+      if (fail_high_first != high_first || (setting && fail_high_last != high_last) || (!setting && fail !== 1'b1)) begin
+        fail_now($sformatf("a %s left the pin %s, expected %s", write,
+                           mask_edges(fail_high_first, setting ? fail_high_last : -1, c),
+                           mask_edges(high_first, high_last, c)));
+      end
+      $display("%s: pin %s", write, mask_edges(high_first, high_last, c));
+    end
+
+    // read-back of every bit, with the unused bits written as ones
+    walk = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b0110};
+    foreach (walk[i]) begin
+      mask_write(walk[i], -1, -1.0, 32'hFFFF_000C);
+      spi.reg_expect(REG_CONTROL, model.control(), $sformatf("CONTROL with fail_mask %04b", walk[i]));
+      spi.check_status();
+    end
+    settle();
+
+    // rst_n clears the mask, so that group 2's fail reaches the pin
+    fail_exact = 1'b0;
+    @(negedge clk);
+    #1.3;
+    rst_n = 1'b0;
+    chip_reset_seen();
+    repeat (4) @(negedge clk);
+    #2.1;
+    rst_n = 1'b1;
+    repeat (8) @(negedge clk);
+    fail_exact = 1'b1;
+    spi.reg_expect(REG_CONTROL, 32'd0, "CONTROL after rst_n");
+    spi.reg_write(REG_CONTROL, control_with(model.fail_mask, 4'b0100));
+    mask_start(first);
+    wait_parked();
+    if (fail_high_first != first + fail_offset + 1) begin
+      fail_now($sformatf("after rst_n the fail pin went high at edge c+%0d", fail_high_first - first - fail_offset));
+    end
+    check_mask_results(2, MASK_FAILS - 1);
+    spi.check_status();
+    settle();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2009,6 +2380,7 @@
       "bist":       run_bist();
       "test_mode":  run_test_mode();
       "bist_fault": run_bist_fault();
+      "fail_mask":  run_fail_mask();
       default:      fail_now($sformatf("unknown test %s", test_name));
     endcase
 

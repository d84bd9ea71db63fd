--- a/tb/ixworth_tb.sv
+++ b/tb/ixworth_tb.sv
@@ -184,6 +184,11 @@ module ixworth_tb;
   longint     error_set_at       = -1;
   logic       fail_at [64];
 
+  // groups that a start may take in place of the model's run mask, and the
+  // groups that it took
+  bit [3:0]   mask_choice        = 4'd0;
+  bit [3:0]   mask_started       = 4'd0;
+
   // ==========================================================================
   // Clock, cycle count, watchdog
   // ==========================================================================
@@ -258,11 +263,12 @@ module ixworth_tb;
     if (start_search) begin
       found = 1'b0;
       foreach (seen[g]) begin
-        if (model.run_mask[g] && model.group[g].state == PARKED && seen[g] != ALL_OFF) found = 1'b1;
+        if ((model.run_mask[g] || mask_choice[g]) && model.group[g].state == PARKED && seen[g] != ALL_OFF) found = 1'b1;
       end
       if (found) begin
         if (t < start_search_from) fail_now($sformatf("groups started at edge %0d, before edge %0d", t, start_search_from));
         if (choice_active) take_choice();
+        if (mask_choice != 0) take_mask_choice();
         model.force_start(t);
         start_search = 1'b0;
         start_found  = t;
@@ -476,6 +482,17 @@ module ixworth_tb;
     return group.mode == MODE_DECODE && group.halt_stage != 2 && group.memory[group.current][23:20] == OP_MWAIT;
   endfunction
 
+  // The groups that show a first vector are the ones that the start took,
+  // and the model starts those
+  function automatic void take_mask_choice();
+    mask_started = 4'd0;
+    foreach (seen[g]) begin
+      if (mask_choice[g] && model.group[g].state == PARKED && seen[g] != ALL_OFF) mask_started[g] = 1'b1;
+    end
+    model.run_mask = mask_started;
+    mask_choice    = 4'd0;
+  endfunction
+
   // The first vector of group 0 tells which content of line 0 it ran
   function automatic void take_choice();
     bit [7:0] old_codes;
@@ -2774,6 +2791,243 @@ module ixworth_tb;
     run_fail_on_error();
   endtask
 
+  // ==========================================================================
+  // Run mask written around a start
+  // ==========================================================================
+
+  function automatic bit [55:0] start_line(int g, int index, bit [3:0] opcode = OP_VEC);
+    bit [3:0]  value;
+    bit [15:0] pins;
+    value = 4'(4 * g + index);
+    for (int c = 0; c < CHANNELS; c++) pins[4*c +: 4] = value[c] ? PIN_1 : PIN_0;
+    return make_line(pins, opcode);
+  endfunction
+
+  function automatic string group_list(bit [3:0] groups);
+    string text;
+    if (groups == 0) return "none";
+    text = "";
+    for (int g = 0; g < GROUPS; g++) begin
+      if (groups[g]) text = (text == "") ? $sformatf("%0d", g) : $sformatf("%s %0d", text, g);
+    end
+    return text;
+  endfunction
+
+  // A CONTROL write that changes run_mask alone, with its frame placed as
+  // mask_write places it, so that the port executes it in the cycle ending
+  // at edge m. Called between edges.
+  function automatic void place_run_mask(bit [3:0] mask, longint m);
+    spi_request request;
+    real        frame_ns;
+    frame_ns      = real'(2 * 104 - 1) * host.half_period_ns;
+    control_value = control_with(model.fail_mask, mask, model.fail_on_error);
+    request = spi.make(CMD_REG_WRITE, REG_CONTROL, {32'd0, control_value}, $sformatf("CONTROL with run_mask %04b", mask));
+    request.start_ns = edge_ns(m - MASK_EDGE) + period_ns / 2.0 - frame_ns;
+    if (request.start_ns < $realtime) fail_now($sformatf("a run_mask write cannot be executed at edge %0d", m));
+    control_edge = m;
+    void'(spi.post(request));
+  endfunction
+
+  // start pin first sampled high at edge s
+  task automatic start_at(input longint s);
+    if (cycle >= s) fail_now($sformatf("the start pin cannot be sampled first at edge %0d", s));
+    while (cycle < s - 1) @(negedge clk);
+    #0.1;
+    start = 1'b1;
+    repeat (3) @(negedge clk);
+    start = 1'b0;
+  endtask
+
+  // CONTROL holds run_mask from, and a write of run_mask to is executed at
+  // m = a + distance, where a is the edge at which the groups take the
+  // start, two edges before their first vector. A pin start is first
+  // sampled at a - 6. A held start is given while the groups of from drain
+  // after a run of their own, and the groups take it at the drain's last
+  // edge + 3. The bench finds at the pins which groups started.
+  task automatic start_mask_case(input bit held, input bit [3:0] from, input bit [3:0] to, input int distance,
+                                 output string wrong);
+    real      frame_ns;
+    longint   m;
+    longint   a;
+    longint   first_run;
+    bit [3:0] started;
+    string    label;
+    string    expected;
+
+    wrong = "";
+    if (model.run_mask != from) spi.reg_write(REG_CONTROL, control_with(model.fail_mask, from, model.fail_on_error));
+    settle();
+    @(negedge clk);
+    frame_ns = real'(2 * 104 - 1) * host.half_period_ns;
+    m        = cycle + longint'(frame_ns / period_ns) + 8;
+    a        = m - distance;
+    place_run_mask(to, m);
+
+    if (held) begin
+      first_run = a - 3 - DRAIN_CYCLES - 3 - START_LATENCY;
+      model.pin_start(first_run);
+      start_at(first_run);
+      start_at(first_run + START_LATENCY + 8);
+      if (model.latest_drain_end() != a - 3) begin
+        fail_now($sformatf("the run before the held start drains to edge %0d, expected %0d", model.latest_drain_end(), a - 3));
+      end
+    end else begin
+      start_at(a + 2 - START_LATENCY);
+    end
+
+    mask_choice        = 4'hF;
+    start_optional     = 1'b1;
+    start_found        = -1;
+    start_search_from  = a + 2;
+    start_search_until = a + 18;
+    start_search       = 1'b1;
+    wait (control_edge < 0);
+    if (sck_cycle != m - MASK_EDGE) begin
+      fail_now($sformatf("the run_mask frame ended after edge %0d, placed after edge %0d", sck_cycle, m - MASK_EDGE));
+    end
+    wait (!start_search);
+    start_optional = 1'b0;
+    mask_choice    = 4'd0;
+    wait_parked();
+    started        = (start_found < 0) ? 4'd0 : mask_started;
+    model.run_mask = to;
+
+    // m <= a - 3 gives the new mask, m >= a - 1 the old one, m = a - 2 either
+    if (held) label = "start_mask held m=a";
+    else label = "start_mask pin m=a";
+    if (distance != 0) label = $sformatf("%s%0d", label, distance);
+    expected = (distance < -2) ? group_list(to) : group_list(from);
+    if (distance == -2) expected = $sformatf("%s or %s", group_list(from), group_list(to));
+    $display("%s, run_mask %04b to %04b: groups %s started", label, from, to, group_list(started));
+    if (!((started == to && distance <= -2) || (started == from && distance >= -2))) begin
+      wrong = $sformatf("%s: groups %s started, expected %s", label, group_list(started), expected);
+    end else if (start_found != a + 2) begin
+      wrong = $sformatf("%s: first vector at edge a+%0d, expected a+2", label, start_found - a);
+    end
+    for (int g = 0; g < GROUPS; g++) begin
+      spi.reg_expect(group_register(g, REG_VEC_COUNT), {4'd0, model.group[g].vector_count}, $sformatf("VEC_COUNT %0d", g));
+    end
+    spi.check_status();
+    settle();
+  endtask
+
+  // Groups 1 and 2 against groups 2 and 3, in both directions, with a write
+  // at every edge from a - 4 to a
+  task automatic run_start_mask();
+    bit [3:0] masks [2];
+    string    wrong;
+    string    first_wrong;
+    int       wrong_cases;
+    int       cases;
+
+    for (int g = 0; g < GROUPS; g++) begin
+      spi.line_write(g, 0, start_line(g, 0));
+      spi.line_write(g, 1, start_line(g, 1));
+      spi.line_write(g, 2, start_line(g, 2, OP_HALT));
+      spi.line_write(g, 3, start_line(g, 3));
+    end
+    spi.reg_write(REG_CONTROL, 32'h0000_0063);
+    settle();
+
+    masks       = '{4'b0110, 4'b1100};
+    cases       = 0;
+    wrong_cases = 0;
+    for (int held = 0; held < 2; held++) begin
+      for (int turn = 0; turn < 2; turn++) begin
+        for (int distance = -4; distance <= 0; distance++) begin
+          start_mask_case(held != 0, masks[turn], masks[1 - turn], distance, wrong);
+          cases++;
+          if (wrong != "") begin
+            if (wrong_cases == 0) first_wrong = wrong;
+            wrong_cases++;
+          end
+        end
+      end
+    end
+    $display("start_mask: %0d of %0d starts took a run mask other than the rule's", wrong_cases, cases);
+    if (wrong_cases != 0) fail_now(first_wrong);
+    for (int g = 0; g < GROUPS; g++) spi.check_counts(g);
+    spi.check_status();
+    settle();
+  endtask
+
+  // ==========================================================================
+  // Corrected error in an illegal-opcode line
+  // ==========================================================================
+
+  // Line 2 of every group holds an illegal opcode with correct check bits
+  // and one bit outside the opcode field inverted: a pin code, timeset,
+  // operand or check bit. The group decodes the line, so SEC_COUNT counts
+  // its correction, and then parks with GSTATUS[4] set.
+  task automatic run_sec_park();
+    bit [3:0]  illegal [GROUPS];
+    int        flip [GROUPS];
+    bit [31:0] status [GROUPS];
+    bit [31:0] count [GROUPS];
+    string     wrong;
+
+    illegal = '{4'd10, 4'd12, 4'd14, 4'd15};
+    flip    = '{6, 17, 44, 61};
+    spi.reg_write(REG_CONTROL, 32'h0000_00F0);
+    for (int g = 0; g < GROUPS; g++) begin
+      spi.line_write(g, 0, make_line(16'h0110));
+      spi.line_write(g, 1, make_line(16'h1001));
+      spi.line_write_raw(g, 2, encode_line(make_line(16'h0101, illegal[g], 32'h0000_0123)) ^ (64'd1 << flip[g]));
+      spi.line_write(g, 3, make_line(16'h1010));
+      spi.line_expect(g, 2);
+    end
+    settle();
+
+    pulse_start();
+    wait_parked();
+    for (int g = 0; g < GROUPS; g++) begin
+      if (model.group[g].sec_count != 1 || !model.group[g].error_illegal) begin
+        fail_now($sformatf("the model counted %0d corrections in group %0d", model.group[g].sec_count, g));
+      end
+      reg_read(group_register(g, REG_GSTATUS), status[g]);
+      reg_read(group_register(g, REG_SEC_COUNT), count[g]);
+    end
+
+    wrong = "";
+    for (int g = 0; g < GROUPS; g++) begin
+      $display("sec_park group %0d, opcode %0d with bit %0d inverted: GSTATUS %08h, SEC_COUNT %0d", g, illegal[g],
+               flip[g], status[g], count[g]);
+      if (wrong != "") continue;
+      if (!status[g][4]) wrong = $sformatf("sec_park group %0d: GSTATUS reads %08h, bit 4 clear", g, status[g]);
+      else if (count[g] != 1) wrong = $sformatf("sec_park group %0d: SEC_COUNT reads %0d, expected 1", g, count[g]);
+    end
+    if (wrong != "") fail_now(wrong);
+    for (int g = 0; g < GROUPS; g++) begin
+      spi.check_gstatus(g);
+      spi.check_counts(g);
+    end
+    spi.check_status();
+    settle();
+  endtask
+
+  // ==========================================================================
+  // Paired runs
+  // ==========================================================================
+
+  // Two tests in one run, with rst_n held low between them as long as at the
+  // start of a run, and the model and the fail pin state reset with it, so
+  // that the second test starts from reset.
+  task automatic reset_between(string first);
+    longint released;
+    settle();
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
+    $display("%s part passed, rst_n released after edge %0d", first, released);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2846,6 +3100,10 @@ module ixworth_tb;
       "fail_mask":     run_fail_mask();
       "fail_on_error": run_fail_on_error();
       "fail_pin":      run_fail_pin();
+      "start_mask":    run_start_mask();
+      "sec_park":      run_sec_park();
+      "secded_park":   begin run_secded(); reset_between("secded"); run_sec_park(); end
+      "spi_busy_mask": begin run_spi_busy(); reset_between("spi_busy"); run_start_mask(); end
       default:         fail_now($sformatf("unknown test %s", test_name));
     endcase
 

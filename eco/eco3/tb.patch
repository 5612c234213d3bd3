# ECO 3: bench checks of MBIST requests during a test and the revision 0x03 ID (release 1.4)

--- a/tb/krill_ofe_tb.sv
+++ b/tb/krill_ofe_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [7:0] ADDR_OUTPUT_CYCLES = 8'h28;
   localparam logic [7:0] ADDR_STALL_CYCLES  = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4B4F_4602;
+  localparam logic [31:0] ID_VALUE     = 32'h4B4F_4603;
   localparam logic [31:0] ALPHA2_RESET = 32'd256;
 
   // STATUS bits
@@ -1007,6 +1007,8 @@
     if (refused) begin
       if (status[18] !== 1'b1)
         fail($sformatf("%s: run was not refused (%s)", what, tdr_text(status)));
+      if (status[2:1] !== 2'(group))
+        fail($sformatf("%s: refusal shows group %0d, requested %0d", what, status[2:1], group));
       if (status[17:3] !== 15'd0)
         fail($sformatf("%s: refused run shows fail bits (%s)", what, tdr_text(status)));
     end else begin
@@ -2631,6 +2633,193 @@
   endtask
 
   // ==========================================================================
+  // mbist_requests: requests while a test runs
+  // ==========================================================================
+
+  localparam int EARLIER_GROUP = 3;
+
+  // Polls that a refusal from idle takes to show its done, measured with a
+  // pair held in its load. The pair is then released and completes.
+  task automatic idle_refusal_polls(input int group, output int polls);
+    logic [19:0] tdr;
+    int          done_before;
+    done_before = flow_done;
+    hold_pair(0, "pair held for a refusal from idle");
+    tdr_start(group);
+    polls = 0;
+    do begin
+      tdr_read(tdr);
+      polls++;
+    end while (tdr[0] !== 1'b1 && polls < 8);
+    check_mbist_result(tdr, group, 1'b1, "refusal from idle");
+    reg_check(ADDR_ERRORS, ERROR_MBIST_REFUSED, "ERRORS after the refusal from idle");
+    reg_write(ADDR_ERRORS, ERROR_MBIST_REFUSED);
+    $display("mbist_requests: refusal from idle shows %s at poll %0d", tdr_text(tdr), polls);
+    tdr_stop();
+
+    src_pause = 1'b0;
+    held_pair = 1'b0;
+    wait_flow(done_before + 1, PAIR_WAIT, "pair held for a refusal from idle");
+    check_counters(flow_done - 1, 1'b0, "pair held for a refusal from idle");
+  endtask
+
+  // Group 3 starts from idle and run falls during it, by trst_n or by an
+  // update, before group G is requested. The request must be refused as one
+  // from idle is, and the end of group 3 must change neither the TDR nor
+  // ERRORS, nor start group G. In test mode group 3 ends with every fail bit
+  // of its macros set, so a refusal that took its result would show them.
+  task automatic request_during_test(input bit by_trst, input int group, input bit earlier_fails,
+                                     input int idle_polls);
+    logic [19:0] tdr;
+    logic [19:0] refusal;
+    logic [19:0] shown;
+    logic [31:0] status;
+    longint      start;
+    longint      stop;
+    longint      duration;
+    bit          watching;
+    bit          ended;
+    int          changed;
+    bit          tready_low;
+    int          polls;
+    int          window_polls;
+    string       what;
+
+    what = $sformatf("group %0d requested after run 0 during group %0d", group, EARLIER_GROUP);
+    if (by_trst)
+      what = $sformatf("group %0d requested after trst_n during group %0d", group, EARLIER_GROUP);
+    if (earlier_fails)
+      what = {what, " in test mode"};
+
+    // earlier test from idle
+    wait_tready(1'b1, 8, {what, ", idle before the earlier test"});
+    test_mode = earlier_fails;
+    tdr_start(EARLIER_GROUP);
+    wait_mbist_status(1'b1, 200, start, {what, ", earlier test start"});
+    if (s_tile_tready !== 1'b0)
+      fail($sformatf("%s: s_tile_tready is high while the earlier test runs", what));
+    while (cyc < start + 1500) begin
+      tdr_read(tdr);
+      if (tdr[0] !== 1'b0)
+        fail($sformatf("%s: TDR shows %s while the earlier test runs", what, tdr_text(tdr)));
+    end
+
+    // run falls
+    if (by_trst) begin
+      tck_reset(tck_period);
+      tdr_control = 20'd0;
+      tck_wait(2);
+    end else
+      tdr_set(1'b0, group);
+    reg_check_bits(ADDR_STATUS, STATUS_MBIST, STATUS_MBIST, {what, ", STATUS after run falls"});
+    reg_check(ADDR_ERRORS, 32'h0, {what, ", ERRORS after run falls"});
+
+    // request of group G
+    if (by_trst)
+      tdr_set(1'b0, group);
+    tck_wait(5);
+    tdr_set(1'b1, group);
+    polls = 0;
+    do begin
+      tdr_read(tdr);
+      polls++;
+    end while (tdr[0] !== 1'b1 && polls < idle_polls);
+    if (tdr[0] !== 1'b1)
+      fail($sformatf("%s: TDR shows %s after %0d polls, a refusal from idle shows its done by then", what,
+                     tdr_text(tdr), idle_polls));
+    else
+      check_mbist_result(tdr, group, 1'b1, what);
+    $display("mbist_requests: %s shows %s at poll %0d", what, tdr_text(tdr), polls);
+    reg_check(ADDR_ERRORS, ERROR_MBIST_REFUSED, {"ERRORS after ", what});
+    reg_write(ADDR_ERRORS, ERROR_MBIST_REFUSED);
+    reg_read(ADDR_STATUS, status);
+    if (status[2] !== 1'b1)
+      fail($sformatf("%s: the earlier test ended before the refusal was read", what));
+
+    // Polls go on past the end of group 3 and through the length of group
+    // G, and every one must show the same refusal.
+    refusal      = {1'b0, 1'b1, 15'd0, 2'(group), 1'b1};
+    shown        = tdr;
+    watching     = 1'b1;
+    ended        = 1'b0;
+    changed      = 0;
+    tready_low   = 1'b0;
+    window_polls = 0;
+    fork
+      begin
+        while (watching) begin
+          tdr_read(tdr);
+          window_polls++;
+          if (tdr !== refusal) begin
+            if (changed == 0 && ended)
+              fail($sformatf("%s: poll %0d, %0d cycles after the earlier test ended, shows %s", what,
+                             window_polls, cyc - stop, tdr_text(tdr)));
+            else if (changed == 0)
+              fail($sformatf("%s: poll %0d, before the earlier test ended, shows %s", what, window_polls,
+                             tdr_text(tdr)));
+            changed++;
+          end
+          if (tdr !== shown) begin
+            $display("mbist_requests: %s, poll %0d shows %s", what, window_polls, tdr_text(tdr));
+            shown = tdr;
+          end
+        end
+      end
+      begin
+        wait_mbist_status(1'b0, mbist_wait(EARLIER_GROUP), stop, {what, ", earlier test end"});
+        check_run_length(EARLIER_GROUP, stop - start, {what, ", earlier test"});
+        wait_tready(1'b1, 8, {what, ", earlier test end"});
+        ended     = 1'b1;
+        test_mode = 1'b0;
+        while (cyc < stop + mbist_cycles(group) + MBIST_ALLOWANCE) begin
+          reg_read(ADDR_STATUS, status);
+          if (status[2] !== 1'b0) begin
+            fail($sformatf("%s: a memory test runs after the earlier one ended", what));
+            break;
+          end
+        end
+        reg_check(ADDR_ERRORS, 32'h0, {what, ", ERRORS after the earlier test ends"});
+        watching = 1'b0;
+      end
+      begin
+        wait (ended);
+        while (watching) begin
+          @(negedge clk);
+          if (s_tile_tready !== 1'b1 && !tready_low) begin
+            tready_low = 1'b1;
+            fail($sformatf("%s: s_tile_tready falls after the earlier test ended", what));
+          end
+        end
+      end
+    join
+    $display("mbist_requests: %s, group %0d ran %0d cycles, TDR unchanged in %0d of %0d polls after the refusal",
+             what, EARLIER_GROUP, stop - start, window_polls - changed, window_polls);
+
+    // a fresh request runs group G in full
+    run_group(group, duration);
+    tdr_stop();
+  endtask
+
+  task automatic test_mbist_requests();
+    int idle_polls;
+
+    power_up_reset();
+    sink_mode = SINK_READY;
+
+    // FIGURE lines of the groups come from the mbist run alone
+    foreach (mbist_window_shown[group])
+      mbist_window_shown[group] = 1'b1;
+
+    idle_refusal_polls(1, idle_polls);
+    request_during_test(1'b1, EARLIER_GROUP, 1'b0, idle_polls);
+    request_during_test(1'b1, 0, 1'b1, idle_polls);
+    request_during_test(1'b0, EARLIER_GROUP, 1'b0, idle_polls);
+    request_during_test(1'b0, 2, 1'b1, idle_polls);
+    reg_check(ADDR_ERRORS, 32'h0, "ERRORS at the end");
+    wait_quiet(100);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2658,15 +2847,16 @@
 
     if (errors == 0)
       case (test_name)
-        "workload":   test_workload();
-        "stalls":     test_stalls();
-        "registers":  test_registers();
-        "framing":    test_framing();
-        "resets":     test_resets();
-        "crossing":   test_crossing();
-        "mbist":      test_mbist();
-        "saturation": test_saturation();
-        default:      fail($sformatf("unknown test %s", test_name));
+        "workload":       test_workload();
+        "stalls":         test_stalls();
+        "registers":      test_registers();
+        "framing":        test_framing();
+        "resets":         test_resets();
+        "crossing":       test_crossing();
+        "mbist":          test_mbist();
+        "mbist_requests": test_mbist_requests();
+        "saturation":     test_saturation();
+        default:          fail($sformatf("unknown test %s", test_name));
       endcase
     finish_run();
   end

# ECO 1: bench checks of STALL_CYCLES and the revision 0x02 ID (release 1.2)

--- a/tb/krill_ofe_tb.sv
+++ b/tb/krill_ofe_tb.sv
@@ -22,8 +22,9 @@
   localparam logic [7:0] ADDR_WARP_CYCLES   = 8'h20;
   localparam logic [7:0] ADDR_SWEEP_CYCLES  = 8'h24;
   localparam logic [7:0] ADDR_OUTPUT_CYCLES = 8'h28;
+  localparam logic [7:0] ADDR_STALL_CYCLES  = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4B4F_4601;
+  localparam logic [31:0] ID_VALUE     = 32'h4B4F_4602;
   localparam logic [31:0] ALPHA2_RESET = 32'd256;
 
   // STATUS bits
@@ -593,6 +594,9 @@
   logic [63:0] sink_last_data = '0;
   logic        sink_last_last = 1'b0;
   int          sink_epoch     = 0;
+  int          sink_stalls    = 0;
+  bit          sink_last_hold = 1'b0;
+  longint      sink_release   = 0;
 
   int     exp_pair [$];
   int     exp_cmd  [$];
@@ -603,6 +607,7 @@
   longint flow_first_cycle [MAX_COMMANDS];
   longint flow_last_cycle  [MAX_COMMANDS];
   int     flow_cmd         [MAX_COMMANDS];
+  int     flow_stalls      [MAX_COMMANDS];
 
   function automatic void expect_flow(int pair, int index);
     exp_pair.push_back(pair);
@@ -694,6 +699,8 @@
         $display("pair %02d: flow equals the model (cycles %0d to %0d)", pair, flow_first_cycle[flow_done], cyc);
       flow_last_cycle[flow_done] = cyc;
       flow_cmd[flow_done]        = exp_cmd[0];
+      flow_stalls[flow_done]     = sink_stalls;
+      sink_stalls                = 0;
       flow_done++;
       flow_done_since_reset++;
       void'(exp_pair.pop_front());
@@ -740,6 +747,14 @@
           m_flow_tready = random_word() > 32'h8000_0000;
       endcase
 
+      // last beat of a pair held until a set cycle
+      if (sink_last_hold && sink_beat == FLOW_BEATS - 1 && cyc < sink_release)
+        m_flow_tready = 1'b0;
+
+      // stalled cycles of the pair on the stream
+      if (armed && rst_n && valid === 1'b1 && !m_flow_tready && exp_pair.size() != 0)
+        sink_stalls++;
+
       sink_stalled   = valid === 1'b1 && !m_flow_tready;
       sink_last_data = data;
       sink_last_last = last;
@@ -1101,6 +1116,7 @@
     exp_pair.delete();
     exp_cmd.delete();
     sink_beat             = 0;
+    sink_stalls           = 0;
     pair_mismatches       = 0;
     flow_done_since_reset = 0;
     src_pause             = 1'b0;
@@ -1198,6 +1214,7 @@
     reg_check(ADDR_WARP_CYCLES, 32'h0, what);
     reg_check(ADDR_SWEEP_CYCLES, 32'h0, what);
     reg_check(ADDR_OUTPUT_CYCLES, 32'h0, what);
+    reg_check(ADDR_STALL_CYCLES, 32'h0, what);
   endtask
 
   task automatic tck_reset(input real low_ns);
@@ -1232,9 +1249,11 @@
   int last_warp_cycles;
   int last_sweep_cycles;
   int last_output_cycles;
+  int last_stall_cycles;
 
   task automatic check_counters(input int done_index, input bit budget, input string what);
     logic [31:0] value;
+    logic [31:0] output_value;
     int          index;
     longint      span;
     index = flow_cmd[done_index];
@@ -1267,12 +1286,24 @@
 
     reg_read(ADDR_OUTPUT_CYCLES, value);
     last_output_cycles = int'(value);
+    output_value       = value;
     span = flow_last_cycle[done_index] - flow_first_cycle[done_index] + 1;
     if (longint'(value) < span)
       fail($sformatf("%s: OUTPUT_CYCLES %0d is shorter than the flow stream (%0d)", what, value, span));
 
-    $display("%s: PAIR %0d, load %0d, pyramid %0d, warp %0d, sweep %0d, output %0d", what, last_pair_cycles,
-             last_load_cycles, last_pyramid_cycles, last_warp_cycles, last_sweep_cycles, last_output_cycles);
+    // every flow beat takes one cycle of the output phase that is not a stall
+    reg_read(ADDR_STALL_CYCLES, value);
+    last_stall_cycles = int'(value);
+    if (longint'(value) != longint'(flow_stalls[done_index]))
+      fail($sformatf("%s: STALL_CYCLES %0d, bench counts %0d stalled flow cycles", what, value,
+                     flow_stalls[done_index]));
+    if (longint'(value) + FLOW_BEATS > longint'(output_value))
+      fail($sformatf("%s: STALL_CYCLES %0d exceeds OUTPUT_CYCLES %0d less %0d", what, value, output_value,
+                     FLOW_BEATS));
+
+    $display("%s: PAIR %0d, load %0d, pyramid %0d, warp %0d, sweep %0d, output %0d, stall %0d", what,
+             last_pair_cycles, last_load_cycles, last_pyramid_cycles, last_warp_cycles, last_sweep_cycles,
+             last_output_cycles, last_stall_cycles);
     if (budget) begin
       if (last_load_cycles > LOAD_CEILING)
         fail($sformatf("%s: load takes %0d cycles, budget %0d", what, last_load_cycles, LOAD_CEILING));
@@ -1341,6 +1372,9 @@
       if (flow_done < i + 1)
         return;
       check_counters(i, 1'b1, $sformatf("workload pair %0d", i));
+      if (flow_stalls[i] != 0 || last_stall_cycles != 0)
+        fail($sformatf("workload pair %0d: %0d stalled cycles, STALL_CYCLES %0d, with m_flow_tready held high", i,
+                       flow_stalls[i], last_stall_cycles));
       if (i == 0) begin
         pair_cycles_first = last_pair_cycles;
         if (last_pair_cycles > PAIR_CEILING)
@@ -1444,8 +1478,14 @@
       fail("a tile beat was accepted while a loaded pair was waiting");
     sink_mode = SINK_RANDOM;
 
+    wait_flow(1, PAIR_WAIT, "stalls first pair");
+    check_counters(0, 1'b0, "stalls first pair");
+    if (flow_stalls[0] == 0)
+      fail("stalls first pair: no stalled flow cycle in the bench's count");
     wait_flow(2, TWO_PAIR_WAIT, "stalls");
     check_counters(1, 1'b0, "stalls");
+    if (flow_stalls[1] == 0)
+      fail("stalls: no stalled flow cycle in the bench's count");
     wait_finished(blocked, PAIR_WAIT, "short pair after the stalled pairs");
     reg_check(ADDR_ERRORS, ERROR_SHORT, "stalls");
     wait_quiet(200);
@@ -1491,6 +1531,7 @@
     reg_check(ADDR_WARP_CYCLES, 32'h0, what);
     reg_check(ADDR_SWEEP_CYCLES, 32'h0, what);
     reg_check(ADDR_OUTPUT_CYCLES, 32'h0, what);
+    reg_check(ADDR_STALL_CYCLES, 32'h0, what);
   endtask
 
   task automatic wait_tready(input logic level, input int limit, input string what);
@@ -1549,15 +1590,18 @@
     reg_write(ADDR_OUTPUT_CYCLES, 32'h5A5A_5A5A);
     reg_check(ADDR_OUTPUT_CYCLES, 32'h0, "OUTPUT_CYCLES after a write");
     check_address_error("write to OUTPUT_CYCLES");
+    reg_write(ADDR_STALL_CYCLES, 32'hA5A5_A5A5);
+    reg_check(ADDR_STALL_CYCLES, 32'h0, "STALL_CYCLES after a write");
+    check_address_error("write to STALL_CYCLES");
 
     // unmapped addresses
-    unmapped = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC};
+    unmapped = '{8'h30, 8'h3C, 8'h40, 8'h80, 8'hFC};
     for (int i = 0; i < 5; i++) begin
       reg_check(unmapped[i], 32'h0, $sformatf("read of unmapped %02h", unmapped[i]));
       check_address_error($sformatf("read of unmapped %02h", unmapped[i]));
     end
     reg_write(ADDR_ALPHA2, 32'd300);
-    reg_write(8'h2C, 32'hFFFF_FFFF);
+    reg_write(8'h30, 32'hFFFF_FFFF);
     reg_write(8'hFC, 32'hFFFF_FFFF);
     check_address_error("write to unmapped addresses");
     reg_check(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
@@ -1723,10 +1767,129 @@
     check_counters(flow_done - 1, 1'b0, "shadow pair C");
   endtask
 
-  // The flow output held for more than 2^16 cycles takes PAIR_CYCLES and
-  // OUTPUT_CYCLES past 16 bits.
+  // One pair with its last flow beat held until a planned cycle, and reads of
+  // one counter acknowledged every other cycle from 6 cycles before that beat
+  // to 19 after it. Every read must return the previous pair's value or this
+  // pair's, changing once; first_new is the offset of the first new value.
+  task automatic read_across_update(input logic [7:0] addr, input int pair, input int phase, input int hold,
+                                    output int first_new, input string what);
+    localparam int READS = 13;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] seen [READS];
+    logic [31:0] data;
+    bit          ok;
+    int          done_before;
+    int          offset;
+    longint      start;
+    longint      release_cycle;
+
+    first_new   = 1000;
+    done_before = flow_done;
+    reg_write(ADDR_ALPHA2, pair_alpha[pair]);
+    void'(queue_pair_manual(pair, 0));
+    sink_release   = 64'h7FFF_FFFF_FFFF;
+    sink_last_hold = 1'b1;
+    wait_flow_beat(done_before, FLOW_BEATS - 1, PAIR_WAIT, what);
+    start = cyc;
+    while (m_flow_tvalid !== 1'b1 && cyc - start < 100)
+      @(negedge clk);
+    if (m_flow_tvalid !== 1'b1)
+      fail($sformatf("%s: last flow beat not offered", what));
+    reg_read(addr, old_value);
+    release_cycle = cyc + hold;
+    sink_release  = release_cycle;
+    for (int k = 0; k < READS; k++) begin
+      offset = 2 * k - 6 + phase;
+      reg_access(1'b0, addr, 32'h0, data, ok, release_cycle + offset - 1);
+      if (rq_present_cycle != release_cycle + offset - 1)
+        fail($sformatf("%s: read not presented in the planned cycle", what));
+      seen[k] = data;
+    end
+    wait_flow(done_before + 1, 100, what);
+    sink_last_hold = 1'b0;
+    if (flow_done <= done_before)
+      return;
+    if (flow_last_cycle[done_before] != release_cycle)
+      fail($sformatf("%s: last flow beat taken in cycle %0d, planned %0d", what, flow_last_cycle[done_before],
+                     release_cycle));
+    check_counters(done_before, 1'b0, what);
+    reg_read(addr, new_value);
+    if (new_value === old_value)
+      fail($sformatf("%s: register %02h reads %08h for both pairs", what, addr, new_value));
+    for (int k = 0; k < READS; k++) begin
+      offset = 2 * k - 6 + phase;
+      if (seen[k] === new_value && first_new == 1000)
+        first_new = offset;
+      else if (seen[k] !== (first_new == 1000 ? old_value : new_value))
+        fail($sformatf("%s: read acknowledged %0d cycles after the last flow beat returned %08h, not %08h or %08h",
+                       what, offset, seen[k], old_value, new_value));
+    end
+  endtask
+
+  // STALL_CYCLES must change for the same read as OUTPUT_CYCLES. Two phases
+  // a register cover every acknowledge cycle of the window.
+  task automatic test_stall_update();
+    logic [7:0]  addresses [2];
+    logic [7:0]  address;
+    logic [31:0] expected;
+    logic [31:0] stall_value;
+    int          first_new [2];
+    int          change    [2];
+    string       names     [2];
+
+    addresses = '{ADDR_OUTPUT_CYCLES, ADDR_STALL_CYCLES};
+    names     = '{"OUTPUT_CYCLES", "STALL_CYCLES"};
+    reg_write(ADDR_CTRL, 32'h1);
+    for (int r = 0; r < 2; r++) begin
+      for (int phase = 0; phase < 2; phase++)
+        read_across_update(addresses[r], 2 * r + phase, phase, 20 + 7 * (2 * r + phase), first_new[phase],
+                           $sformatf("%s read across its update, phase %0d", names[r], phase));
+      change[r] = first_new[0] < first_new[1] ? first_new[0] : first_new[1];
+      if (change[r] == 1000 || (first_new[0] - first_new[1] != 1 && first_new[1] - first_new[0] != 1))
+        fail($sformatf("%s: first new value at offsets %0d and %0d in the two phases", names[r], first_new[0],
+                       first_new[1]));
+    end
+    if (change[1] != change[0])
+      fail($sformatf("STALL_CYCLES changes %0d cycles after the last flow beat, OUTPUT_CYCLES %0d", change[1],
+                     change[0]));
+    $display("registers: STALL_CYCLES and OUTPUT_CYCLES change %0d and %0d cycles after the last flow beat", change[1],
+             change[0]);
+
+    // a read flags nothing, and a write changes nothing but ERRORS.ADDRESS
+    reg_read(ADDR_STALL_CYCLES, stall_value);
+    reg_check(ADDR_ERRORS, 32'h0, "ERRORS after reads of STALL_CYCLES");
+    reg_write(ADDR_STALL_CYCLES, ~stall_value);
+    reg_check(ADDR_STALL_CYCLES, stall_value, "STALL_CYCLES after a write");
+    check_address_error("write to STALL_CYCLES");
+    reg_write(ADDR_STALL_CYCLES, 32'h0);
+    reg_check(ADDR_STALL_CYCLES, stall_value, "STALL_CYCLES after a write of zero");
+    check_address_error("write of zero to STALL_CYCLES");
+    reg_check(ADDR_CTRL, 32'h1, "CTRL after writes to STALL_CYCLES");
+    reg_check(ADDR_ALPHA2, pair_alpha[3], "ALPHA2 after writes to STALL_CYCLES");
+    reg_check(8'h2F, stall_value, "byte offset 3 of STALL_CYCLES");
+    reg_check(ADDR_ERRORS, 32'h0, "ERRORS after a read at byte offset 3 of STALL_CYCLES");
+
+    // addresses one bit away from STALL_CYCLES
+    for (int bit_index = 2; bit_index < 8; bit_index++) begin
+      address = ADDR_STALL_CYCLES ^ (8'h1 << bit_index);
+      case (address)
+        ADDR_OUTPUT_CYCLES: expected = last_output_cycles;
+        ADDR_SWEEP_CYCLES:  expected = last_sweep_cycles;
+        default:            expected = 32'h0;
+      endcase
+      reg_check(address, expected, $sformatf("read of %02h with STALL_CYCLES at %0d", address, stall_value));
+      if (address == ADDR_OUTPUT_CYCLES || address == ADDR_SWEEP_CYCLES || address == ADDR_STATUS)
+        reg_check(ADDR_ERRORS, 32'h0, $sformatf("ERRORS after a read of %02h", address));
+      else
+        check_address_error($sformatf("read of unmapped %02h", address));
+    end
+  endtask
+
+  // The flow output held for 2^17 - 1 cycles takes PAIR_CYCLES, OUTPUT_CYCLES
+  // and STALL_CYCLES past 16 bits, and sets bits 16 to 0 of STALL_CYCLES.
   task automatic test_wide_counters();
-    localparam int HOLD = 70000;
+    localparam int HOLD = 131071;
     int base_done;
     base_done = flow_done;
     void'(queue_pair(2));
@@ -1738,9 +1901,9 @@
     if (flow_done <= base_done)
       return;
     check_counters(flow_done - 1, 1'b0, "wide counter pair");
-    if (last_pair_cycles < HOLD || last_output_cycles < HOLD)
-      fail($sformatf("wide counter pair: PAIR_CYCLES %0d or OUTPUT_CYCLES %0d below the %0d cycles held",
-                     last_pair_cycles, last_output_cycles, HOLD));
+    if (last_pair_cycles < HOLD || last_output_cycles < HOLD || last_stall_cycles < HOLD)
+      fail($sformatf("wide counter pair: PAIR_CYCLES %0d, OUTPUT_CYCLES %0d or STALL_CYCLES %0d below the %0d held",
+                     last_pair_cycles, last_output_cycles, last_stall_cycles, HOLD));
   endtask
 
   task automatic test_registers();
@@ -1749,6 +1912,7 @@
     test_register_map();
     test_error_collision();
     test_alpha2_shadow();
+    test_stall_update();
     test_wide_counters();
     wait_quiet(100);
     reg_check(ADDR_ERRORS, 32'h0, "registers end");
@@ -1865,6 +2029,16 @@
     cycles(MID_PROCESSING);
     reg_check_bits(ADDR_STATUS, 32'hF, STATUS_PROCESSING, "STATUS before reset in processing");
     reset_and_probe(1'b0, 2, 1'b0, "reset during processing");
+
+    // a stalled pair loads the counters before the next pair's output
+    sink_mode    = SINK_RANDOM;
+    sink_gap_pct = 30;
+    done_before  = flow_done;
+    wait_flow(done_before + 1, PAIR_WAIT, "stalled pair before reset in output");
+    check_counters(flow_done - 1, 1'b0, "stalled pair before reset in output");
+    if (last_stall_cycles == 0)
+      fail("stalled pair before reset in output: STALL_CYCLES is 0");
+    void'(queue_pair(7));
     wait_flow_beat(flow_done, 300, PAIR_WAIT, "pair before reset in output");
 
     // core reset during output
@@ -1899,6 +2073,14 @@
     done_before = flow_done;
     wait_flow(done_before + 1, PAIR_WAIT, "pair through trst_n");
     check_counters(flow_done - 1, 1'b0, "pair through trst_n");
+    if (last_stall_cycles == 0)
+      fail("pair through trst_n: STALL_CYCLES is 0");
+
+    // core reset alone with the counters loaded
+    sink_mode = SINK_READY;
+    reset_and_probe(1'b0, -1, 1'b0, "core reset alone");
+    check_counters_zero("after a core reset alone");
+    enable_input();
 
     // both resets together at their minimum, during a load
     index = queue_pair(4);

# ECO 3: MBIST requests during a test refused, and revision 0x03 in ID (release 1.4)

diff -ruN a/rtl/ofe_mbist.sv b/rtl/ofe_mbist.sv
--- a/rtl/ofe_mbist.sv
+++ b/rtl/ofe_mbist.sv
@@ -62,11 +62,13 @@
   logic       refuse;
   logic       abort;
   logic       finish;
+  logic       abandoned;
   logic [2:0] state;
 
+  // Every rising run that starts no test is refused, during a test too.
   assign run_rise = run & ~run_history;
   assign start    = run_rise && state == STATE_IDLE && datapath_idle;
-  assign refuse   = run_rise && state == STATE_IDLE && !start;
+  assign refuse   = run_rise && !start;
 
   // A beat accepted in the same cycle as the start would be lost, so the idle
   // flag is watched for eight cycles before any macro changes hands.
@@ -81,6 +83,18 @@
     end
   end
 
+  // A test whose run bit fell before or as it ended reports nothing, so
+  // that a later request never takes its result.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      abandoned <= 1'b0;
+    end else if (start) begin
+      abandoned <= 1'b0;
+    end else if (!run) begin
+      abandoned <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Sequencer
   // ==========================================================================
@@ -96,9 +110,20 @@
   logic       sweep_end;
   logic       op_write;
   logic       op_invert;
+  logic [1:0] test_group;
+
+  // test_group is the running test's group. tested_group reports the last
+  // request, and a refusal during a test changes it.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      test_group <= 2'd0;
+    end else if (start) begin
+      test_group <= group;
+    end
+  end
 
   // group 3 holds only 256-word macros
-  assign last_address = (tested_group == 2'd3) ? 9'd255 : 9'd511;
+  assign last_address = (test_group == 2'd3) ? 9'd255 : 9'd511;
   assign two_ops      = element != 3'd0 && element != 3'd5;
   assign descending   = element == 3'd3 || element == 3'd4;
   assign sweep_end    = descending ? (address == 9'd0) : (address == last_address);
@@ -230,7 +255,7 @@
   logic [3:0] group_decoded;
 
   assign selecting     = state == STATE_ENTER || state == STATE_MARCH;
-  assign group_decoded = 4'b0001 << tested_group;
+  assign group_decoded = 4'b0001 << test_group;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -271,7 +296,7 @@
 
   always_comb begin
     group_macros = 15'h0;
-    case (tested_group)
+    case (test_group)
       2'd0:    group_macros = GROUP0_MACROS;
       2'd1:    group_macros = GROUP1_MACROS;
       2'd2:    group_macros = GROUP2_MACROS;
@@ -287,7 +312,7 @@
       tested_group  <= 2'd0;
       fail          <= 15'h0;
     end else begin
-      refused_event <= refuse | abort | (run_rise & busy);
+      refused_event <= refuse | abort;
       if (start) begin
         busy <= 1'b1;
       end else if (abort || finish) begin
@@ -297,9 +322,9 @@
         tested_group <= group;
         refused      <= refuse;
         fail         <= 15'h0;
-      end else if (abort) begin
+      end else if (abort && run && !abandoned) begin
         refused <= 1'b1;
-      end else if (finish) begin
+      end else if (finish && run && !abandoned) begin
         fail <= bist_fail & group_macros;
       end
     end
@@ -311,7 +336,7 @@
       done <= 1'b0;
     end else if (!run || start) begin
       done <= 1'b0;
-    end else if (refuse || abort || finish) begin
+    end else if (refuse || ((abort || finish) && !abandoned)) begin
       done <= 1'b1;
     end
   end
diff -ruN a/rtl/ofe_regs.sv b/rtl/ofe_regs.sv
--- a/rtl/ofe_regs.sv
+++ b/rtl/ofe_regs.sv
@@ -35,7 +35,7 @@
   input  logic [31:0] stall_cycles
 );
 
-  localparam logic [31:0] IDENTITY     = 32'h4B4F_4602;
+  localparam logic [31:0] IDENTITY     = 32'h4B4F_4603;
   localparam logic [11:0] ALPHA2_RESET = 12'd256;
   localparam logic [11:0] ALPHA2_MIN   = 12'd16;
 

# ECO 1: STALL_CYCLES at offset 0x2C and revision 0x02 in ID (release 1.2)

diff -ruN a/rtl/krill_ofe.sv b/rtl/krill_ofe.sv
--- a/rtl/krill_ofe.sv
+++ b/rtl/krill_ofe.sv
@@ -76,6 +76,8 @@
   logic [31:0]  warp_cycles;
   logic [31:0]  sweep_cycles;
   logic [31:0]  output_cycles;
+  logic [31:0]  stall_cycles;
+  logic         flow_stall;
 
   // sequencer controls
   logic         tile_allow;
@@ -246,7 +248,8 @@
     .load_cycles     (load_cycles),
     .warp_cycles     (warp_cycles),
     .sweep_cycles    (sweep_cycles),
-    .output_cycles   (output_cycles)
+    .output_cycles   (output_cycles),
+    .stall_cycles    (stall_cycles)
   );
 
   // ==========================================================================
@@ -265,6 +268,8 @@
     .warp_cycles          (warp_cycles),
     .sweep_cycles         (sweep_cycles),
     .output_cycles        (output_cycles),
+    .flow_stall           (flow_stall),
+    .stall_cycles         (stall_cycles),
     .mbist_busy           (mbist_busy),
     .datapath_idle        (datapath_idle),
     .tile_allow           (tile_allow),
@@ -486,7 +491,8 @@
     .m_flow_tdata  (m_flow_tdata),
     .m_flow_tvalid (m_flow_tvalid),
     .m_flow_tready (m_flow_tready),
-    .m_flow_tlast  (m_flow_tlast)
+    .m_flow_tlast  (m_flow_tlast),
+    .stall         (flow_stall)
   );
 
   // ==========================================================================
diff -ruN a/rtl/ofe_flow_out.sv b/rtl/ofe_flow_out.sv
--- a/rtl/ofe_flow_out.sv
+++ b/rtl/ofe_flow_out.sv
@@ -22,7 +22,10 @@
   output logic [63:0]  m_flow_tdata,
   output logic         m_flow_tvalid,
   input  logic         m_flow_tready,
-  output logic         m_flow_tlast
+  output logic         m_flow_tlast,
+
+  // stall strobe, one cycle late
+  output logic         stall
 );
 
   // Every read holds a buffer entry from its issue until its word moves to
@@ -205,4 +208,17 @@
     end
   end
 
+  // ==========================================================================
+  // Stall strobe
+  // ==========================================================================
+
+  // Registered at the port, so that the stream input reaches one flop only.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      stall <= 1'b0;
+    end else begin
+      stall <= m_flow_tvalid & ~m_flow_tready;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/ofe_regs.sv b/rtl/ofe_regs.sv
--- a/rtl/ofe_regs.sv
+++ b/rtl/ofe_regs.sv
@@ -31,10 +31,11 @@
   input  logic [31:0] load_cycles,
   input  logic [31:0] warp_cycles,
   input  logic [31:0] sweep_cycles,
-  input  logic [31:0] output_cycles
+  input  logic [31:0] output_cycles,
+  input  logic [31:0] stall_cycles
 );
 
-  localparam logic [31:0] IDENTITY     = 32'h4B4F_4601;
+  localparam logic [31:0] IDENTITY     = 32'h4B4F_4602;
   localparam logic [11:0] ALPHA2_RESET = 12'd256;
   localparam logic [11:0] ALPHA2_MIN   = 12'd16;
 
@@ -50,6 +51,7 @@
   localparam logic [5:0] ADDR_WARP_CYCLES   = 6'h08;
   localparam logic [5:0] ADDR_SWEEP_CYCLES  = 6'h09;
   localparam logic [5:0] ADDR_OUTPUT_CYCLES = 6'h0A;
+  localparam logic [5:0] ADDR_STALL_CYCLES  = 6'h0B;
 
   // ==========================================================================
   // Request decode
@@ -81,6 +83,7 @@
       ADDR_WARP_CYCLES:   writable = 1'b0;
       ADDR_SWEEP_CYCLES:  writable = 1'b0;
       ADDR_OUTPUT_CYCLES: writable = 1'b0;
+      ADDR_STALL_CYCLES:  writable = 1'b0;
       default:            mapped   = 1'b0;
     endcase
   end
@@ -114,6 +117,7 @@
       ADDR_WARP_CYCLES:   read_value = warp_cycles;
       ADDR_SWEEP_CYCLES:  read_value = sweep_cycles;
       ADDR_OUTPUT_CYCLES: read_value = output_cycles;
+      ADDR_STALL_CYCLES:  read_value = stall_cycles;
       default:            read_value = 32'h0;
     endcase
   end
diff -ruN a/rtl/ofe_seq.sv b/rtl/ofe_seq.sv
--- a/rtl/ofe_seq.sv
+++ b/rtl/ofe_seq.sv
@@ -17,6 +17,7 @@
   output logic [31:0] warp_cycles,
   output logic [31:0] sweep_cycles,
   output logic [31:0] output_cycles,
+  output logic [31:0] stall_cycles,
 
   // memory test
   input  logic        mbist_busy,
@@ -49,6 +50,7 @@
   // flow output
   output logic        output_start,
   input  logic        output_done,
+  input  logic        flow_stall,
 
   // level of the warp, coefficient and sweep passes
   output logic [1:0]  level,
@@ -398,10 +400,13 @@
   logic [15:0] sweep_sum;
   logic [31:0] output_sum;
   logic [31:0] output_total;
+  logic [31:0] stall_sum;
+  logic [31:0] stall_total;
   logic        running;
 
   assign running      = (back == BACK_RUN);
   assign output_total = (output_sum == 32'hFFFF_FFFF) ? output_sum : output_sum + 32'd1;
+  assign stall_total  = (!flow_stall || stall_sum == 32'hFFFF_FFFF) ? stall_sum : stall_sum + 32'd1;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -460,6 +465,19 @@
     end
   end
 
+  // The stall strobe is one cycle late. The output never stalls in its
+  // start cycle or in its last handshake, so the late strobe over the
+  // output counter's cycles counts every stall of the phase.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      stall_sum <= 32'd0;
+    end else if (take) begin
+      stall_sum <= 32'd0;
+    end else if (running && kind == KIND_OUTPUT && !output_start) begin
+      stall_sum <= stall_total;
+    end
+  end
+
   // ==========================================================================
   // Reported values
   // ==========================================================================
@@ -472,6 +490,7 @@
       warp_cycles   <= 32'd0;
       sweep_cycles  <= 32'd0;
       output_cycles <= 32'd0;
+      stall_cycles  <= 32'd0;
     end else begin
       pair_done <= running && (kind == KIND_OUTPUT) && output_done;
       if (take) begin
@@ -482,6 +501,7 @@
         warp_cycles   <= {16'd0, warp_sum};
         sweep_cycles  <= {16'd0, sweep_sum};
         output_cycles <= output_total;
+        stall_cycles  <= stall_total;
       end
     end
   end

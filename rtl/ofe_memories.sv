// ============================================================================
// ofe_memories.sv
// SRAM wrappers, memory BIST and BIST clocks
// ============================================================================

module ofe_memories (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // frame 1 bank
  input  logic         f1_en,
  input  logic         f1_we,
  input  logic [8:0]   f1_addr,
  input  logic [63:0]  f1_wdata,
  output logic [63:0]  f1_rdata,

  // frame 2 banks
  input  logic [3:0]   f2_en,
  input  logic [3:0]   f2_we,
  input  logic [31:0]  f2_addr,
  input  logic [127:0] f2_wdata,
  output logic [127:0] f2_rdata,

  // flow banks
  input  logic [7:0]   fl_en,
  input  logic [7:0]   fl_we,
  input  logic [63:0]  fl_addr,
  input  logic [511:0] fl_wdata,
  input  logic [15:0]  fl_mask,
  output logic [511:0] fl_rdata,

  // coefficient banks
  input  logic [1:0]   cf_en,
  input  logic [1:0]   cf_we,
  input  logic [17:0]  cf_addr,
  input  logic [127:0] cf_wdata,
  input  logic [3:0]   cf_mask,
  output logic [127:0] cf_rdata,

  // memory BIST
  input  logic         mbist_run,
  input  logic [1:0]   mbist_group,
  input  logic         datapath_idle,
  output logic         mbist_busy,
  output logic         mbist_refused_event,
  output logic         mbist_done,
  output logic         mbist_refused,
  output logic [1:0]   mbist_tested_group,
  output logic [14:0]  mbist_fail
);

  // ==========================================================================
  // BIST controller
  // ==========================================================================

  logic        run_sync;
  logic        mbist_clock_enable;
  logic        mbist_clk;
  logic [3:0]  group_clock_enable;
  logic [3:0]  bist_clk;
  logic [3:0]  bist_select;
  logic        bist_valid;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic        bist_invert;
  logic        bist_checker;
  logic        bist_clear;
  logic [14:0] bist_fail;

  // Run resets high, so a run bit left set across a core reset starts nothing.
  ofe_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in (mbist_run),
    .sync_out (run_sync)
  );

  // Every gate is open while the core reset is asserted, as in the top.
  logic       mbist_gate_enable;
  logic [3:0] group_gate_enable;

  assign mbist_gate_enable = mbist_clock_enable | ~reset_n;
  assign group_gate_enable = group_clock_enable | {4{~reset_n}};

  ofe_clock_gate u_mbist_clock_gate (
    .clk         (clk),
    .enable      (mbist_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  ofe_mbist u_mbist (
    .clk                (mbist_clk),
    .reset_n            (reset_n),
    .clock_enable       (mbist_clock_enable),
    .run                (run_sync),
    .group              (mbist_group),
    .datapath_idle      (datapath_idle),
    .busy               (mbist_busy),
    .refused_event      (mbist_refused_event),
    .done               (mbist_done),
    .refused            (mbist_refused),
    .tested_group       (mbist_tested_group),
    .fail               (mbist_fail),
    .group_clock_enable (group_clock_enable),
    .bist_select        (bist_select),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_invert        (bist_invert),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail)
  );

  // ==========================================================================
  // BIST clocks
  // ==========================================================================

  // group 0: frame 1, flow banks 0 to 2
  ofe_clock_gate u_bist_clock_gate_0 (
    .clk         (clk),
    .enable      (group_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bist_clk[0])
  );

  // group 1: coefficient bank 0, flow banks 3 to 5
  ofe_clock_gate u_bist_clock_gate_1 (
    .clk         (clk),
    .enable      (group_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bist_clk[1])
  );

  // group 2: coefficient bank 1, flow banks 6 and 7
  ofe_clock_gate u_bist_clock_gate_2 (
    .clk         (clk),
    .enable      (group_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (bist_clk[2])
  );

  // group 3: frame 2 banks 0 to 3
  ofe_clock_gate u_bist_clock_gate_3 (
    .clk         (clk),
    .enable      (group_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (bist_clk[3])
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  // frame 1, written in whole words
  ofe_sram_512x64 u_frame1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (f1_en),
    .we           (f1_we),
    .addr         (f1_addr),
    .wdata        (f1_wdata),
    .mask         (2'b11),
    .rdata        (f1_rdata),
    .bist_clk     (bist_clk[0]),
    .bist_select  (bist_select[0]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  // frame 2 banks
  ofe_sram_256x32 u_frame2_0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (f2_en[0]),
    .we           (f2_we[0]),
    .addr         (f2_addr[7:0]),
    .wdata        (f2_wdata[31:0]),
    .rdata        (f2_rdata[31:0]),
    .bist_clk     (bist_clk[3]),
    .bist_select  (bist_select[3]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  ofe_sram_256x32 u_frame2_1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (f2_en[1]),
    .we           (f2_we[1]),
    .addr         (f2_addr[15:8]),
    .wdata        (f2_wdata[63:32]),
    .rdata        (f2_rdata[63:32]),
    .bist_clk     (bist_clk[3]),
    .bist_select  (bist_select[3]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  ofe_sram_256x32 u_frame2_2 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (f2_en[2]),
    .we           (f2_we[2]),
    .addr         (f2_addr[23:16]),
    .wdata        (f2_wdata[95:64]),
    .rdata        (f2_rdata[95:64]),
    .bist_clk     (bist_clk[3]),
    .bist_select  (bist_select[3]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  ofe_sram_256x32 u_frame2_3 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (f2_en[3]),
    .we           (f2_we[3]),
    .addr         (f2_addr[31:24]),
    .wdata        (f2_wdata[127:96]),
    .rdata        (f2_rdata[127:96]),
    .bist_clk     (bist_clk[3]),
    .bist_select  (bist_select[3]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  // flow banks, copy 0 then copy 1
  ofe_sram_256x64 u_flow_0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (fl_en[0]),
    .we           (fl_we[0]),
    .addr         (fl_addr[7:0]),
    .wdata        (fl_wdata[63:0]),
    .mask         (fl_mask[1:0]),
    .rdata        (fl_rdata[63:0]),
    .bist_clk     (bist_clk[0]),
    .bist_select  (bist_select[0]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  ofe_sram_256x64 u_flow_1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (fl_en[1]),
    .we           (fl_we[1]),
    .addr         (fl_addr[15:8]),
    .wdata        (fl_wdata[127:64]),
    .mask         (fl_mask[3:2]),
    .rdata        (fl_rdata[127:64]),
    .bist_clk     (bist_clk[0]),
    .bist_select  (bist_select[0]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  ofe_sram_256x64 u_flow_2 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (fl_en[2]),
    .we           (fl_we[2]),
    .addr         (fl_addr[23:16]),
    .wdata        (fl_wdata[191:128]),
    .mask         (fl_mask[5:4]),
    .rdata        (fl_rdata[191:128]),
    .bist_clk     (bist_clk[0]),
    .bist_select  (bist_select[0]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

  ofe_sram_256x64 u_flow_3 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (fl_en[3]),
    .we           (fl_we[3]),
    .addr         (fl_addr[31:24]),
    .wdata        (fl_wdata[255:192]),
    .mask         (fl_mask[7:6]),
    .rdata        (fl_rdata[255:192]),
    .bist_clk     (bist_clk[1]),
    .bist_select  (bist_select[1]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

  ofe_sram_256x64 u_flow_4 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (fl_en[4]),
    .we           (fl_we[4]),
    .addr         (fl_addr[39:32]),
    .wdata        (fl_wdata[319:256]),
    .mask         (fl_mask[9:8]),
    .rdata        (fl_rdata[319:256]),
    .bist_clk     (bist_clk[1]),
    .bist_select  (bist_select[1]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[9])
  );

  ofe_sram_256x64 u_flow_5 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (fl_en[5]),
    .we           (fl_we[5]),
    .addr         (fl_addr[47:40]),
    .wdata        (fl_wdata[383:320]),
    .mask         (fl_mask[11:10]),
    .rdata        (fl_rdata[383:320]),
    .bist_clk     (bist_clk[1]),
    .bist_select  (bist_select[1]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[10])
  );

  ofe_sram_256x64 u_flow_6 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (fl_en[6]),
    .we           (fl_we[6]),
    .addr         (fl_addr[55:48]),
    .wdata        (fl_wdata[447:384]),
    .mask         (fl_mask[13:12]),
    .rdata        (fl_rdata[447:384]),
    .bist_clk     (bist_clk[2]),
    .bist_select  (bist_select[2]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[11])
  );

  ofe_sram_256x64 u_flow_7 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (fl_en[7]),
    .we           (fl_we[7]),
    .addr         (fl_addr[63:56]),
    .wdata        (fl_wdata[511:448]),
    .mask         (fl_mask[15:14]),
    .rdata        (fl_rdata[511:448]),
    .bist_clk     (bist_clk[2]),
    .bist_select  (bist_select[2]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[12])
  );

  // coefficient banks
  ofe_sram_512x64 u_coef_0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (cf_en[0]),
    .we           (cf_we[0]),
    .addr         (cf_addr[8:0]),
    .wdata        (cf_wdata[63:0]),
    .mask         (cf_mask[1:0]),
    .rdata        (cf_rdata[63:0]),
    .bist_clk     (bist_clk[1]),
    .bist_select  (bist_select[1]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[13])
  );

  ofe_sram_512x64 u_coef_1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .en           (cf_en[1]),
    .we           (cf_we[1]),
    .addr         (cf_addr[17:9]),
    .wdata        (cf_wdata[127:64]),
    .mask         (cf_mask[3:2]),
    .rdata        (cf_rdata[127:64]),
    .bist_clk     (bist_clk[2]),
    .bist_select  (bist_select[2]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[14])
  );

endmodule

// ============================================================================
// krill_ofe.sv
// Optical-flow engine top level
// ============================================================================

module krill_ofe (
  input  logic        clk,
  input  logic        rst_n,

  // tile stream
  input  logic [63:0] s_tile_tdata,
  input  logic        s_tile_tvalid,
  output logic        s_tile_tready,
  input  logic        s_tile_tlast,

  // flow stream
  output logic [63:0] m_flow_tdata,
  output logic        m_flow_tvalid,
  input  logic        m_flow_tready,
  output logic        m_flow_tlast,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test data register
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched in the netlist, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic reset_n;

  ofe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  assign scan_out = 8'd0;

  // ==========================================================================
  // Wires
  // ==========================================================================

  // register values and reports
  logic         enable;
  logic [11:0]  alpha2;
  logic [3:0]   status;
  logic         pair_done;
  logic [31:0]  pair_cycles;
  logic [31:0]  load_cycles;
  logic [31:0]  warp_cycles;
  logic [31:0]  sweep_cycles;
  logic [31:0]  output_cycles;

  // sequencer controls
  logic         tile_allow;
  logic         tile_busy;
  logic         first_beat;
  logic         loaded;
  logic         short_error;
  logic         long_error;
  logic         pyramid_start;
  logic         pyramid_done;
  logic         warp_start;
  logic         warp_first;
  logic         warp_copy;
  logic [11:0]  coef_alpha2;
  logic         coef_done;
  logic         relax_start;
  logic         relax_src_copy;
  logic         relax_done;
  logic         output_start;
  logic         output_done;
  logic [1:0]   level;
  logic [2:0]   frame_owner;
  logic [2:0]   flow_owner;
  logic [1:0]   coef_owner;
  logic         pyramid_clock_enable;
  logic         warp_clock_enable;
  logic         relax_clock_enable;

  // memory test
  logic         mbist_run;
  logic [1:0]   mbist_group;
  logic         datapath_idle;
  logic         mbist_busy;
  logic         mbist_refused_event;
  logic         mbist_done;
  logic         mbist_refused;
  logic [1:0]   mbist_tested_group;
  logic [14:0]  mbist_fail;

  // gated clocks
  logic         pyramid_clk;
  logic         warp_clk;
  logic         relax_clk;

  // read data, broadcast to every unit of a group
  logic [63:0]  f1_rdata;
  logic [127:0] f2_rdata;
  logic [511:0] fl_rdata;
  logic [127:0] cf_rdata;

  // tile input requests
  logic         tile_f1_en;
  logic         tile_f1_we;
  logic [8:0]   tile_f1_addr;
  logic [63:0]  tile_f1_wdata;
  logic [3:0]   tile_f2_en;
  logic [3:0]   tile_f2_we;
  logic [31:0]  tile_f2_addr;
  logic [127:0] tile_f2_wdata;

  // pyramid requests
  logic         pyramid_f1_en;
  logic         pyramid_f1_we;
  logic [8:0]   pyramid_f1_addr;
  logic [63:0]  pyramid_f1_wdata;
  logic [3:0]   pyramid_f2_en;
  logic [3:0]   pyramid_f2_we;
  logic [31:0]  pyramid_f2_addr;
  logic [127:0] pyramid_f2_wdata;

  // warp requests
  logic         warp_f1_en;
  logic         warp_f1_we;
  logic [8:0]   warp_f1_addr;
  logic [63:0]  warp_f1_wdata;
  logic [3:0]   warp_f2_en;
  logic [3:0]   warp_f2_we;
  logic [31:0]  warp_f2_addr;
  logic [127:0] warp_f2_wdata;
  logic [7:0]   warp_fl_en;
  logic [7:0]   warp_fl_we;
  logic [63:0]  warp_fl_addr;
  logic [511:0] warp_fl_wdata;
  logic [15:0]  warp_fl_mask;

  // pixel stream from the warp unit to the coefficient unit
  logic         px_valid;
  logic         px_last;
  logic [7:0]   px_center;
  logic [7:0]   px_west;
  logic [7:0]   px_east;
  logic [7:0]   px_north;
  logic [7:0]   px_south;
  logic [15:0]  px_u0;
  logic [15:0]  px_v0;
  logic         px_sample_valid;
  logic [7:0]   px_sample_base;
  logic [18:0]  px_sample_linear;
  logic [26:0]  px_sample_cross;

  // coefficient requests
  logic [1:0]   coef_cf_en;
  logic [1:0]   coef_cf_we;
  logic [17:0]  coef_cf_addr;
  logic [127:0] coef_cf_wdata;
  logic [3:0]   coef_cf_mask;

  // relaxation requests
  logic [7:0]   relax_fl_en;
  logic [7:0]   relax_fl_we;
  logic [63:0]  relax_fl_addr;
  logic [511:0] relax_fl_wdata;
  logic [15:0]  relax_fl_mask;
  logic [1:0]   relax_cf_en;
  logic [1:0]   relax_cf_we;
  logic [17:0]  relax_cf_addr;
  logic [127:0] relax_cf_wdata;
  logic [3:0]   relax_cf_mask;

  // flow output requests
  logic [7:0]   output_fl_en;
  logic [7:0]   output_fl_we;
  logic [63:0]  output_fl_addr;
  logic [511:0] output_fl_wdata;
  logic [15:0]  output_fl_mask;

  // bank requests after the switch
  logic         f1_en;
  logic         f1_we;
  logic [8:0]   f1_addr;
  logic [63:0]  f1_wdata;
  logic [3:0]   f2_en;
  logic [3:0]   f2_we;
  logic [31:0]  f2_addr;
  logic [127:0] f2_wdata;
  logic [7:0]   fl_en;
  logic [7:0]   fl_we;
  logic [63:0]  fl_addr;
  logic [511:0] fl_wdata;
  logic [15:0]  fl_mask;
  logic [1:0]   cf_en;
  logic [1:0]   cf_we;
  logic [17:0]  cf_addr;
  logic [127:0] cf_wdata;
  logic [3:0]   cf_mask;

  // ==========================================================================
  // Register port
  // ==========================================================================

  ofe_regs u_regs (
    .clk             (clk),
    .reset_n         (reset_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .enable          (enable),
    .alpha2          (alpha2),
    .status          (status),
    .short_event     (short_error),
    .long_event      (long_error),
    .refused_event   (mbist_refused_event),
    .pair_done_event (pair_done),
    .pair_cycles     (pair_cycles),
    .load_cycles     (load_cycles),
    .warp_cycles     (warp_cycles),
    .sweep_cycles    (sweep_cycles),
    .output_cycles   (output_cycles)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  ofe_seq u_seq (
    .clk                  (clk),
    .reset_n              (reset_n),
    .enable               (enable),
    .alpha2               (alpha2),
    .status               (status),
    .pair_done            (pair_done),
    .pair_cycles          (pair_cycles),
    .load_cycles          (load_cycles),
    .warp_cycles          (warp_cycles),
    .sweep_cycles         (sweep_cycles),
    .output_cycles        (output_cycles),
    .mbist_busy           (mbist_busy),
    .datapath_idle        (datapath_idle),
    .tile_allow           (tile_allow),
    .tile_busy            (tile_busy),
    .first_beat           (first_beat),
    .loaded               (loaded),
    .short_error          (short_error),
    .long_error           (long_error),
    .pyramid_start        (pyramid_start),
    .pyramid_done         (pyramid_done),
    .warp_start           (warp_start),
    .warp_first           (warp_first),
    .warp_copy            (warp_copy),
    .coef_alpha2          (coef_alpha2),
    .coef_done            (coef_done),
    .relax_start          (relax_start),
    .relax_src_copy       (relax_src_copy),
    .relax_done           (relax_done),
    .output_start         (output_start),
    .output_done          (output_done),
    .level                (level),
    .frame_owner          (frame_owner),
    .flow_owner           (flow_owner),
    .coef_owner           (coef_owner),
    .pyramid_clock_enable (pyramid_clock_enable),
    .warp_clock_enable    (warp_clock_enable),
    .relax_clock_enable   (relax_clock_enable)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The gates stay open while the core reset is asserted, so that every
  // gated flop also sees its reset on a clock edge when reset_n is low from
  // power-up without a falling edge.
  logic pyramid_gate_enable;
  logic warp_gate_enable;
  logic relax_gate_enable;

  assign pyramid_gate_enable = pyramid_clock_enable | ~reset_n;
  assign warp_gate_enable    = warp_clock_enable | ~reset_n;
  assign relax_gate_enable   = relax_clock_enable | ~reset_n;

  ofe_clock_gate u_pyramid_clock_gate (
    .clk         (clk),
    .enable      (pyramid_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pyramid_clk)
  );

  ofe_clock_gate u_warp_clock_gate (
    .clk         (clk),
    .enable      (warp_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (warp_clk)
  );

  ofe_clock_gate u_relax_clock_gate (
    .clk         (clk),
    .enable      (relax_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (relax_clk)
  );

  // ==========================================================================
  // Tile input and pyramid
  // ==========================================================================

  ofe_tile_in u_tile_in (
    .clk           (clk),
    .reset_n       (reset_n),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tready (s_tile_tready),
    .s_tile_tlast  (s_tile_tlast),
    .allow         (tile_allow),
    .busy          (tile_busy),
    .first_beat    (first_beat),
    .loaded        (loaded),
    .short_error   (short_error),
    .long_error    (long_error),
    .f1_en         (tile_f1_en),
    .f1_we         (tile_f1_we),
    .f1_addr       (tile_f1_addr),
    .f1_wdata      (tile_f1_wdata),
    .f2_en         (tile_f2_en),
    .f2_we         (tile_f2_we),
    .f2_addr       (tile_f2_addr),
    .f2_wdata      (tile_f2_wdata)
  );

  ofe_pyramid u_pyramid (
    .clk      (pyramid_clk),
    .reset_n  (reset_n),
    .start    (pyramid_start),
    .done     (pyramid_done),
    .f1_en    (pyramid_f1_en),
    .f1_we    (pyramid_f1_we),
    .f1_addr  (pyramid_f1_addr),
    .f1_wdata (pyramid_f1_wdata),
    .f1_rdata (f1_rdata),
    .f2_en    (pyramid_f2_en),
    .f2_we    (pyramid_f2_we),
    .f2_addr  (pyramid_f2_addr),
    .f2_wdata (pyramid_f2_wdata),
    .f2_rdata (f2_rdata)
  );

  // ==========================================================================
  // Warp and coefficients
  // ==========================================================================

  ofe_warp u_warp (
    .clk              (warp_clk),
    .reset_n          (reset_n),
    .start            (warp_start),
    .level            (level),
    .first            (warp_first),
    .copy             (warp_copy),
    .f1_en            (warp_f1_en),
    .f1_we            (warp_f1_we),
    .f1_addr          (warp_f1_addr),
    .f1_wdata         (warp_f1_wdata),
    .f1_rdata         (f1_rdata),
    .f2_en            (warp_f2_en),
    .f2_we            (warp_f2_we),
    .f2_addr          (warp_f2_addr),
    .f2_wdata         (warp_f2_wdata),
    .f2_rdata         (f2_rdata),
    .fl_en            (warp_fl_en),
    .fl_we            (warp_fl_we),
    .fl_addr          (warp_fl_addr),
    .fl_wdata         (warp_fl_wdata),
    .fl_mask          (warp_fl_mask),
    .fl_rdata         (fl_rdata),
    .px_valid         (px_valid),
    .px_last          (px_last),
    .px_center        (px_center),
    .px_west          (px_west),
    .px_east          (px_east),
    .px_north         (px_north),
    .px_south         (px_south),
    .px_u0            (px_u0),
    .px_v0            (px_v0),
    .px_sample_valid  (px_sample_valid),
    .px_sample_base   (px_sample_base),
    .px_sample_linear (px_sample_linear),
    .px_sample_cross  (px_sample_cross)
  );

  ofe_coef u_coef (
    .clk              (warp_clk),
    .reset_n          (reset_n),
    .alpha2           (coef_alpha2),
    .level            (level),
    .px_valid         (px_valid),
    .px_last          (px_last),
    .px_center        (px_center),
    .px_west          (px_west),
    .px_east          (px_east),
    .px_north         (px_north),
    .px_south         (px_south),
    .px_u0            (px_u0),
    .px_v0            (px_v0),
    .px_sample_valid  (px_sample_valid),
    .px_sample_base   (px_sample_base),
    .px_sample_linear (px_sample_linear),
    .px_sample_cross  (px_sample_cross),
    .cf_en            (coef_cf_en),
    .cf_we            (coef_cf_we),
    .cf_addr          (coef_cf_addr),
    .cf_wdata         (coef_cf_wdata),
    .cf_mask          (coef_cf_mask),
    .cf_rdata         (cf_rdata),
    .done             (coef_done)
  );

  // ==========================================================================
  // Relaxation
  // ==========================================================================

  ofe_relax u_relax (
    .clk      (relax_clk),
    .reset_n  (reset_n),
    .start    (relax_start),
    .level    (level),
    .src_copy (relax_src_copy),
    .done     (relax_done),
    .fl_en    (relax_fl_en),
    .fl_we    (relax_fl_we),
    .fl_addr  (relax_fl_addr),
    .fl_wdata (relax_fl_wdata),
    .fl_mask  (relax_fl_mask),
    .fl_rdata (fl_rdata),
    .cf_en    (relax_cf_en),
    .cf_we    (relax_cf_we),
    .cf_addr  (relax_cf_addr),
    .cf_wdata (relax_cf_wdata),
    .cf_mask  (relax_cf_mask),
    .cf_rdata (cf_rdata)
  );

  // ==========================================================================
  // Flow output
  // ==========================================================================

  ofe_flow_out u_flow_out (
    .clk           (clk),
    .reset_n       (reset_n),
    .start         (output_start),
    .done          (output_done),
    .fl_en         (output_fl_en),
    .fl_we         (output_fl_we),
    .fl_addr       (output_fl_addr),
    .fl_wdata      (output_fl_wdata),
    .fl_mask       (output_fl_mask),
    .fl_rdata      (fl_rdata),
    .m_flow_tdata  (m_flow_tdata),
    .m_flow_tvalid (m_flow_tvalid),
    .m_flow_tready (m_flow_tready),
    .m_flow_tlast  (m_flow_tlast)
  );

  // ==========================================================================
  // Bank switch and memories
  // ==========================================================================

  ofe_bank_switch u_bank_switch (
    .frame_owner      (frame_owner),
    .flow_owner       (flow_owner),
    .coef_owner       (coef_owner),
    .tile_f1_en       (tile_f1_en),
    .tile_f1_we       (tile_f1_we),
    .tile_f1_addr     (tile_f1_addr),
    .tile_f1_wdata    (tile_f1_wdata),
    .tile_f2_en       (tile_f2_en),
    .tile_f2_we       (tile_f2_we),
    .tile_f2_addr     (tile_f2_addr),
    .tile_f2_wdata    (tile_f2_wdata),
    .pyramid_f1_en    (pyramid_f1_en),
    .pyramid_f1_we    (pyramid_f1_we),
    .pyramid_f1_addr  (pyramid_f1_addr),
    .pyramid_f1_wdata (pyramid_f1_wdata),
    .pyramid_f2_en    (pyramid_f2_en),
    .pyramid_f2_we    (pyramid_f2_we),
    .pyramid_f2_addr  (pyramid_f2_addr),
    .pyramid_f2_wdata (pyramid_f2_wdata),
    .warp_f1_en       (warp_f1_en),
    .warp_f1_we       (warp_f1_we),
    .warp_f1_addr     (warp_f1_addr),
    .warp_f1_wdata    (warp_f1_wdata),
    .warp_f2_en       (warp_f2_en),
    .warp_f2_we       (warp_f2_we),
    .warp_f2_addr     (warp_f2_addr),
    .warp_f2_wdata    (warp_f2_wdata),
    .warp_fl_en       (warp_fl_en),
    .warp_fl_we       (warp_fl_we),
    .warp_fl_addr     (warp_fl_addr),
    .warp_fl_wdata    (warp_fl_wdata),
    .warp_fl_mask     (warp_fl_mask),
    .coef_cf_en       (coef_cf_en),
    .coef_cf_we       (coef_cf_we),
    .coef_cf_addr     (coef_cf_addr),
    .coef_cf_wdata    (coef_cf_wdata),
    .coef_cf_mask     (coef_cf_mask),
    .relax_fl_en      (relax_fl_en),
    .relax_fl_we      (relax_fl_we),
    .relax_fl_addr    (relax_fl_addr),
    .relax_fl_wdata   (relax_fl_wdata),
    .relax_fl_mask    (relax_fl_mask),
    .relax_cf_en      (relax_cf_en),
    .relax_cf_we      (relax_cf_we),
    .relax_cf_addr    (relax_cf_addr),
    .relax_cf_wdata   (relax_cf_wdata),
    .relax_cf_mask    (relax_cf_mask),
    .output_fl_en     (output_fl_en),
    .output_fl_we     (output_fl_we),
    .output_fl_addr   (output_fl_addr),
    .output_fl_wdata  (output_fl_wdata),
    .output_fl_mask   (output_fl_mask),
    .f1_en            (f1_en),
    .f1_we            (f1_we),
    .f1_addr          (f1_addr),
    .f1_wdata         (f1_wdata),
    .f2_en            (f2_en),
    .f2_we            (f2_we),
    .f2_addr          (f2_addr),
    .f2_wdata         (f2_wdata),
    .fl_en            (fl_en),
    .fl_we            (fl_we),
    .fl_addr          (fl_addr),
    .fl_wdata         (fl_wdata),
    .fl_mask          (fl_mask),
    .cf_en            (cf_en),
    .cf_we            (cf_we),
    .cf_addr          (cf_addr),
    .cf_wdata         (cf_wdata),
    .cf_mask          (cf_mask)
  );

  ofe_memories u_memories (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .f1_en               (f1_en),
    .f1_we               (f1_we),
    .f1_addr             (f1_addr),
    .f1_wdata            (f1_wdata),
    .f1_rdata            (f1_rdata),
    .f2_en               (f2_en),
    .f2_we               (f2_we),
    .f2_addr             (f2_addr),
    .f2_wdata            (f2_wdata),
    .f2_rdata            (f2_rdata),
    .fl_en               (fl_en),
    .fl_we               (fl_we),
    .fl_addr             (fl_addr),
    .fl_wdata            (fl_wdata),
    .fl_mask             (fl_mask),
    .fl_rdata            (fl_rdata),
    .cf_en               (cf_en),
    .cf_we               (cf_we),
    .cf_addr             (cf_addr),
    .cf_wdata            (cf_wdata),
    .cf_mask             (cf_mask),
    .cf_rdata            (cf_rdata),
    .mbist_run           (mbist_run),
    .mbist_group         (mbist_group),
    .datapath_idle       (datapath_idle),
    .mbist_busy          (mbist_busy),
    .mbist_refused_event (mbist_refused_event),
    .mbist_done          (mbist_done),
    .mbist_refused       (mbist_refused),
    .mbist_tested_group  (mbist_tested_group),
    .mbist_fail          (mbist_fail)
  );

  // ==========================================================================
  // Test data register
  // ==========================================================================

  ofe_tdr u_tdr (
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_sel      (tap_sel),
    .tap_capture  (tap_capture),
    .tap_shift    (tap_shift),
    .tap_update   (tap_update),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .run          (mbist_run),
    .group        (mbist_group),
    .done         (mbist_done),
    .refused      (mbist_refused),
    .tested_group (mbist_tested_group),
    .fail         (mbist_fail)
  );

endmodule

// ============================================================================
// ofe_bank_switch.sv
// Bank request multiplexer by owner select
// ============================================================================

module ofe_bank_switch (
  // owner selects, one-hot or zero
  input  logic [2:0]   frame_owner,
  input  logic [2:0]   flow_owner,
  input  logic [1:0]   coef_owner,

  // tile input
  input  logic         tile_f1_en,
  input  logic         tile_f1_we,
  input  logic [8:0]   tile_f1_addr,
  input  logic [63:0]  tile_f1_wdata,
  input  logic [3:0]   tile_f2_en,
  input  logic [3:0]   tile_f2_we,
  input  logic [31:0]  tile_f2_addr,
  input  logic [127:0] tile_f2_wdata,

  // pyramid
  input  logic         pyramid_f1_en,
  input  logic         pyramid_f1_we,
  input  logic [8:0]   pyramid_f1_addr,
  input  logic [63:0]  pyramid_f1_wdata,
  input  logic [3:0]   pyramid_f2_en,
  input  logic [3:0]   pyramid_f2_we,
  input  logic [31:0]  pyramid_f2_addr,
  input  logic [127:0] pyramid_f2_wdata,

  // warp
  input  logic         warp_f1_en,
  input  logic         warp_f1_we,
  input  logic [8:0]   warp_f1_addr,
  input  logic [63:0]  warp_f1_wdata,
  input  logic [3:0]   warp_f2_en,
  input  logic [3:0]   warp_f2_we,
  input  logic [31:0]  warp_f2_addr,
  input  logic [127:0] warp_f2_wdata,
  input  logic [7:0]   warp_fl_en,
  input  logic [7:0]   warp_fl_we,
  input  logic [63:0]  warp_fl_addr,
  input  logic [511:0] warp_fl_wdata,
  input  logic [15:0]  warp_fl_mask,

  // coefficient unit
  input  logic [1:0]   coef_cf_en,
  input  logic [1:0]   coef_cf_we,
  input  logic [17:0]  coef_cf_addr,
  input  logic [127:0] coef_cf_wdata,
  input  logic [3:0]   coef_cf_mask,

  // relaxation
  input  logic [7:0]   relax_fl_en,
  input  logic [7:0]   relax_fl_we,
  input  logic [63:0]  relax_fl_addr,
  input  logic [511:0] relax_fl_wdata,
  input  logic [15:0]  relax_fl_mask,
  input  logic [1:0]   relax_cf_en,
  input  logic [1:0]   relax_cf_we,
  input  logic [17:0]  relax_cf_addr,
  input  logic [127:0] relax_cf_wdata,
  input  logic [3:0]   relax_cf_mask,

  // flow output
  input  logic [7:0]   output_fl_en,
  input  logic [7:0]   output_fl_we,
  input  logic [63:0]  output_fl_addr,
  input  logic [511:0] output_fl_wdata,
  input  logic [15:0]  output_fl_mask,

  // to the bank wrappers
  output logic         f1_en,
  output logic         f1_we,
  output logic [8:0]   f1_addr,
  output logic [63:0]  f1_wdata,
  output logic [3:0]   f2_en,
  output logic [3:0]   f2_we,
  output logic [31:0]  f2_addr,
  output logic [127:0] f2_wdata,
  output logic [7:0]   fl_en,
  output logic [7:0]   fl_we,
  output logic [63:0]  fl_addr,
  output logic [511:0] fl_wdata,
  output logic [15:0]  fl_mask,
  output logic [1:0]   cf_en,
  output logic [1:0]   cf_we,
  output logic [17:0]  cf_addr,
  output logic [127:0] cf_wdata,
  output logic [3:0]   cf_mask
);

  // ==========================================================================
  // Frame banks
  // ==========================================================================

  assign f1_en    = (frame_owner[0] & tile_f1_en)
                  | (frame_owner[1] & pyramid_f1_en)
                  | (frame_owner[2] & warp_f1_en);
  assign f1_we    = (frame_owner[0] & tile_f1_we)
                  | (frame_owner[1] & pyramid_f1_we)
                  | (frame_owner[2] & warp_f1_we);
  assign f1_addr  = ({9{frame_owner[0]}} & tile_f1_addr)
                  | ({9{frame_owner[1]}} & pyramid_f1_addr)
                  | ({9{frame_owner[2]}} & warp_f1_addr);
  assign f1_wdata = ({64{frame_owner[0]}} & tile_f1_wdata)
                  | ({64{frame_owner[1]}} & pyramid_f1_wdata)
                  | ({64{frame_owner[2]}} & warp_f1_wdata);

  assign f2_en    = ({4{frame_owner[0]}} & tile_f2_en)
                  | ({4{frame_owner[1]}} & pyramid_f2_en)
                  | ({4{frame_owner[2]}} & warp_f2_en);
  assign f2_we    = ({4{frame_owner[0]}} & tile_f2_we)
                  | ({4{frame_owner[1]}} & pyramid_f2_we)
                  | ({4{frame_owner[2]}} & warp_f2_we);
  assign f2_addr  = ({32{frame_owner[0]}} & tile_f2_addr)
                  | ({32{frame_owner[1]}} & pyramid_f2_addr)
                  | ({32{frame_owner[2]}} & warp_f2_addr);
  assign f2_wdata = ({128{frame_owner[0]}} & tile_f2_wdata)
                  | ({128{frame_owner[1]}} & pyramid_f2_wdata)
                  | ({128{frame_owner[2]}} & warp_f2_wdata);

  // ==========================================================================
  // Flow banks
  // ==========================================================================

  assign fl_en    = ({8{flow_owner[0]}} & warp_fl_en)
                  | ({8{flow_owner[1]}} & relax_fl_en)
                  | ({8{flow_owner[2]}} & output_fl_en);
  assign fl_we    = ({8{flow_owner[0]}} & warp_fl_we)
                  | ({8{flow_owner[1]}} & relax_fl_we)
                  | ({8{flow_owner[2]}} & output_fl_we);
  assign fl_addr  = ({64{flow_owner[0]}} & warp_fl_addr)
                  | ({64{flow_owner[1]}} & relax_fl_addr)
                  | ({64{flow_owner[2]}} & output_fl_addr);
  assign fl_wdata = ({512{flow_owner[0]}} & warp_fl_wdata)
                  | ({512{flow_owner[1]}} & relax_fl_wdata)
                  | ({512{flow_owner[2]}} & output_fl_wdata);
  assign fl_mask  = ({16{flow_owner[0]}} & warp_fl_mask)
                  | ({16{flow_owner[1]}} & relax_fl_mask)
                  | ({16{flow_owner[2]}} & output_fl_mask);

  // ==========================================================================
  // Coefficient banks
  // ==========================================================================

  assign cf_en    = ({2{coef_owner[0]}} & coef_cf_en)
                  | ({2{coef_owner[1]}} & relax_cf_en);
  assign cf_we    = ({2{coef_owner[0]}} & coef_cf_we)
                  | ({2{coef_owner[1]}} & relax_cf_we);
  assign cf_addr  = ({18{coef_owner[0]}} & coef_cf_addr)
                  | ({18{coef_owner[1]}} & relax_cf_addr);
  assign cf_wdata = ({128{coef_owner[0]}} & coef_cf_wdata)
                  | ({128{coef_owner[1]}} & relax_cf_wdata);
  assign cf_mask  = ({4{coef_owner[0]}} & coef_cf_mask)
                  | ({4{coef_owner[1]}} & relax_cf_mask);

endmodule

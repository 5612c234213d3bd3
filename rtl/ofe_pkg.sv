// ============================================================================
// ofe_pkg.sv
// Shared sizes of the optical-flow engine
// ============================================================================

package ofe_pkg;

  // relaxation lanes, also the sweep strip height
  localparam int LANES = 2;

  // level 0 tile
  localparam int TILE_WIDTH  = 64;
  localparam int TILE_HEIGHT = 32;
  localparam int LEVELS      = 3;

  // pyramid bases in the frame banks
  localparam int FRAME1_BASE_L1 = 256;
  localparam int FRAME1_BASE_L2 = 320;
  localparam int FRAME2_BASE_L1 = 128;
  localparam int FRAME2_BASE_L2 = 160;

  // bank groups
  localparam int F1_BANKS = 1;
  localparam int F1_ADDR  = 9;
  localparam int F1_DATA  = 64;
  localparam int F2_BANKS = 4;
  localparam int F2_ADDR  = 8;
  localparam int F2_DATA  = 32;
  localparam int FL_BANKS = 8;
  localparam int FL_ADDR  = 8;
  localparam int FL_DATA  = 64;
  localparam int CF_BANKS = 2;
  localparam int CF_ADDR  = 9;
  localparam int CF_DATA  = 64;

  // read latency from a unit's request register to rdata
  localparam int READ_LATENCY = 3;

  // flow and coefficient formats
  localparam int FLOW_BITS   = 16;
  localparam int COEF_A_BITS = 9;
  localparam int COEF_B_BITS = 9;
  localparam int COEF_E_BITS = 14;
  localparam int ALPHA2_BITS = 12;

endpackage

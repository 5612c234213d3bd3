// ============================================================================
// ofe_regs.sv
// Register port, parameters, status and counters
// ============================================================================

module ofe_regs (
  input  logic        clk,
  input  logic        reset_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // parameters
  output logic        enable,
  output logic [11:0] alpha2,

  // status and events
  input  logic [3:0]  status,
  input  logic        short_event,
  input  logic        long_event,
  input  logic        refused_event,
  input  logic        pair_done_event,

  // cycle counts of the last pair
  input  logic [31:0] pair_cycles,
  input  logic [31:0] load_cycles,
  input  logic [31:0] warp_cycles,
  input  logic [31:0] sweep_cycles,
  input  logic [31:0] output_cycles
);

  localparam logic [31:0] IDENTITY     = 32'h4B4F_4601;
  localparam logic [11:0] ALPHA2_RESET = 12'd256;
  localparam logic [11:0] ALPHA2_MIN   = 12'd16;

  // word addresses
  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CTRL          = 6'h01;
  localparam logic [5:0] ADDR_ALPHA2        = 6'h02;
  localparam logic [5:0] ADDR_STATUS        = 6'h03;
  localparam logic [5:0] ADDR_ERRORS        = 6'h04;
  localparam logic [5:0] ADDR_TILE_COUNT    = 6'h05;
  localparam logic [5:0] ADDR_PAIR_CYCLES   = 6'h06;
  localparam logic [5:0] ADDR_LOAD_CYCLES   = 6'h07;
  localparam logic [5:0] ADDR_WARP_CYCLES   = 6'h08;
  localparam logic [5:0] ADDR_SWEEP_CYCLES  = 6'h09;
  localparam logic [5:0] ADDR_OUTPUT_CYCLES = 6'h0A;

  // ==========================================================================
  // Request decode
  // ==========================================================================

  logic [5:0]  word;
  logic        mapped;
  logic        writable;
  logic        seen;
  logic        write;
  logic        bad_access;
  logic [11:0] alpha2_written;
  logic [31:0] read_value;

  assign word = reg_addr[7:2];

  always_comb begin
    mapped   = 1'b1;
    writable = 1'b0;
    case (word)
      ADDR_CTRL:          writable = 1'b1;
      ADDR_ALPHA2:        writable = 1'b1;
      ADDR_ERRORS:        writable = 1'b1;
      ADDR_ID:            writable = 1'b0;
      ADDR_STATUS:        writable = 1'b0;
      ADDR_TILE_COUNT:    writable = 1'b0;
      ADDR_PAIR_CYCLES:   writable = 1'b0;
      ADDR_LOAD_CYCLES:   writable = 1'b0;
      ADDR_WARP_CYCLES:   writable = 1'b0;
      ADDR_SWEEP_CYCLES:  writable = 1'b0;
      ADDR_OUTPUT_CYCLES: writable = 1'b0;
      default:            mapped   = 1'b0;
    endcase
  end

  // The request is answered in the cycle after it is first seen, and a write
  // lands at the edge that ends the acknowledge cycle, using the held request.
  assign seen       = reg_req & ~reg_ack;
  assign write      = reg_ack & reg_we;
  assign bad_access = reg_ack & (~mapped | (reg_we & ~writable));

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================

  logic        ctrl_enable;
  logic [11:0] alpha2_value;
  logic [3:0]  errors;
  logic [31:0] tile_count;

  always_comb begin
    read_value = 32'h0;
    case (word)
      ADDR_ID:            read_value = IDENTITY;
      ADDR_CTRL:          read_value = {31'h0, ctrl_enable};
      ADDR_ALPHA2:        read_value = {20'h0, alpha2_value};
      ADDR_STATUS:        read_value = {28'h0, status};
      ADDR_ERRORS:        read_value = {28'h0, errors};
      ADDR_TILE_COUNT:    read_value = tile_count;
      ADDR_PAIR_CYCLES:   read_value = pair_cycles;
      ADDR_LOAD_CYCLES:   read_value = load_cycles;
      ADDR_WARP_CYCLES:   read_value = warp_cycles;
      ADDR_SWEEP_CYCLES:  read_value = sweep_cycles;
      ADDR_OUTPUT_CYCLES: read_value = output_cycles;
      default:            read_value = 32'h0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      reg_ack <= seen;
      if (seen && !reg_we) begin
        reg_rdata <= read_value;
      end else begin
        reg_rdata <= 32'h0;
      end
    end
  end

  // ==========================================================================
  // Control and parameters
  // ==========================================================================

  assign alpha2_written = (reg_wdata[11:0] < ALPHA2_MIN) ? ALPHA2_MIN : reg_wdata[11:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_enable  <= 1'b0;
      alpha2_value <= ALPHA2_RESET;
    end else begin
      if (write && word == ADDR_CTRL) begin
        ctrl_enable <= reg_wdata[0];
      end
      if (write && word == ADDR_ALPHA2) begin
        alpha2_value <= alpha2_written;
      end
    end
  end

  assign enable = ctrl_enable;
  assign alpha2 = alpha2_value;

  // ==========================================================================
  // Sticky errors
  // ==========================================================================

  // An event in the same cycle as a clearing write leaves its bit set.
  logic [3:0] errors_clear;
  logic [3:0] errors_set;

  assign errors_clear = (write && word == ADDR_ERRORS) ? reg_wdata[3:0] : 4'h0;
  assign errors_set   = {bad_access, refused_event, long_event, short_event};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      errors <= 4'h0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_set;
    end
  end

  // ==========================================================================
  // Tile counter
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_count <= 32'h0;
    end else if (pair_done_event) begin
      tile_count <= tile_count + 32'd1;
    end
  end

endmodule

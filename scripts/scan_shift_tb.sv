// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 8;
  localparam int  CYCLES       = `SCAN_CYCLES;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        tck           = 1'b0;
  logic        trst_n        = 1'b0;
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic [7:0]  scan_in       = 8'h0;
  logic [7:0]  scan_out;
  logic [63:0] m_flow_tdata;
  logic        m_flow_tvalid;
  logic        m_flow_tlast;
  logic        s_tile_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tap_tdo;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  krill_ofe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_tile_tdata  (64'h0),
    .s_tile_tvalid (1'b0),
    .s_tile_tready (s_tile_tready),
    .s_tile_tlast  (1'b0),
    .m_flow_tdata  (m_flow_tdata),
    .m_flow_tvalid (m_flow_tvalid),
    .m_flow_tready (1'b1),
    .m_flow_tlast  (m_flow_tlast),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'h0),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_sel       (1'b0),
    .tap_capture   (1'b0),
    .tap_shift     (1'b0),
    .tap_update    (1'b0),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // One 16-bit LFSR a chain, each from its own seed, so that a chain joined
  // to the wrong port shows.
  logic [15:0] lfsr [CHAINS];
  logic [CYCLES-1:0] driven [CHAINS];
  string observed [CHAINS];

  function automatic string bit_text(logic value);
    case (value)
      1'b0:    return "0";
      1'b1:    return "1";
      1'bz:    return "z";
      default: return "x";
    endcase
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
      observed[chain] = "";
    end

    // reset pulse with the bypass active, then shift only
    repeat (2) @(negedge clk);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain] = {observed[chain], bit_text(scan_out[chain])};
        driven[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string text;
      text = "";
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        text = {text, bit_text(driven[chain][cycle])};
      end
      $display("IN %0d %s", chain, text);
      $display("OUT %0d %s", chain, observed[chain]);
    end
    $display("SCAN_SHIFT_DONE");
    $finish;
  end

endmodule

// ============================================================================
// four_state_tb.sv
// Unknown-value check of the control outputs after reset
// ============================================================================

`timescale 1ns/10ps

module four_state_tb;

  localparam real CLK_PERIOD   = 8.695;
  localparam real TCK_PERIOD   = 100.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES   = 400;
  localparam int  OUTPUTS      = 7;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        rst_n         = 1'b1;
  logic [63:0] s_tile_tdata  = 64'h0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic        s_tile_tlast  = 1'b0;
  logic [63:0] m_flow_tdata;
  logic        m_flow_tvalid;
  logic        m_flow_tready = 1'b1;
  logic        m_flow_tlast;
  logic        reg_req       = 1'b0;
  logic        reg_we        = 1'b0;
  logic [7:0]  reg_addr      = 8'h0;
  logic [31:0] reg_wdata     = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        trst_n        = 1'b1;
  logic        tap_sel       = 1'b0;
  logic        tap_capture   = 1'b0;
  logic        tap_shift     = 1'b0;
  logic        tap_update    = 1'b0;
  logic        tap_tdi       = 1'b0;
  logic        tap_tdo;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h0;
  logic [7:0]  scan_out;

  krill_ofe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tready (s_tile_tready),
    .s_tile_tlast  (s_tile_tlast),
    .m_flow_tdata  (m_flow_tdata),
    .m_flow_tvalid (m_flow_tvalid),
    .m_flow_tready (m_flow_tready),
    .m_flow_tlast  (m_flow_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_sel       (tap_sel),
    .tap_capture   (tap_capture),
    .tap_shift     (tap_shift),
    .tap_update    (tap_update),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  // Every output is sampled at each falling clk edge from the first one after
  // both resets are asserted. The ports must already be defined in reset,
  // because every output is a flop with an asynchronous reset.
  //
  // In functional mode scan_out shows the last flop of each chain, which can be
  // a data register, so it is sampled there only while rst_n is low. After
  // the functional run it is sampled again in a shift from reset.
  string names [OUTPUTS] = '{"s_tile_tready", "m_flow_tvalid", "m_flow_tlast", "reg_ack", "tap_tdo",
                             "scan_out/reset", "scan_out/shift"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  logic  [OUTPUTS-1:0] value_unknown;
  logic  [OUTPUTS-1:0] active;
  bit    sampling = 1'b0;
  bit    shifting = 1'b0;
  int    shift_cycles = 64;
  int    reg_acks = 0;
  int    tile_beats = 0;

  assign value_unknown[0] = (s_tile_tready !== 1'b0) && (s_tile_tready !== 1'b1);
  assign value_unknown[1] = (m_flow_tvalid !== 1'b0) && (m_flow_tvalid !== 1'b1);
  assign value_unknown[2] = (m_flow_tlast  !== 1'b0) && (m_flow_tlast  !== 1'b1);
  assign value_unknown[3] = (reg_ack       !== 1'b0) && (reg_ack       !== 1'b1);
  assign value_unknown[4] = (tap_tdo       !== 1'b0) && (tap_tdo       !== 1'b1);
  assign value_unknown[5] = ((^scan_out) !== 1'b0) && ((^scan_out) !== 1'b1);
  assign value_unknown[6] = value_unknown[5];

  assign active[4:0] = {5{sampling}};
  assign active[5]   = sampling && (rst_n === 1'b0);
  assign active[6]   = shifting;

  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (active[i]) begin
        samples[i]++;
        if (value_unknown[i]) begin
          if (unknown[i] == 0) begin
            $display("UNKNOWN %s at %0.3f ns (scan_out %b)", names[i], $realtime, scan_out);
          end
          unknown[i]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (sampling && reg_ack === 1'b1) begin
      reg_acks++;
    end
    if (sampling && s_tile_tvalid && s_tile_tready === 1'b1) begin
      tile_beats++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int wait_cycles;
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 16);
    @(negedge clk);
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  // A short pair of 16 beats, so that no processing starts on the
  // uninitialized memories.
  task automatic short_pair();
    int sent;
    int wait_cycles;
    sent = 0;
    wait_cycles = 0;
    @(negedge clk);
    s_tile_tvalid = 1'b1;
    s_tile_tdata  = 64'h0706_0504_0302_0100;
    s_tile_tlast  = 1'b0;
    while (sent < 16 && wait_cycles < 64) begin
      @(posedge clk);
      wait_cycles++;
      if (s_tile_tready === 1'b1) begin
        sent++;
      end
      @(negedge clk);
      s_tile_tdata = s_tile_tdata + 64'h0808_0808_0808_0808;
      s_tile_tlast = (sent == 15);
    end
    s_tile_tvalid = 1'b0;
    s_tile_tlast  = 1'b0;
  endtask

  // Chains reset, then shifted with zeros for at least the longest chain, so
  // every chain flop's reset value passes scan_out.
  task automatic shift_from_reset();
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 8'h0;
    rst_n     = 1'b0;
    shifting  = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (shift_cycles) @(negedge clk);
    shifting = 1'b0;
  endtask

  task automatic tdr_read();
    @(negedge tck);
    tap_sel     = 1'b1;
    tap_capture = 1'b1;
    @(negedge tck);
    tap_capture = 1'b0;
    tap_shift   = 1'b1;
    repeat (20) @(negedge tck);
    tap_shift = 1'b0;
    tap_sel   = 1'b0;
  endtask

  initial begin
    if ($value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $display("SHIFT_CYCLES %0d", shift_cycles);
    end

    // unknown start state, then both resets at their minimum length
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n  = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        #(TCK_PERIOD);
        trst_n = 1'b1;
      end
    join_none
    @(negedge clk);
    sampling = 1'b1;
    wait (rst_n === 1'b1 && trst_n === 1'b1);

    // operational from the third rising edge after release
    repeat (3) @(posedge clk);
    register_access(1'b0, 8'h00, 32'h0);
    register_access(1'b1, 8'h04, 32'h1);
    register_access(1'b0, 8'h0C, 32'h0);
    short_pair();
    register_access(1'b0, 8'h10, 32'h0);
    fork
      tdr_read();
      repeat (RUN_CYCLES) @(posedge clk);
    join

    sampling = 1'b0;
    shift_from_reset();

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("CHECKED %s samples=%0d unknown=%0d", names[i], samples[i], unknown[i]);
    end
    $display("ACTIVITY reg_acks=%0d tile_beats=%0d", reg_acks, tile_beats);
    $display("FOUR_STATE_DONE");
    $finish;
  end

  // time-out
  initial begin
    #200000;
    $display("TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

endmodule

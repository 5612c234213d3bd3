// ============================================================================
// mbist_netlist_tb.sv
// Memory BIST of every group on the netlist
// ============================================================================

`timescale 1ns/10ps

module mbist_netlist_tb;

  localparam real         CLK_PERIOD       = 8.695;
  localparam real         TCK_PERIOD       = 100.0;
  localparam int          TDR_BITS         = 20;
  localparam int          MACROS           = 15;
  localparam int          GROUPS           = 4;
  localparam int          MARCH_OPERATIONS = 10;
  localparam int          BACKGROUNDS      = 2;
`ifdef ID_EXPECTED
  localparam logic [31:0] ID_VALUE         = `ID_EXPECTED;
`else
  localparam logic [31:0] ID_VALUE         = 32'h4B4F_4601;
`endif
  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CTRL        = 8'h04;
  localparam logic [7:0]  ADDR_STATUS      = 8'h0C;
  localparam logic [7:0]  ADDR_ERRORS      = 8'h10;

  // The run is timed as the stretch in which s_tile_tready is low, with
  // CTRL.ENABLE set so that the port is ready whenever the core is idle. Entry
  // and exit add a fixed stretch on top of the March: the idle check before
  // the macros change hands, the staging of A_BIST_EN with its guard cycles,
  // the read pipeline's last compare and the ready register. 32 cycles cover
  // these with room, and any larger figure means a stalled or repeated sweep.
  localparam int OVERHEAD_CYCLES = 32;

  // --------------------------------------------------------------------------
  // Groups
  // --------------------------------------------------------------------------

  function automatic logic [14:0] group_macros(int group);
    case (group)
      0:       return 15'h00E1;
      1:       return 15'h2700;
      2:       return 15'h5800;
      default: return 15'h001E;
    endcase
  endfunction

  function automatic int group_words(int group);
    return (group == 3) ? 256 : 512;
  endfunction

  function automatic int march_cycles(int group);
    return MARCH_OPERATIONS * group_words(group) * BACKGROUNDS;
  endfunction

  function automatic string macro_name(int index);
    if (index == 0)
      return "frame 1";
    if (index <= 4)
      return $sformatf("frame-2 bank %0d", index - 1);
    if (index <= 12)
      return $sformatf("flow bank %0d", index - 5);
    return $sformatf("coefficient bank %0d", index - 13);
  endfunction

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

  // Every input is a variable, because Icarus cannot put an SDF wire delay
  // on a port that is tied to a constant.
  logic        rst_n         = 1'b0;
  logic [63:0] s_tile_tdata  = 64'h0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tlast  = 1'b0;
  logic        m_flow_tready = 1'b1;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h0;
  logic        reg_req       = 1'b0;
  logic        reg_we        = 1'b0;
  logic [7:0]  reg_addr      = 8'h0;
  logic [31:0] reg_wdata     = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        trst_n        = 1'b0;
  logic        tap_sel       = 1'b0;
  logic        tap_capture   = 1'b0;
  logic        tap_shift     = 1'b0;
  logic        tap_update    = 1'b0;
  logic        tap_tdi       = 1'b0;
  logic        tap_tdo;
  logic        s_tile_tready;
  logic [63:0] m_flow_tdata;
  logic        m_flow_tvalid;
  logic        m_flow_tlast;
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

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int    failures = 0;
  string problems [$];

  function automatic void fail(string message);
    failures++;
    problems.push_back(message);
    $display("ERROR %s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Ready monitor
  // --------------------------------------------------------------------------

  // Outputs are sampled on the rising clk edge, where they still hold the
  // value launched by the edge before, with zero delay and with SDF alike.
  bit   timing        = 1'b0;
  int   low_cycles    = 0;
  int   low_stretches = 0;
  logic ready_before  = 1'b1;

  always @(posedge clk) begin
    if (timing) begin
      if (s_tile_tready !== 1'b1) begin
        low_cycles++;
        if (ready_before === 1'b1)
          low_stretches++;
      end
      ready_before = s_tile_tready;
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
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
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("register %02h: no acknowledge in 16 cycles", address));
    @(negedge clk);
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test data register
  // --------------------------------------------------------------------------

  logic [19:0] control = '0;

  // TAP inputs change on the falling tck edge and tap_tdo is read there. The
  // bit in tap_tdo before each shift edge is the next captured bit.
  task automatic tdr_scan(input logic [19:0] shift_in, input bit update, output logic [19:0] shift_out);
    @(negedge tck);
    tap_sel     = 1'b1;
    tap_capture = 1'b1;
    @(negedge tck);
    tap_capture = 1'b0;
    tap_shift   = 1'b1;
    for (int i = 0; i < TDR_BITS; i++) begin
      shift_out[i] = tap_tdo;
      tap_tdi      = shift_in[i];
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_tdi   = 1'b0;
    if (update) begin
      tap_update = 1'b1;
      @(negedge tck);
      tap_update = 1'b0;
    end
    tap_sel = 1'b0;
  endtask

  task automatic tdr_set(input bit run, input int group);
    logic [19:0] unused;
    control = {17'd0, 2'(group), run};
    tdr_scan(control, 1'b1, unused);
  endtask

  // capture and shift only, so that run and group stay
  task automatic tdr_read(output logic [19:0] status);
    tdr_scan(control, 1'b0, status);
  endtask

  // --------------------------------------------------------------------------
  // One group
  // --------------------------------------------------------------------------

  task automatic run_group(input int group);
    logic [19:0] status;
    logic [14:0] fail_bits;
    real         started;
    real         limit_ns;
    int          polls;
    int          lowest;
    int          highest;
    logic [14:0] expected_macros;
    string       outside;

    // run low for five tck periods, then the request
    tdr_set(1'b0, group);
    repeat (5) @(negedge tck);
    @(posedge clk);
    if (s_tile_tready !== 1'b1)
      fail($sformatf("group %0d: s_tile_tready low before the request", group));
    low_cycles    = 0;
    low_stretches = 0;
    ready_before  = 1'b1;
    timing        = 1'b1;
    started       = $realtime;
    $display("REQUEST group %0d at %0.3f us", group, started / 1000.0);
    tdr_set(1'b1, group);

    // poll for done within a quarter more than the March
    limit_ns = (march_cycles(group) + march_cycles(group) / 4) * CLK_PERIOD + 40 * TCK_PERIOD;
    polls = 0;
    do begin
      tdr_read(status);
      polls++;
    end while (status[0] !== 1'b1 && $realtime - started < limit_ns);
    repeat (4) @(posedge clk);
    timing = 1'b0;

    fail_bits = status[17:3];
    $display("GROUP %0d done %b refused %b tested %0d fail %015b cycles %0d stretches %0d polls %0d",
             group, status[0], status[18], status[2:1], fail_bits, low_cycles, low_stretches, polls);

    // judgement
    lowest  = march_cycles(group);
    highest = march_cycles(group) + OVERHEAD_CYCLES;
    if (status[0] !== 1'b1)
      fail($sformatf("group %0d: no done after %0.1f us", group, limit_ns / 1000.0));
    if (status[18] !== 1'b0)
      fail($sformatf("group %0d: request refused", group));
    if (status[2:1] !== 2'(group))
      fail($sformatf("group %0d: TDR shows tested group %0d", group, status[2:1]));
    if (status[19] !== 1'b0)
      fail($sformatf("group %0d: TDR bit 19 is %b", group, status[19]));
    if (low_stretches != 1 || low_cycles < lowest || low_cycles > highest)
      fail($sformatf("group %0d: ran %0d cycles in %0d stretches, expected one of %0d to %0d", group,
                     low_cycles, low_stretches, lowest, highest));
    expected_macros = group_macros(group);
    for (int i = 0; i < MACROS; i++) begin
      if (fail_bits[i] !== 1'b0) begin
        outside = expected_macros[i] ? "" : ", outside the group";
        $display("MACRO_FAIL group %0d bit %0d %s", group, i, macro_name(i));
        fail($sformatf("group %0d: fail bit %0d, %s%s", group, i, macro_name(i), outside));
      end
    end
  endtask

`ifdef REQUESTS
  // --------------------------------------------------------------------------
  // Request during a test
  // --------------------------------------------------------------------------

  localparam int          EARLIER_GROUP       = 3;
  localparam int          REQUESTED_GROUP     = 1;
  localparam int          EARLIER_CYCLES      = 1500;
  localparam int          POLLS_AFTER_END     = 4;
  localparam logic [31:0] ERROR_MBIST_REFUSED = 32'h4;

  // A refusal from idle shows its done by the second poll after the update,
  // so a refusal during a test must too.
  localparam int          REFUSAL_POLLS       = 2;

  // Group 3 starts from idle, run falls 1,500 cycles into it, and group 1 is
  // requested. The request must be refused with group 1 and clear fail bits
  // while group 3 still runs, and the TDR must show the same refusal in every
  // poll up to four after group 3 ends.
  task automatic request_during_test();
    logic [19:0] status;
    logic [19:0] refusal;
    real         started;
    real         limit_ns;
    int          polls;
    int          changed;
    int          polls_after_end;
    bit          running;
    logic [31:0] errors;

    tdr_set(1'b0, EARLIER_GROUP);
    repeat (5) @(negedge tck);
    @(posedge clk);
    if (s_tile_tready !== 1'b1)
      fail("request during a test: s_tile_tready low before the earlier request");
    low_cycles    = 0;
    low_stretches = 0;
    ready_before  = 1'b1;
    timing        = 1'b1;
    started       = $realtime;
    $display("REQUEST group %0d at %0.3f us", EARLIER_GROUP, started / 1000.0);
    tdr_set(1'b1, EARLIER_GROUP);
    while (low_cycles < EARLIER_CYCLES && $realtime - started < 2.0 * EARLIER_CYCLES * CLK_PERIOD)
      @(posedge clk);

    // run 0, then the request of another group
    tdr_set(1'b0, REQUESTED_GROUP);
    repeat (5) @(negedge tck);
    $display("REQUEST group %0d at %0.3f us", REQUESTED_GROUP, $realtime / 1000.0);
    tdr_set(1'b1, REQUESTED_GROUP);
    polls = 0;
    do begin
      tdr_read(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < REFUSAL_POLLS);
    running = s_tile_tready === 1'b0;
    refusal = status;

    // polls through the end of the earlier test
    limit_ns        = (march_cycles(EARLIER_GROUP) + march_cycles(EARLIER_GROUP) / 4) * CLK_PERIOD;
    changed         = 0;
    polls_after_end = 0;
    while (polls_after_end < POLLS_AFTER_END && $realtime - started < limit_ns + 40 * TCK_PERIOD) begin
      tdr_read(status);
      if (status !== refusal)
        changed++;
      if (low_stretches > 0 && s_tile_tready === 1'b1)
        polls_after_end++;
    end
    timing = 1'b0;
    reg_access(1'b0, ADDR_ERRORS, 32'h0, errors);

    $display("REFUSAL earlier %0d requested %0d done %b refused %b tested %0d fail %015b polls %0d running %b",
             EARLIER_GROUP, REQUESTED_GROUP, refusal[0], refusal[18], refusal[2:1], refusal[17:3], polls,
             running);
    $display("AFTER_END changed %0d polls %0d cycles %0d stretches %0d errors %08h", changed, polls_after_end,
             low_cycles, low_stretches, errors);
    if (refusal[0] !== 1'b1 || refusal[18] !== 1'b1 || refusal[2:1] !== 2'(REQUESTED_GROUP)
        || refusal[17:3] !== 15'd0 || refusal[19] !== 1'b0)
      fail($sformatf("request during a test: TDR shows done %b refused %b tested %0d fail %015b after %0d polls",
                     refusal[0], refusal[18], refusal[2:1], refusal[17:3], polls));
    if (!running)
      fail("request during a test: the earlier test ended before the refusal was read");
    if (changed != 0)
      fail($sformatf("request during a test: %0d polls differ from the refusal", changed));
    if (polls_after_end < POLLS_AFTER_END)
      fail($sformatf("request during a test: the earlier test did not end within %0.1f us", limit_ns / 1000.0));
    if (low_stretches != 1 || low_cycles < march_cycles(EARLIER_GROUP)
        || low_cycles > march_cycles(EARLIER_GROUP) + OVERHEAD_CYCLES)
      fail($sformatf("request during a test: ready low %0d cycles in %0d stretches, expected one of %0d to %0d",
                     low_cycles, low_stretches, march_cycles(EARLIER_GROUP),
                     march_cycles(EARLIER_GROUP) + OVERHEAD_CYCLES));
    if (errors !== ERROR_MBIST_REFUSED)
      fail($sformatf("request during a test: ERRORS reads %08h, expected %08h", errors, ERROR_MBIST_REFUSED));
    tdr_set(1'b0, 0);
  endtask
`endif

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;

    // both resets from time zero
    #(TCK_PERIOD * 2.0);
    trst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    reg_access(1'b0, ADDR_ID, 32'h0, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    reg_access(1'b1, ADDR_CTRL, 32'h1, data);
    repeat (4) @(posedge clk);

    for (int group = 0; group < GROUPS; group++) begin
      run_group(group);
    end
    tdr_set(1'b0, 0);

    reg_access(1'b0, ADDR_STATUS, 32'h0, data);
    if (data[2] !== 1'b0)
      fail($sformatf("STATUS reads %08h after the last group, MBIST still set", data));
    reg_access(1'b0, ADDR_ERRORS, 32'h0, data);
    if (data !== 32'h0)
      fail($sformatf("ERRORS reads %08h after the groups, expected 0", data));
`ifdef REQUESTS
    request_during_test();
`endif

    foreach (problems[i]) begin
      $display("FAIL: %s", problems[i]);
    end
    if (failures == 0)
      $display("PASS: groups 0 to %0d done, none refused, no fail bit, run lengths within bounds", GROUPS - 1);
    else
      $display("FAIL: findings: %0d", failures);
    $display("MBIST_NETLIST_DONE");
    $finish;
  end

  // time-out, half as much again as the runs and their polls
  initial begin
`ifdef REQUESTS
    #(1.5 * ((3 * march_cycles(0) + 2 * march_cycles(3)) * CLK_PERIOD + 600 * TCK_PERIOD));
`else
    #(1.5 * ((3 * march_cycles(0) + march_cycles(3)) * CLK_PERIOD + 400 * TCK_PERIOD));
`endif
    $display("TIMEOUT at %0.1f ns", $realtime);
    $finish;
  end

endmodule

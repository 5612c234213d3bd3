// ============================================================================
// krill_ofe_tb.sv
// Self-checking top-level testbench of krill_ofe
// ============================================================================

`timescale 1ns/1ps

package ofe_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h04;
  localparam logic [7:0] ADDR_ALPHA2        = 8'h08;
  localparam logic [7:0] ADDR_STATUS        = 8'h0C;
  localparam logic [7:0] ADDR_ERRORS        = 8'h10;
  localparam logic [7:0] ADDR_TILE_COUNT    = 8'h14;
  localparam logic [7:0] ADDR_PAIR_CYCLES   = 8'h18;
  localparam logic [7:0] ADDR_LOAD_CYCLES   = 8'h1C;
  localparam logic [7:0] ADDR_WARP_CYCLES   = 8'h20;
  localparam logic [7:0] ADDR_SWEEP_CYCLES  = 8'h24;
  localparam logic [7:0] ADDR_OUTPUT_CYCLES = 8'h28;

  localparam logic [31:0] ID_VALUE     = 32'h4B4F_4601;
  localparam logic [31:0] ALPHA2_RESET = 32'd256;

  // STATUS bits
  localparam logic [31:0] STATUS_LOADING    = 32'h1;
  localparam logic [31:0] STATUS_PROCESSING = 32'h2;
  localparam logic [31:0] STATUS_MBIST      = 32'h4;
  localparam logic [31:0] STATUS_PENDING    = 32'h8;

  // ERRORS bits
  localparam logic [31:0] ERROR_SHORT         = 32'h1;
  localparam logic [31:0] ERROR_LONG          = 32'h2;
  localparam logic [31:0] ERROR_MBIST_REFUSED = 32'h4;
  localparam logic [31:0] ERROR_ADDRESS       = 32'h8;

  // ==========================================================================
  // Tile and flow framing
  // ==========================================================================

  localparam int PAIRS       = 8;
  localparam int TILE_BEATS  = 512;
  localparam int FLOW_BEATS  = 1024;

  // ==========================================================================
  // Cycle budget
  // ==========================================================================

  // Must equal ofe_pkg::LANES, which the main block checks at time zero.
  localparam int LANES = 2;

  // pixels of the three levels, finest first
  localparam int LEVELS        = 3;
  localparam int LEVEL0_PIXELS = 2048;
  localparam int LEVEL_PIXELS  = 2048 + 512 + 128;

  // two warp passes a level at one pixel a cycle, eight sweeps at LANES pixels a cycle
  localparam int WARP_PASSES = 2 * LEVELS;
  localparam int SWEEPS      = 8 * LEVELS;
  localparam int WARP_FILL   = 16;
  localparam int SWEEP_FILL  = 12;

  localparam int LOAD_CEILING    = 516;
  localparam int PYRAMID_CEILING = 408;
  localparam int WARP_FLOOR      = 2 * LEVEL_PIXELS;
  localparam int WARP_CEILING    = WARP_FLOOR + WARP_PASSES * WARP_FILL;
  localparam int SWEEP_FLOOR     = 8 * LEVEL_PIXELS / LANES;
  localparam int SWEEP_CEILING   = SWEEP_FLOOR + SWEEPS * SWEEP_FILL;
  localparam int OUTPUT_CEILING  = 1032;

  localparam int LEVEL0_WARP_FLOOR    = LEVEL0_PIXELS;
  localparam int LEVEL0_WARP_CEILING  = LEVEL0_WARP_FLOOR + WARP_FILL;
  localparam int LEVEL0_SWEEP_FLOOR   = LEVEL0_PIXELS / LANES;
  localparam int LEVEL0_SWEEP_CEILING = LEVEL0_SWEEP_FLOOR + SWEEP_FILL;

  // the specification's limit a tile pair, given for four and two lanes only
  localparam int PAIR_CEILING = (LANES == 4) ? 13500 : (LANES == 2) ? 19000 : 0;

  // Every wait for a whole pair allows the ceiling plus 25%, and a wait for
  // two pairs twice that.
  localparam int PAIR_WAIT     = PAIR_CEILING + PAIR_CEILING / 4;
  localparam int TWO_PAIR_WAIT = 2 * PAIR_WAIT;

  // a point in the warp passes and sweeps of a pair whose first beat was just taken
  localparam int MID_PROCESSING = LOAD_CEILING + PYRAMID_CEILING + WARP_CEILING / 2;

  // ==========================================================================
  // Test data register
  // ==========================================================================

  localparam int TDR_BITS = 20;
  localparam int MACROS   = 15;

  function automatic string macro_name(int index);
    if (index == 0)
      return "frame 1";
    if (index <= 4)
      return $sformatf("frame 2 bank %0d", index - 1);
    if (index <= 12)
      return $sformatf("flow bank %0d", index - 5);
    return $sformatf("coefficient bank %0d", index - 13);
  endfunction

  // fail bits of the macros in each MBIST group
  function automatic logic [14:0] group_macros(int group);
    case (group)
      0:       return 15'b000_0000_1110_0001;
      1:       return 15'b010_0111_0000_0000;
      2:       return 15'b101_1000_0000_0000;
      default: return 15'b000_0000_0001_1110;
    endcase
  endfunction

  // March C- takes ten operations an address in each of two backgrounds
  localparam int MARCH_OPERATIONS = 10;
  localparam int BACKGROUNDS      = 2;

  // entry, exit and the two-cycle STATUS polling that measures a run
  localparam int MBIST_ALLOWANCE = 32;

  // group 3 holds only the 256-word frame-2 banks
  function automatic int group_words(int group);
    return (group == 3) ? 256 : 512;
  endfunction

  function automatic int mbist_cycles(int group);
    return MARCH_OPERATIONS * group_words(group) * BACKGROUNDS;
  endfunction

  function automatic int mbist_wait(int group);
    return mbist_cycles(group) + mbist_cycles(group) / 4;
  endfunction

endpackage

module krill_ofe_tb;

  import ofe_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name   = "workload";
  int    seed        = 1;
  real   clk_period  = 8.695;
  real   tck_period  = 100.0;
  real   tck_offset  = 13.3;
  real   watchdog_us = 6000.0;

  int  errors = 0;
  bit  armed  = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   clk        = 1'b0;
  logic   tck        = 1'b0;
  bit     tck_enable = 1'b1;
  longint cyc        = 0;

  // Edges are placed at absolute multiples of the half period, so the
  // 1 ps rounding of each delay never accumulates into the period.
  initial begin : clk_generator
    longint edge_count;
    edge_count = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      edge_count++;
      #(edge_count * clk_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin : tck_generator
    #(tck_offset);
    forever begin
      if (!tck_enable)
        wait (tck_enable);
      #(tck_period / 2.0);
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
    end
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n         = 1'b1;
  logic [63:0] s_tile_tdata  = '0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic        s_tile_tlast  = 1'b0;
  logic [63:0] m_flow_tdata;
  logic        m_flow_tvalid;
  logic        m_flow_tready = 1'b0;
  logic        m_flow_tlast;
  logic        reg_req       = 1'b0;
  logic        reg_we        = 1'b0;
  logic [7:0]  reg_addr      = '0;
  logic [31:0] reg_wdata     = '0;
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
  logic [7:0]  scan_in       = '0;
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

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (%0.1f ns, cycle %0d)", message, $realtime, cyc);
    if (errors >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own xorshift generator, so a seed gives the same stimulus in every
  // simulator whatever it does to $urandom.
  logic [31:0] prng_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % limit);
  endfunction

  function automatic logic [63:0] random_beat();
    logic [63:0] beat;
    beat[31:0]  = random_word();
    beat[63:32] = random_word();
    return beat;
  endfunction

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  localparam logic [63:0] UNREAD = 64'hDEAD_5EED_DEAD_5EED;

  logic [63:0] tile_memory [0:PAIRS*TILE_BEATS-1];
  logic [63:0] flow_memory [0:PAIRS*FLOW_BEATS-1];
  logic [11:0] alpha_word  [0:0];
  int          pair_alpha  [PAIRS];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string name;
    for (int i = 0; i < PAIRS*TILE_BEATS; i++)
      tile_memory[i] = UNREAD;
    for (int i = 0; i < PAIRS*FLOW_BEATS; i++)
      flow_memory[i] = UNREAD;
    for (int p = 0; p < PAIRS; p++) begin
      name = $sformatf("tests/cases/pair_%02d_tile.hex", p);
      if (!file_exists(name))
        fail($sformatf("missing vector file %s", name));
      else
        $readmemh(name, tile_memory, p*TILE_BEATS, p*TILE_BEATS + TILE_BEATS - 1);
      name = $sformatf("tests/cases/pair_%02d_flow.hex", p);
      if (!file_exists(name))
        fail($sformatf("missing vector file %s", name));
      else
        $readmemh(name, flow_memory, p*FLOW_BEATS, p*FLOW_BEATS + FLOW_BEATS - 1);
      name = $sformatf("tests/cases/pair_%02d_alpha2.hex", p);
      alpha_word[0] = 12'd0;
      if (!file_exists(name))
        fail($sformatf("missing vector file %s", name));
      else
        $readmemh(name, alpha_word);
      pair_alpha[p] = int'(alpha_word[0]);
      if (tile_memory[p*TILE_BEATS + TILE_BEATS - 1] === UNREAD)
        fail($sformatf("pair %02d tile vectors are incomplete", p));
      if (flow_memory[p*FLOW_BEATS + FLOW_BEATS - 1] === UNREAD)
        fail($sformatf("pair %02d flow vectors are incomplete", p));
      if (pair_alpha[p] < 16)
        fail($sformatf("pair %02d alpha2 %0d is below the register's range", p, pair_alpha[p]));
    end
  endtask

  // ==========================================================================
  // Reset state
  // ==========================================================================

  int rst_edges   = 100;
  int reset_epoch = 0;

  // rising clk edges since rst_n rose; the core is operational from the third
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rst_edges <= 0;
    else if (rst_edges < 100)
      rst_edges <= rst_edges + 1;
  end

  function automatic bit core_ready();
    return rst_n && (test_mode || rst_edges >= 3);
  endfunction

  // no port accepts or offers anything until the internal reset is released
  initial begin : reset_port_monitor
    forever begin
      @(negedge clk);
      if (armed && (!rst_n || (!test_mode && rst_edges < 3))) begin
        if (s_tile_tready !== 1'b0)
          fail("s_tile_tready is high while the core is in reset");
        if (m_flow_tvalid !== 1'b0)
          fail("m_flow_tvalid is high while the core is in reset");
        if (reg_ack !== 1'b0)
          fail("reg_ack is high while the core is in reset");
      end
    end
  end

  initial begin : tck_reset_monitor
    forever begin
      @(negedge tck or negedge trst_n);
      #1;
      if (armed && !trst_n && tap_tdo !== 1'b0)
        fail("tap_tdo is high while trst_n is low");
    end
  end

  // ==========================================================================
  // Ramp pairs
  // ==========================================================================

  // Both frames of a ramp pair are constant along one axis and rise along the
  // other, frame 2 darker by RAMP_OFFSET. Warped samples then run past the
  // tile edge, where the residual never closes, so the flow grows at every
  // warp pass and reaches the limit of its range. Kind 0 and 1 ramp in x, 2
  // and 3 in y, and the odd kinds are mirrored.
  localparam int RAMP_KINDS  = 4;
  localparam int RAMP_OFFSET = 200;
  localparam int FLOW_MIN    = -32768;
  localparam int FLOW_MAX    = 32767;

  function automatic logic [7:0] ramp_pixel(int kind, bit second, int x, int y);
    int position;
    int value;
    position = (kind >= 2) ? y : x;
    if (kind % 2 == 1)
      position = ((kind >= 2) ? 31 : 63) - position;
    value = ((kind >= 2) ? 8 : 4) * position;
    if (second)
      value = (value > RAMP_OFFSET) ? value - RAMP_OFFSET : 0;
    return 8'(value);
  endfunction

  // ==========================================================================
  // Tile source
  // ==========================================================================

  localparam int MAX_COMMANDS = 256;

  int     cmd_count = 0;
  int     cmd_pair        [MAX_COMMANDS];
  int     cmd_beats       [MAX_COMMANDS];
  int     cmd_last_at     [MAX_COMMANDS];
  bit     cmd_expect      [MAX_COMMANDS];
  int     cmd_alpha       [MAX_COMMANDS];
  bit     cmd_alpha_done  [MAX_COMMANDS];
  longint cmd_start_at    [MAX_COMMANDS];
  int     cmd_ready_from  [MAX_COMMANDS];
  bit     cmd_started     [MAX_COMMANDS];
  bit     cmd_finished    [MAX_COMMANDS];
  longint cmd_first_cycle [MAX_COMMANDS];
  longint cmd_last_cycle  [MAX_COMMANDS];
  bit     cmd_waited      [MAX_COMMANDS];

  int  src_ptr      = 0;
  int  src_base     = 0;
  int  src_beat     = 0;
  bit  src_busy     = 1'b0;
  bit  src_holding  = 1'b0;
  bit  src_raw      = 1'b0;
  int  src_gap_pct  = 0;
  int  src_gap_left = 0;
  bit  src_pause    = 1'b0;

  function automatic int add_command(int pair, int beats, int last_at, bit expect_flow,
                                     int alpha, longint start_at, int ready_from);
    int index;
    index = cmd_count;
    if (index >= MAX_COMMANDS) begin
      fail("testbench command table is full");
      return MAX_COMMANDS - 1;
    end
    cmd_pair[index]        = pair;
    cmd_beats[index]       = beats;
    cmd_last_at[index]     = last_at;
    cmd_expect[index]      = expect_flow;
    cmd_alpha[index]       = alpha;
    cmd_alpha_done[index]  = 1'b0;
    cmd_start_at[index]    = start_at;
    cmd_ready_from[index]  = ready_from;
    cmd_started[index]     = 1'b0;
    cmd_finished[index]    = 1'b0;
    cmd_first_cycle[index] = -1;
    cmd_last_cycle[index]  = -1;
    cmd_waited[index]      = 1'b0;
    cmd_count++;
    return index;
  endfunction

  // good pair: flow expected, ALPHA2 written for it after the previous command starts
  function automatic int queue_pair(int pair);
    return add_command(pair, TILE_BEATS, TILE_BEATS - 1, 1'b1, pair_alpha[pair], 0, -1);
  endfunction

  // good pair that leaves ALPHA2 to the test
  function automatic int queue_pair_manual(int pair, longint start_at);
    return add_command(pair, TILE_BEATS, TILE_BEATS - 1, 1'b1, -1, start_at, -1);
  endfunction

  function automatic int queue_short(int beats, longint start_at);
    return add_command(-1, beats, beats - 1, 1'b0, -1, start_at, -1);
  endfunction

  // long pair: every beat after the 512th is dropped at one a cycle
  function automatic int queue_long(int extra);
    return add_command(-1, TILE_BEATS + extra, TILE_BEATS + extra - 1, 1'b0, -1, 0, TILE_BEATS);
  endfunction

  function automatic logic [63:0] beat_data(int index, int beat);
    logic [63:0] data;
    if (cmd_pair[index] < 0)
      return random_beat();
    if (cmd_pair[index] >= PAIRS) begin
      for (int i = 0; i < 8; i++)
        data[8*i +: 8] = ramp_pixel(cmd_pair[index] - PAIRS, beat >= TILE_BEATS / 2,
                                    8 * (beat % 8) + i, (beat % (TILE_BEATS / 2)) / 8);
      return data;
    end
    return tile_memory[cmd_pair[index]*TILE_BEATS + beat];
  endfunction

  function automatic void accept_beat(bit waited);
    if (src_beat == 0) begin
      cmd_started[src_ptr]     = 1'b1;
      cmd_first_cycle[src_ptr] = cyc;
      cmd_waited[src_ptr]      = waited;
    end
    cmd_last_cycle[src_ptr] = cyc;
    src_beat++;
    if (src_beat == cmd_beats[src_ptr]) begin
      cmd_finished[src_ptr] = 1'b1;
      if (cmd_expect[src_ptr])
        expect_flow(cmd_pair[src_ptr], src_ptr);
      src_busy = 1'b0;
      src_ptr++;
    end
  endfunction

  initial begin : tile_source
    logic [31:0] word;
    logic        ready;
    forever begin
      @(negedge clk);
      ready = s_tile_tready;
      if (src_raw) begin
        word          = random_word();
        s_tile_tvalid = word[0];
        s_tile_tlast  = word[1] & word[2] & word[3];
        s_tile_tdata  = random_beat();
        continue;
      end

      // present a new beat only after the last one was taken
      if (!src_holding) begin
        s_tile_tvalid = 1'b0;
        s_tile_tlast  = 1'b0;
        if (!src_busy && src_ptr < cmd_count && cyc >= cmd_start_at[src_ptr]
            && (cmd_alpha[src_ptr] < 0 || cmd_alpha_done[src_ptr])) begin
          src_busy = 1'b1;
          src_beat = 0;
        end
        if (src_busy && !src_pause) begin
          if (src_gap_left > 0)
            src_gap_left--;
          else if (src_gap_pct > 0 && random_below(100) < src_gap_pct) begin
            src_gap_left = random_below(6);
          end else begin
            s_tile_tvalid = 1'b1;
            s_tile_tdata  = beat_data(src_ptr, src_beat);
            s_tile_tlast  = (src_beat == cmd_last_at[src_ptr]);
          end
        end
      end

      if (armed && src_busy && s_tile_tvalid && cmd_ready_from[src_ptr] >= 0
          && src_beat >= cmd_ready_from[src_ptr] && ready !== 1'b1)
        fail($sformatf("s_tile_tready low at beat %0d of a long pair being discarded", src_beat + 1));

      // a beat taken in the cycle tready rises had been waiting for it
      if (s_tile_tvalid && ready === 1'b1 && rst_n)
        accept_beat(src_holding);
      src_holding = s_tile_tvalid && ready !== 1'b1;
    end
  end

  // ==========================================================================
  // Flow sink and checker
  // ==========================================================================

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;
  localparam int SINK_RAW    = 3;

  int          sink_mode      = SINK_READY;
  int          sink_gap_pct   = 0;
  int          sink_gap_left  = 0;
  bit          sink_stalled   = 1'b0;
  logic [63:0] sink_last_data = '0;
  logic        sink_last_last = 1'b0;
  int          sink_epoch     = 0;

  int     exp_pair [$];
  int     exp_cmd  [$];
  int     sink_beat              = 0;
  int     pair_mismatches        = 0;
  int     flow_done              = 0;
  int     flow_done_since_reset  = 0;
  longint flow_first_cycle [MAX_COMMANDS];
  longint flow_last_cycle  [MAX_COMMANDS];
  int     flow_cmd         [MAX_COMMANDS];

  function automatic void expect_flow(int pair, int index);
    exp_pair.push_back(pair);
    exp_cmd.push_back(index);
  endfunction

  function automatic string flow_text(logic [63:0] word);
    return $sformatf("(u %0d v %0d | u %0d v %0d)", $signed(word[15:0]), $signed(word[31:16]),
                     $signed(word[47:32]), $signed(word[63:48]));
  endfunction

  logic [63:0] ramp_flow [FLOW_BEATS];

  // The flow of a ramp pair follows from symmetry: the cross component is
  // zero, and the flow is the same at every pixel of a line across the ramp.
  // Along the ramp the reference model gives a flow that never falls and
  // ends at the limit of its range (FLOW_MAX, or FLOW_MIN when mirrored).
  function automatic void check_ramp_flow(int kind);
    int  along [64];
    int  value;
    int  other;
    int  x;
    int  y;
    int  position;
    int  length;
    int  faults;
    bit  vertical;
    vertical = kind >= 2;
    length   = vertical ? 32 : 64;
    faults   = 0;
    for (int beat = 0; beat < FLOW_BEATS; beat++)
      for (int half = 0; half < 2; half++) begin
        value    = vertical ? int'($signed(ramp_flow[beat][32*half + 16 +: 16]))
                            : int'($signed(ramp_flow[beat][32*half +: 16]));
        other    = vertical ? int'($signed(ramp_flow[beat][32*half +: 16]))
                            : int'($signed(ramp_flow[beat][32*half + 16 +: 16]));
        x        = beat % 64;
        y        = 2 * (beat / 64) + half;
        position = vertical ? y : x;
        if (other != 0)
          faults++;
        if (vertical ? x == 0 : y == 0)
          along[position] = value;
        else if (value != along[position])
          faults++;
      end
    for (int p = 1; p < length; p++)
      if (along[p] < along[p - 1])
        faults++;
    if (kind % 2 == 0 ? along[length - 1] != FLOW_MAX : along[0] != FLOW_MIN)
      faults++;
    if (faults > 0)
      fail($sformatf("ramp %0d: %0d flow values break the ramp's symmetry, order or limit (%0d to %0d)", kind,
                     faults, along[0], along[length - 1]));
    else
      $display("ramp %0d: flow symmetric, ordered and at its limit (%0d to %0d)", kind, along[0],
               along[length - 1]);
  endfunction

  function automatic void consume_flow(logic [63:0] data, logic last);
    int          pair;
    logic [63:0] expected;
    if (exp_pair.size() == 0) begin
      fail($sformatf("flow beat %016h with no good pair outstanding", data));
      return;
    end
    pair = exp_pair[0];
    if (sink_beat == 0)
      flow_first_cycle[flow_done] = cyc;
    if (pair >= PAIRS)
      ramp_flow[sink_beat] = data;
    expected = (pair >= PAIRS) ? data : flow_memory[pair*FLOW_BEATS + sink_beat];
    if (data !== expected) begin
      pair_mismatches++;
      if (pair_mismatches <= 4)
        $display("  pair %02d beat %0d (x %0d, rows %0d and %0d): got %s, model %s", pair, sink_beat,
                 sink_beat % 64, 2*(sink_beat / 64), 2*(sink_beat / 64) + 1,
                 flow_text(data), flow_text(expected));
    end
    if (last !== (sink_beat == FLOW_BEATS - 1))
      fail($sformatf("pair %02d: m_flow_tlast is %b on beat %0d", pair, last, sink_beat + 1));
    sink_beat++;
    if (sink_beat == FLOW_BEATS) begin
      if (pair >= PAIRS)
        check_ramp_flow(pair - PAIRS);
      else if (pair_mismatches > 0)
        fail($sformatf("pair %02d: %0d of 1024 flow beats differ from the model", pair, pair_mismatches));
      else
        $display("pair %02d: flow equals the model (cycles %0d to %0d)", pair, flow_first_cycle[flow_done], cyc);
      flow_last_cycle[flow_done] = cyc;
      flow_cmd[flow_done]        = exp_cmd[0];
      flow_done++;
      flow_done_since_reset++;
      void'(exp_pair.pop_front());
      void'(exp_cmd.pop_front());
      sink_beat       = 0;
      pair_mismatches = 0;
    end
  endfunction

  initial begin : flow_sink
    logic        valid;
    logic [63:0] data;
    logic        last;
    forever begin
      @(negedge clk);
      valid = m_flow_tvalid;
      data  = m_flow_tdata;
      last  = m_flow_tlast;

      // AXI4-Stream: a stalled beat stays as it is until taken
      if (armed && sink_stalled && sink_epoch == reset_epoch && rst_n) begin
        if (valid !== 1'b1)
          fail("m_flow_tvalid fell before its beat was taken");
        else if (data !== sink_last_data || last !== sink_last_last)
          fail("m_flow_tdata or m_flow_tlast changed while the beat was stalled");
      end

      case (sink_mode)
        SINK_READY:
          m_flow_tready = 1'b1;
        SINK_RANDOM: begin
          if (sink_gap_left > 0) begin
            sink_gap_left--;
            m_flow_tready = 1'b0;
          end else if (random_below(100) < sink_gap_pct) begin
            sink_gap_left = random_below(8);
            m_flow_tready = 1'b0;
          end else
            m_flow_tready = 1'b1;
        end
        SINK_HOLD:
          m_flow_tready = 1'b0;
        default:
          m_flow_tready = random_word() > 32'h8000_0000;
      endcase

      sink_stalled   = valid === 1'b1 && !m_flow_tready;
      sink_last_data = data;
      sink_last_last = last;
      sink_epoch     = reset_epoch;
      if (armed && rst_n && valid === 1'b1 && m_flow_tready)
        consume_flow(data, last);
    end
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  localparam int REG_IDLE  = 0;
  localparam int REG_WAIT  = 1;
  localparam int REG_ACKED = 2;

  int          reg_state        = REG_IDLE;
  bit          reg_raw          = 1'b0;
  bit          reg_lock         = 1'b0;
  bit          rq_valid         = 1'b0;
  bit          rq_we            = 1'b0;
  logic [7:0]  rq_addr          = '0;
  logic [31:0] rq_wdata         = '0;
  longint      rq_at            = 0;
  int          rq_latency_check = 1;
  bit          rq_drop_in_ack   = 1'b0;
  bit          rq_done          = 1'b0;
  bit          rq_aborted       = 1'b0;
  logic [31:0] rq_rdata         = '0;
  int          rq_latency       = 0;
  longint      rq_present_cycle = 0;
  longint      rq_ack_cycle     = 0;

  function automatic void present_request();
    if (rq_valid && !rq_done && cyc >= rq_at) begin
      reg_req          = 1'b1;
      reg_we           = rq_we;
      reg_addr         = rq_addr;
      reg_wdata        = rq_wdata;
      rq_latency       = 0;
      rq_present_cycle = cyc;
      reg_state        = REG_WAIT;
      if (rq_latency_check < 0)
        rq_latency_check = (rst_edges < 3 && !test_mode) ? 3 - rst_edges : 1;
    end
  endfunction

  initial begin : register_driver
    logic [31:0] word;
    forever begin
      @(negedge clk);
      if (reg_raw) begin
        word      = random_word();
        reg_req   = word[0];
        reg_we    = word[1];
        reg_addr  = word[15:8] & 8'h3F;
        reg_wdata = random_word();
        continue;
      end
      case (reg_state)
        REG_IDLE: begin
          if (armed && core_ready() && reg_ack === 1'b1)
            fail("reg_ack without a request");
          present_request();
        end
        REG_WAIT: begin
          rq_latency++;
          if (reg_ack === 1'b1) begin
            rq_rdata     = reg_rdata;
            rq_ack_cycle = cyc;
            if (rq_latency_check > 0 && rq_latency != rq_latency_check)
              fail($sformatf("reg_ack for address %02h came %0d cycles after the request, not %0d",
                             rq_addr, rq_latency, rq_latency_check));
            if (rq_drop_in_ack)
              reg_req = 1'b0;
            rq_valid  = 1'b0;
            rq_done   = 1'b1;
            reg_state = REG_ACKED;
          end else if (rq_latency > 40) begin
            fail($sformatf("no reg_ack for address %02h", rq_addr));
            reg_req    = 1'b0;
            rq_valid   = 1'b0;
            rq_aborted = 1'b1;
            rq_done    = 1'b1;
            reg_state  = REG_IDLE;
          end
        end
        default: begin
          if (armed && reg_ack === 1'b1)
            fail("reg_ack high for two cycles");
          reg_req   = 1'b0;
          reg_state = REG_IDLE;
          present_request();
        end
      endcase
    end
  end

  // Consecutive calls present their requests back to back: the next request
  // is posted in the ack cycle and driven in the cycle after it.
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok,
                            input longint at = 0, input int latency = 1);
    while (reg_lock)
      @(reg_lock);
    reg_lock         = 1'b1;
    rq_we            = we;
    rq_addr          = addr;
    rq_wdata         = wdata;
    rq_at            = at;
    rq_latency_check = latency;
    rq_aborted       = 1'b0;
    rq_done          = 1'b0;
    rq_valid         = 1'b1;
    wait (rq_done);
    rdata    = rq_rdata;
    ok       = !rq_aborted;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          ok;
    reg_access(1'b1, addr, data, unused, ok);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit ok;
    reg_access(1'b0, addr, 32'h0, data, ok);
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic reg_check_bits(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                                input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, addr, data,
                     expected, mask));
  endtask

  // ==========================================================================
  // ALPHA2 for queued pairs
  // ==========================================================================

  // A queued good pair gets its ALPHA2 written once the command before it has
  // started, because a pair samples ALPHA2 when its own first beat is taken.
  initial begin : alpha_writer
    logic [31:0] unused;
    bit          ok;
    int          index;
    forever begin
      @(negedge clk);
      if (!armed || src_raw || !core_ready())
        continue;
      index = src_ptr;
      if (index < cmd_count && cmd_started[index])
        index++;
      if (index < cmd_count && cmd_alpha[index] >= 0 && !cmd_alpha_done[index]
          && (index == src_base || cmd_started[index - 1])) begin
        reg_access(1'b1, ADDR_ALPHA2, cmd_alpha[index], unused, ok);
        if (ok)
          cmd_alpha_done[index] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Test data register driver
  // ==========================================================================

  logic [19:0] tdr_control     = '0;
  real         tdr_update_time = 0.0;
  bit          tap_raw         = 1'b0;

  task automatic tdr_scan(input logic [19:0] shift_in, input bit capture, input bit update,
                          output logic [19:0] shifted_out);
    @(negedge tck);
    tap_sel = 1'b1;
    if (capture) begin
      tap_capture = 1'b1;
      @(negedge tck);
      tap_capture = 1'b0;
    end
    tap_shift = 1'b1;
    for (int i = 0; i < TDR_BITS; i++) begin
      shifted_out[i] = tap_tdo;
      tap_tdi        = shift_in[i];
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_tdi   = 1'b0;
    if (update) begin
      tap_update = 1'b1;
      @(posedge tck);
      tdr_update_time = $realtime;
      @(negedge tck);
      tap_update = 1'b0;
    end
    tap_sel = 1'b0;
  endtask

  // capture and shift without update, so run and group stay as they are
  task automatic tdr_read(output logic [19:0] status);
    tdr_scan(tdr_control, 1'b1, 1'b0, status);
  endtask

  task automatic tdr_set(input bit run, input int group);
    logic [19:0] unused;
    tdr_control = {17'd0, 2'(group), run};
    tdr_scan(tdr_control, 1'b0, 1'b1, unused);
  endtask

  task automatic tck_wait(input int periods);
    repeat (periods)
      @(negedge tck);
  endtask

  // run kept low for more than four tck periods before every start
  task automatic tdr_start(input int group);
    if (tdr_control[0]) begin
      tdr_set(1'b0, group);
      tck_wait(5);
    end
    tdr_set(1'b1, group);
  endtask

  task automatic tdr_stop();
    tdr_set(1'b0, int'(tdr_control[2:1]));
    tck_wait(5);
  endtask

  function automatic string tdr_text(logic [19:0] status);
    return $sformatf("done %b refused %b group %0d fail %015b", status[0], status[18], status[2:1],
                     status[17:3]);
  endfunction

  function automatic void check_mbist_result(logic [19:0] status, int group, bit refused, string what);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: TDR shows no done (%s)", what, tdr_text(status)));
    if (status[19] !== 1'b0)
      fail($sformatf("%s: TDR bit 19 is set", what));
    if (refused) begin
      if (status[18] !== 1'b1)
        fail($sformatf("%s: run was not refused (%s)", what, tdr_text(status)));
      if (status[17:3] !== 15'd0)
        fail($sformatf("%s: refused run shows fail bits (%s)", what, tdr_text(status)));
    end else begin
      if (status[18] !== 1'b0)
        fail($sformatf("%s: run was refused (%s)", what, tdr_text(status)));
      if (status[2:1] !== 2'(group))
        fail($sformatf("%s: TDR shows tested group %0d, expected %0d", what, status[2:1], group));
      for (int i = 0; i < MACROS; i++) begin
        if (status[3 + i] !== 1'b0) begin
          $display("MBIST fail: %s", macro_name(i));
          fail($sformatf("%s: memory BIST failed on %s", what, macro_name(i)));
        end
      end
    end
  endfunction

  // poll the TDR until done, with run kept high
  task automatic tdr_wait_done(input int max_polls, output logic [19:0] status, input string what);
    for (int i = 0; i < max_polls; i++) begin
      tdr_read(status);
      if (status[0] === 1'b1)
        return;
    end
    fail($sformatf("%s: TDR shows no done after %0d polls", what, max_polls));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_flow(input int count, input int limit, input string what);
    longint start;
    start = cyc;
    while (flow_done < count) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: %0d of %0d flow pairs after %0d cycles", what, flow_done, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_started(input int index, input int limit, input string what);
    longint start;
    start = cyc;
    while (!cmd_started[index]) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: first beat not accepted after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_finished(input int index, input int limit, input string what);
    longint start;
    start = cyc;
    while (!cmd_finished[index]) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: last beat not accepted after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_beat(input int index, input int beat, input int limit, input string what);
    longint start;
    start = cyc;
    while (!cmd_finished[index] && !(src_ptr == index && src_busy && src_beat >= beat)) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: beat %0d not reached after %0d cycles", what, beat, limit));
        return;
      end
    end
  endtask

  task automatic wait_flow_beat(input int pair_count, input int beat, input int limit, input string what);
    longint start;
    start = cyc;
    while (!(flow_done > pair_count || (flow_done == pair_count && sink_beat >= beat))) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: flow beat %0d not reached after %0d cycles", what, beat, limit));
        return;
      end
    end
  endtask

  task automatic wait_quiet(input int count);
    cycles(count);
    if (exp_pair.size() != 0)
      fail($sformatf("%0d good pairs produced no flow", exp_pair.size()));
  endtask

  bit held_pair = 1'b0;

  // Everything in flight is dropped at a core reset. With keep_source the
  // source carries on with the pair it was sending.
  function automatic void core_flush(bit keep_source);
    exp_pair.delete();
    exp_cmd.delete();
    sink_beat             = 0;
    pair_mismatches       = 0;
    flow_done_since_reset = 0;
    src_pause             = 1'b0;
    held_pair             = 1'b0;
    if (keep_source) begin
      if (src_busy) begin
        cmd_expect[src_ptr] = 1'b0;
        src_base            = src_ptr + 1;
      end else
        src_base = src_ptr;
    end else begin
      src_ptr       = cmd_count;
      src_base      = cmd_count;
      src_busy      = 1'b0;
      src_holding   = 1'b0;
      src_gap_left  = 0;
      s_tile_tvalid = 1'b0;
      s_tile_tlast  = 1'b0;
    end
    for (int i = src_base; i < cmd_count; i++)
      cmd_alpha_done[i] = 1'b0;
    if (reg_state != REG_IDLE || rq_valid) begin
      reg_req   = 1'b0;
      reg_state = REG_IDLE;
      if (rq_valid) begin
        rq_valid   = 1'b0;
        rq_aborted = 1'b1;
        rq_done    = 1'b1;
      end
    end
  endfunction

  // place an event a quarter period after a rising clk edge
  task automatic after_posedge();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic core_reset(input real low_ns, input bit keep_source);
    rst_n = 1'b0;
    reset_epoch++;
    core_flush(keep_source);
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // A register access is offered in the first cycle after rst_n rises. It
  // must be taken at the third rising edge, when the core leaves reset.
  task automatic reset_probe(input string what);
    logic [31:0] data;
    bit          ok;
    reg_access(1'b0, ADDR_ID, 32'h0, data, ok, 0, -1);
    if (!ok || data !== ID_VALUE)
      fail($sformatf("%s: first access after reset read %08h", what, data));
  endtask

  // Core reset of the minimum length, a quarter period after a rising edge.
  // The next good pair is queued while rst_n is low, so its first beat is
  // offered during the reset and in the first cycle after it; the first
  // access after the reset writes that pair's ALPHA2 and must be taken at
  // the third rising edge.
  task automatic reset_and_probe(input bit keep_source, input int next_pair, input bit with_trst,
                                 input string what);
    logic [31:0] unused;
    bit          ok;
    int          index;
    after_posedge();
    rst_n = 1'b0;
    reset_epoch++;
    core_flush(keep_source);
    armed = 1'b1;
    if (with_trst)
      fork
        tck_reset(tck_period);
      join_none
    if (next_pair >= 0)
      index = queue_pair_manual(next_pair, 0);
    #(4.0 * clk_period);
    rst_n = 1'b1;
    if (next_pair >= 0) begin
      reg_access(1'b1, ADDR_ALPHA2, pair_alpha[next_pair], unused, ok, 0, -1);
      if (!ok)
        fail($sformatf("%s: first access after reset was not taken", what));
      enable_input();
      reg_check(ADDR_ALPHA2, pair_alpha[next_pair], what);
    end else
      reset_probe(what);
  endtask

  task automatic check_counters_zero(input string what);
    reg_check(ADDR_ERRORS, 32'h0, what);
    reg_check(ADDR_TILE_COUNT, 32'h0, what);
    reg_check(ADDR_PAIR_CYCLES, 32'h0, what);
    reg_check(ADDR_LOAD_CYCLES, 32'h0, what);
    reg_check(ADDR_WARP_CYCLES, 32'h0, what);
    reg_check(ADDR_SWEEP_CYCLES, 32'h0, what);
    reg_check(ADDR_OUTPUT_CYCLES, 32'h0, what);
  endtask

  task automatic tck_reset(input real low_ns);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
  endtask

  task automatic power_up_reset();
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    reset_epoch++;
    core_flush(1'b0);
    #1;
    armed = 1'b1;
    #(2.0 * tck_period);
    trst_n = 1'b1;
    after_posedge();
    rst_n = 1'b1;
    cycles(4);
  endtask

  task automatic enable_input();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // counters of the last completed pair against the bench's own timing
  int last_pair_cycles;
  int last_load_cycles;
  int last_pyramid_cycles;
  int last_warp_cycles;
  int last_sweep_cycles;
  int last_output_cycles;

  task automatic check_counters(input int done_index, input bit budget, input string what);
    logic [31:0] value;
    int          index;
    longint      span;
    index = flow_cmd[done_index];

    // the specification gives the counters no update latency, so allow a few cycles
    cycles(8);
    reg_check(ADDR_TILE_COUNT, flow_done_since_reset, what);

    reg_read(ADDR_PAIR_CYCLES, value);
    last_pair_cycles = int'(value);
    span = flow_last_cycle[done_index] - cmd_first_cycle[index] + 1;
    if (longint'(value) != span)
      fail($sformatf("%s: PAIR_CYCLES %0d, bench counts %0d", what, value, span));

    reg_read(ADDR_LOAD_CYCLES, value);
    last_load_cycles    = int'(value[15:0]);
    last_pyramid_cycles = int'(value[31:16]);
    if (last_pyramid_cycles == 0 || last_load_cycles < TILE_BEATS)
      fail($sformatf("%s: LOAD_CYCLES %08h is below the work of a load", what, value));

    reg_read(ADDR_WARP_CYCLES, value);
    last_warp_cycles = int'(value);
    if (last_warp_cycles < WARP_FLOOR || last_warp_cycles > WARP_CEILING)
      fail($sformatf("%s: WARP_CYCLES %0d outside %0d to %0d", what, value, WARP_FLOOR, WARP_CEILING));

    reg_read(ADDR_SWEEP_CYCLES, value);
    last_sweep_cycles = int'(value);
    if (last_sweep_cycles < SWEEP_FLOOR || last_sweep_cycles > SWEEP_CEILING)
      fail($sformatf("%s: SWEEP_CYCLES %0d outside %0d to %0d", what, value, SWEEP_FLOOR, SWEEP_CEILING));

    reg_read(ADDR_OUTPUT_CYCLES, value);
    last_output_cycles = int'(value);
    span = flow_last_cycle[done_index] - flow_first_cycle[done_index] + 1;
    if (longint'(value) < span)
      fail($sformatf("%s: OUTPUT_CYCLES %0d is shorter than the flow stream (%0d)", what, value, span));

    $display("%s: PAIR %0d, load %0d, pyramid %0d, warp %0d, sweep %0d, output %0d", what, last_pair_cycles,
             last_load_cycles, last_pyramid_cycles, last_warp_cycles, last_sweep_cycles, last_output_cycles);
    if (budget) begin
      if (last_load_cycles > LOAD_CEILING)
        fail($sformatf("%s: load takes %0d cycles, budget %0d", what, last_load_cycles, LOAD_CEILING));
      if (last_pyramid_cycles > PYRAMID_CEILING)
        fail($sformatf("%s: pyramid takes %0d cycles, budget %0d", what, last_pyramid_cycles, PYRAMID_CEILING));
      if (last_output_cycles > OUTPUT_CEILING)
        fail($sformatf("%s: output takes %0d cycles, budget %0d", what, last_output_cycles, OUTPUT_CEILING));
    end
  endtask

  // ==========================================================================
  // workload: sustained tile pairs, throughput and power window
  // ==========================================================================

  // a clk cycle starts at the rising edge that sets cyc to its number
  function automatic real cycle_start_ns(longint cycle);
    return (2.0 * cycle - 1.0) * clk_period / 2.0;
  endfunction

  task automatic test_workload();
    localparam int COUNT = 5;
    int     workload_pairs [COUNT];
    int     first_index;
    int     interval;
    int     tile_cycles;
    int     pair_cycles_first;
    int     load_max;
    int     pyramid_max;
    int     warp_max;
    int     sweep_max;
    int     output_max;
    int     window_pair;
    int     window_next;
    int     window_warp_cycles;
    int     window_output_cycles;
    int     level0_warp;
    longint sweeps_from;
    longint sweeps_to;
    longint warp_from;
    longint warp_to;

    // alpha2 changes from pair to pair: 256, 16, 256, 4095, 256
    workload_pairs = '{0, 5, 1, 7, 3};
    power_up_reset();
    src_gap_pct = 0;
    sink_mode   = SINK_READY;
    first_index = cmd_count;
    for (int i = 0; i < COUNT; i++)
      void'(queue_pair(workload_pairs[i]));
    wait (cmd_alpha_done[first_index]);
    enable_input();

    tile_cycles          = 0;
    pair_cycles_first    = 0;
    load_max             = 0;
    pyramid_max          = 0;
    warp_max             = 0;
    sweep_max            = 0;
    output_max           = 0;
    window_pair          = COUNT - 2;
    window_warp_cycles   = 0;
    window_output_cycles = 0;

    for (int i = 0; i < COUNT; i++) begin
      wait_flow(i + 1, PAIR_WAIT, $sformatf("workload pair %0d", i));
      if (flow_done < i + 1)
        return;
      check_counters(i, 1'b1, $sformatf("workload pair %0d", i));
      if (i == 0) begin
        pair_cycles_first = last_pair_cycles;
        if (last_pair_cycles > PAIR_CEILING)
          fail($sformatf("first pair takes %0d cycles, limit %0d", last_pair_cycles, PAIR_CEILING));
      end else begin
        interval = int'(flow_last_cycle[i] - flow_last_cycle[i - 1]);
        if (interval > tile_cycles)
          tile_cycles = interval;
        $display("workload: pair %0d ends %0d cycles after pair %0d", i, interval, i - 1);
      end
      if (i == window_pair) begin
        window_warp_cycles   = last_warp_cycles;
        window_output_cycles = last_output_cycles;
      end
      load_max    = last_load_cycles    > load_max    ? last_load_cycles    : load_max;
      pyramid_max = last_pyramid_cycles > pyramid_max ? last_pyramid_cycles : pyramid_max;
      warp_max    = last_warp_cycles    > warp_max    ? last_warp_cycles    : warp_max;
      sweep_max   = last_sweep_cycles   > sweep_max   ? last_sweep_cycles   : sweep_max;
      output_max  = last_output_cycles  > output_max  ? last_output_cycles  : output_max;
    end
    if (tile_cycles == 0 || tile_cycles > PAIR_CEILING)
      fail($sformatf("tile_cycles %0d, limit %0d", tile_cycles, PAIR_CEILING));

    // Power windows, both in the pair before the last, whose finest-level
    // sweeps overlap the next pair's load and pyramid. The frame banks are
    // released when its second level-0 warp pass ends, so the next pair's
    // first beat, waiting at s_tile_tready, is taken in its first sweep
    // cycle. The sweeps end where its output starts, OUTPUT_CYCLES before
    // its last flow beat.
    window_next = flow_cmd[window_pair] + 1;
    sweeps_from = cmd_first_cycle[window_next];
    sweeps_to   = flow_last_cycle[window_pair] - window_output_cycles + 1;
    $display("workload: level-0 sweeps of pair %0d from cycle %0d to %0d, %0d cycles", window_pair, sweeps_from,
             sweeps_to, sweeps_to - sweeps_from);
    if (!cmd_waited[window_next])
      fail("the first beat after the window pair's warp passes did not wait for s_tile_tready");
    if (sweeps_from <= flow_last_cycle[window_pair - 1] || sweeps_to > flow_first_cycle[window_pair])
      fail($sformatf("sweep window %0d to %0d lies outside pair %0d's processing", sweeps_from, sweeps_to,
                     window_pair));
    if (sweeps_to - sweeps_from < 4 * LEVEL0_SWEEP_FLOOR || sweeps_to - sweeps_from > 4 * LEVEL0_SWEEP_CEILING)
      fail($sformatf("sweep window of %0d cycles, four level-0 sweeps take %0d to %0d", sweeps_to - sweeps_from,
                     4 * LEVEL0_SWEEP_FLOOR, 4 * LEVEL0_SWEEP_CEILING));

    // The warp window is the second level-0 warp pass, which ends in the
    // cycle before the first sweep's start cycle. Its length is the level's
    // pixels plus the mean fill of the pair's six warp passes.
    level0_warp = LEVEL0_WARP_FLOOR + (window_warp_cycles - WARP_FLOOR) / WARP_PASSES;
    warp_to     = sweeps_from - 1;
    warp_from   = warp_to - level0_warp;
    $display("workload: second level-0 warp pass of pair %0d from cycle %0d to %0d, %0d cycles", window_pair,
             warp_from, warp_to, level0_warp);
    if (level0_warp < LEVEL0_WARP_FLOOR || level0_warp > LEVEL0_WARP_CEILING)
      fail($sformatf("level-0 warp pass of %0d cycles, budget %0d to %0d", level0_warp, LEVEL0_WARP_FLOOR,
                     LEVEL0_WARP_CEILING));

    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE peak_from_ns %0d", longint'($ceil(cycle_start_ns(sweeps_from))));
    $display("FIGURE peak_to_ns %0d", longint'($floor(cycle_start_ns(sweeps_to))));
    $display("FIGURE warp_from_ns %0d", longint'($ceil(cycle_start_ns(warp_from))));
    $display("FIGURE warp_to_ns %0d", longint'($floor(cycle_start_ns(warp_to))));
    $display("FIGURE pair_cycles %0d", pair_cycles_first);
    $display("FIGURE load_cycles %0d", load_max);
    $display("FIGURE pyramid_cycles %0d", pyramid_max);
    $display("FIGURE warp_cycles %0d", warp_max);
    $display("FIGURE sweep_cycles %0d", sweep_max);
    $display("FIGURE output_cycles %0d", output_max);
    wait_quiet(100);
  endtask

  // ==========================================================================
  // stalls: random gaps on both streams
  // ==========================================================================

  task automatic test_stalls();
    int          first;
    int          second;
    int          blocked;
    logic [31:0] status;

    power_up_reset();
    src_gap_pct  = 15 + 10 * (seed % 4);
    sink_gap_pct = 20 + 15 * (seed % 3);
    sink_mode    = SINK_RANDOM;
    $display("stalls: seed %0d, source gaps %0d%%, sink gaps %0d%%", seed, src_gap_pct, sink_gap_pct);

    first   = queue_pair(seed % PAIRS);
    second  = queue_pair((seed + 3) % PAIRS);
    blocked = queue_short(24, 0);
    wait (cmd_alpha_done[first]);
    enable_input();

    // stall the first pair's output long enough for the second to wait loaded
    wait_flow_beat(0, 300, PAIR_WAIT, "stalls first pair");
    sink_mode = SINK_HOLD;
    wait_finished(second, PAIR_WAIT, "stalls second pair");
    cycles(800);
    reg_read(ADDR_STATUS, status);
    if (status[3:0] !== 4'b1010)
      fail($sformatf("STATUS %08h with one pair waiting for the back and output stalled", status));
    if (cmd_started[blocked] || s_tile_tready !== 1'b0)
      fail("a tile beat was accepted while a loaded pair was waiting");
    sink_mode = SINK_RANDOM;

    wait_flow(2, TWO_PAIR_WAIT, "stalls");
    check_counters(1, 1'b0, "stalls");
    wait_finished(blocked, PAIR_WAIT, "short pair after the stalled pairs");
    reg_check(ADDR_ERRORS, ERROR_SHORT, "stalls");
    wait_quiet(200);
    reg_check(ADDR_STATUS, 32'h0, "stalls idle");
  endtask

  // ==========================================================================
  // saturation: ramp pairs that drive the flow to its limits
  // ==========================================================================

  task automatic test_saturation();
    int first_index;

    power_up_reset();
    sink_mode   = SINK_READY;
    first_index = cmd_count;
    for (int kind = 0; kind < RAMP_KINDS; kind++)
      void'(add_command(PAIRS + kind, TILE_BEATS, TILE_BEATS - 1, 1'b1, int'(ALPHA2_RESET), 0, -1));
    wait (cmd_alpha_done[first_index]);
    enable_input();
    for (int kind = 0; kind < RAMP_KINDS; kind++) begin
      wait_flow(kind + 1, PAIR_WAIT, $sformatf("ramp %0d", kind));
      if (flow_done < kind + 1)
        return;
      check_counters(kind, 1'b1, $sformatf("ramp %0d", kind));
    end
    wait_quiet(100);
  endtask

  // ==========================================================================
  // registers: map, access types, W1C collision, ALPHA2 shadow
  // ==========================================================================

  task automatic check_reset_values(input string what);
    reg_check(ADDR_ID, ID_VALUE, what);
    reg_check(ADDR_CTRL, 32'h0, what);
    reg_check(ADDR_ALPHA2, ALPHA2_RESET, what);
    reg_check(ADDR_STATUS, 32'h0, what);
    reg_check(ADDR_ERRORS, 32'h0, what);
    reg_check(ADDR_TILE_COUNT, 32'h0, what);
    reg_check(ADDR_PAIR_CYCLES, 32'h0, what);
    reg_check(ADDR_LOAD_CYCLES, 32'h0, what);
    reg_check(ADDR_WARP_CYCLES, 32'h0, what);
    reg_check(ADDR_SWEEP_CYCLES, 32'h0, what);
    reg_check(ADDR_OUTPUT_CYCLES, 32'h0, what);
  endtask

  task automatic wait_tready(input logic level, input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      if (s_tile_tready === level)
        return;
      @(negedge clk);
    end
    fail($sformatf("%s: s_tile_tready not %b within %0d cycles", what, level, limit));
  endtask

  task automatic check_address_error(input string what);
    reg_check(ADDR_ERRORS, ERROR_ADDRESS, what);
    reg_write(ADDR_ERRORS, ERROR_ADDRESS);
    reg_check(ADDR_ERRORS, 32'h0, {what, ", after clearing"});
  endtask

  task automatic test_register_map();
    logic [31:0] data;
    logic [7:0]  read_only [7];
    logic [7:0]  unmapped  [5];
    int          alpha_in  [9];
    int          alpha_out [9];

    check_reset_values("reset value");
    reg_check(8'h01, ID_VALUE, "byte offset 1");
    reg_check(8'h02, ID_VALUE, "byte offset 2");
    reg_check(8'h07, 32'h0, "byte offset 3 of CTRL");
    reg_check(ADDR_ERRORS, 32'h0, "no error after offset reads");

    // CTRL and the input gate
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'h1, "CTRL after writing all ones");
    wait_tready(1'b1, 8, "ENABLE set with the block idle");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL, 32'h0, "CTRL after clearing ENABLE");
    wait_tready(1'b0, 8, "ENABLE cleared with the block idle");

    // ALPHA2 clamp
    alpha_in  = '{0, 15, 16, 17, 256, 4095, 32'h1000, 32'hFFFF_F005, 32'h1234_5ABC};
    alpha_out = '{16, 16, 16, 17, 256, 4095, 16, 16, 32'hABC};
    for (int i = 0; i < 9; i++) begin
      reg_write(ADDR_ALPHA2, alpha_in[i]);
      reg_check(ADDR_ALPHA2, alpha_out[i], $sformatf("ALPHA2 after writing %08h", alpha_in[i]));
    end

    // read-only registers ignore writes and flag them
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_TILE_COUNT, ADDR_PAIR_CYCLES, ADDR_LOAD_CYCLES,
                  ADDR_WARP_CYCLES, ADDR_SWEEP_CYCLES};
    for (int i = 0; i < 7; i++) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_check(read_only[i], read_only[i] == ADDR_ID ? ID_VALUE : 32'h0,
                $sformatf("read-only register %02h after a write", read_only[i]));
      check_address_error($sformatf("write to read-only register %02h", read_only[i]));
    end
    reg_write(ADDR_OUTPUT_CYCLES, 32'h5A5A_5A5A);
    reg_check(ADDR_OUTPUT_CYCLES, 32'h0, "OUTPUT_CYCLES after a write");
    check_address_error("write to OUTPUT_CYCLES");

    // unmapped addresses
    unmapped = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC};
    for (int i = 0; i < 5; i++) begin
      reg_check(unmapped[i], 32'h0, $sformatf("read of unmapped %02h", unmapped[i]));
      check_address_error($sformatf("read of unmapped %02h", unmapped[i]));
    end
    reg_write(ADDR_ALPHA2, 32'd300);
    reg_write(8'h2C, 32'hFFFF_FFFF);
    reg_write(8'hFC, 32'hFFFF_FFFF);
    check_address_error("write to unmapped addresses");
    reg_check(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    reg_check(ADDR_ALPHA2, 32'd300, "ALPHA2 after unmapped writes");

    // W1C: only ones clear, and only their own bit
    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    reg_check(ADDR_ERRORS, 32'h0, "ERRORS written with all ones while clear");
    reg_read(8'h44, data);
    reg_write(ADDR_ERRORS, 32'hFFFF_FFF7);
    reg_check(ADDR_ERRORS, ERROR_ADDRESS, "ERRORS after clearing other bits");
    reg_write(ADDR_ERRORS, 32'h0);
    reg_check(ADDR_ERRORS, ERROR_ADDRESS, "ERRORS after writing zero");
    reg_write(ADDR_ERRORS, ERROR_ADDRESS);
    reg_check(ADDR_ERRORS, 32'h0, "ERRORS after clearing ADDRESS");

    // requester that drops reg_req in the ack cycle, then back to back again
    rq_drop_in_ack = 1'b1;
    reg_write(ADDR_ALPHA2, 32'd1234);
    reg_check(ADDR_ALPHA2, 32'd1234, "ALPHA2 with reg_req dropped in the ack cycle");
    reg_check(ADDR_ID, ID_VALUE, "ID with reg_req dropped in the ack cycle");
    rq_drop_in_ack = 1'b0;
    cycles(3);
    reg_write(ADDR_ALPHA2, 32'd77);
    reg_check(ADDR_ALPHA2, 32'd77, "read back to back after a write");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // Finds the cycle in which a short pair's error event sets ERRORS.SHORT,
  // relative to its tlast beat, from reads in two phases.
  task automatic measure_short_event(output int event_offset);
    logic [31:0] data;
    bit          ok;
    int          index;
    longint      start;
    longint      predicted_last;
    int          first_set [2];
    for (int phase = 0; phase < 2; phase++) begin
      reg_write(ADDR_ERRORS, 32'hF);
      start          = cyc + 12;
      predicted_last = start + 39;
      index          = queue_short(40, start);
      first_set[phase] = 1000;
      for (longint at = predicted_last - 6 + phase; at < predicted_last + 20; at += 2) begin
        reg_access(1'b0, ADDR_ERRORS, 32'h0, data, ok, at);
        if (rq_present_cycle != at)
          fail("ERRORS read not presented in the planned cycle");
        if (data[0] && first_set[phase] == 1000)
          first_set[phase] = int'(at - predicted_last);
      end
      if (cmd_last_cycle[index] != predicted_last)
        fail($sformatf("short pair tlast taken in cycle %0d, planned %0d", cmd_last_cycle[index], predicted_last));
    end
    if (first_set[0] == 1000 || first_set[1] == 1000)
      fail("ERRORS.SHORT never set by a short pair");
    event_offset = (first_set[0] < first_set[1] ? first_set[0] : first_set[1]) - 1;
    $display("registers: ERRORS.SHORT is set by the edge ending the cycle %0d after tlast", event_offset);
  endtask

  // A clearing write whose ack cycle is the error event's cycle leaves the bit set.
  task automatic test_error_collision();
    logic [31:0] data;
    bit          ok;
    int          event_offset;
    int          index;
    longint      start;
    longint      predicted_last;
    reg_write(ADDR_CTRL, 32'h1);
    wait_tready(1'b1, 8, "collision setup");
    measure_short_event(event_offset);
    for (int shift = -1; shift <= 1; shift++) begin
      reg_write(ADDR_ERRORS, 32'hF);
      start          = cyc + 12;
      predicted_last = start + 39;
      index          = queue_short(40, start);
      reg_access(1'b1, ADDR_ERRORS, ERROR_SHORT, data, ok, predicted_last + event_offset + shift - 1);
      if (rq_ack_cycle != predicted_last + event_offset + shift || cmd_last_cycle[index] != predicted_last)
        fail($sformatf("collision case %0d not constructed (ack cycle %0d, tlast cycle %0d)", shift,
                       rq_ack_cycle, cmd_last_cycle[index]));
      cycles(8);
      reg_check(ADDR_ERRORS, shift <= 0 ? ERROR_SHORT : 32'h0,
                $sformatf("ERRORS after a clearing write %0d cycles from the SHORT event", shift));
    end
    reg_write(ADDR_ERRORS, 32'hF);
  endtask

  // ALPHA2 written during a pair applies from the next pair whose first beat
  // is accepted after the write; a write ending in a first beat's cycle is too late for it.
  task automatic test_alpha2_shadow();
    int          pair_a;
    int          pair_b;
    int          pair_c;
    int          index_a;
    int          index_b;
    int          index_c;
    logic [31:0] data;
    bit          ok;
    longint      ready_cycle;
    int          base_done;

    base_done = flow_done;
    pair_a    = 5;
    pair_b = -1;
    pair_c = -1;
    for (int p = 0; p < PAIRS; p++)
      if (pair_b < 0 && pair_alpha[p] != pair_alpha[pair_a])
        pair_b = p;
    for (int p = 0; p < PAIRS; p++)
      if (pair_c < 0 && pair_b >= 0 && pair_alpha[p] != pair_alpha[pair_a] && pair_alpha[p] != pair_alpha[pair_b])
        pair_c = p;
    if (pair_b < 0 || pair_c < 0) begin
      fail("the vectors hold fewer than three distinct alpha2 values");
      return;
    end
    $display("registers: shadow pairs %02d (alpha2 %0d), %02d (%0d), %02d (%0d)", pair_a, pair_alpha[pair_a],
             pair_b, pair_alpha[pair_b], pair_c, pair_alpha[pair_c]);

    reg_write(ADDR_ALPHA2, pair_alpha[pair_a]);
    reg_write(ADDR_CTRL, 32'h1);
    index_a = queue_pair_manual(pair_a, 0);
    index_b = queue_pair_manual(pair_b, 64'h7FFF_FFFF_FFFF);
    index_c = queue_pair_manual(pair_c, 0);

    wait_started(index_a, 100, "shadow pair A");
    reg_write(ADDR_ALPHA2, pair_alpha[pair_b]);
    wait_beat(index_a, 100, 1000, "shadow pair A load");
    reg_check_bits(ADDR_STATUS, 32'hF, STATUS_LOADING, "STATUS while the first pair loads");
    reg_write(ADDR_ALPHA2, pair_alpha[pair_b]);
    cycles(MID_PROCESSING);
    reg_check_bits(ADDR_STATUS, 32'hF, STATUS_PROCESSING, "STATUS while one pair is processed");

    // B's first beat is accepted in the ack cycle of the write meant for C
    ready_cycle = 0;
    for (int i = 0; i < PAIR_WAIT && ready_cycle == 0; i++) begin
      @(negedge clk);
      if (s_tile_tready === 1'b1)
        ready_cycle = cyc;
    end
    if (ready_cycle == 0) begin
      fail("s_tile_tready never rose for the second pair");
      return;
    end
    cmd_start_at[index_b] = ready_cycle + 3;
    reg_access(1'b1, ADDR_ALPHA2, pair_alpha[pair_c], data, ok, ready_cycle + 2);
    wait_started(index_b, 100, "shadow pair B");
    if (cmd_first_cycle[index_b] != rq_ack_cycle)
      fail($sformatf("pair B first beat in cycle %0d, ALPHA2 ack in cycle %0d", cmd_first_cycle[index_b],
                     rq_ack_cycle));

    // ENABLE cleared mid-pair: B still loads, C waits
    wait_beat(index_b, 50, 1000, "shadow pair B load");
    reg_write(ADDR_CTRL, 32'h0);
    reg_check_bits(ADDR_STATUS, 32'hF, STATUS_LOADING | STATUS_PROCESSING, "STATUS while B loads behind A");
    wait_finished(index_b, 2000, "pair B after ENABLE was cleared");
    wait_flow(base_done + 2, TWO_PAIR_WAIT, "shadow pairs A and B");
    check_counters(flow_done - 1, 1'b0, "shadow pair B");
    cycles(300);
    if (cmd_started[index_c] || s_tile_tready !== 1'b0)
      fail("a pair was accepted with ENABLE clear");
    reg_check(ADDR_STATUS, 32'h0, "STATUS idle with ENABLE clear");
    reg_write(ADDR_CTRL, 32'h1);
    wait_flow(base_done + 3, PAIR_WAIT, "shadow pair C");
    check_counters(flow_done - 1, 1'b0, "shadow pair C");
  endtask

  // The flow output held for more than 2^16 cycles takes PAIR_CYCLES and
  // OUTPUT_CYCLES past 16 bits.
  task automatic test_wide_counters();
    localparam int HOLD = 70000;
    int base_done;
    base_done = flow_done;
    void'(queue_pair(2));
    wait_flow_beat(base_done, 500, PAIR_WAIT, "wide counter pair");
    sink_mode = SINK_HOLD;
    cycles(HOLD);
    sink_mode = SINK_READY;
    wait_flow(base_done + 1, 2000, "wide counter pair");
    if (flow_done <= base_done)
      return;
    check_counters(flow_done - 1, 1'b0, "wide counter pair");
    if (last_pair_cycles < HOLD || last_output_cycles < HOLD)
      fail($sformatf("wide counter pair: PAIR_CYCLES %0d or OUTPUT_CYCLES %0d below the %0d cycles held",
                     last_pair_cycles, last_output_cycles, HOLD));
  endtask

  task automatic test_registers();
    power_up_reset();
    sink_mode = SINK_READY;
    test_register_map();
    test_error_collision();
    test_alpha2_shadow();
    test_wide_counters();
    wait_quiet(100);
    reg_check(ADDR_ERRORS, 32'h0, "registers end");
  endtask

  // ==========================================================================
  // framing: short and long pairs, recovery, reset mid-pair
  // ==========================================================================

  task automatic test_framing();
    int good [6];
    int short_last;
    int long_last;
    int remnant;
    int done_before;

    power_up_reset();
    sink_mode = SINK_READY;
    good[0]   = queue_pair(1);
    void'(queue_short(1, 0));
    void'(queue_short(37, 0));
    void'(queue_short(257, 0));
    short_last = queue_short(511, 0);
    good[1]    = queue_pair(2);
    void'(queue_long(1));
    long_last  = queue_long(40);
    good[2]    = queue_pair(3);
    wait (cmd_alpha_done[good[0]]);
    enable_input();

    wait_finished(short_last, PAIR_WAIT, "short pairs");
    reg_check(ADDR_ERRORS, ERROR_SHORT, "ERRORS after short pairs");
    reg_write(ADDR_ERRORS, ERROR_SHORT);
    wait_finished(long_last, TWO_PAIR_WAIT, "long pairs");
    reg_check(ADDR_ERRORS, ERROR_LONG, "ERRORS after long pairs");
    reg_write(ADDR_ERRORS, ERROR_LONG);
    wait_flow(3, TWO_PAIR_WAIT, "good pairs between bad ones");
    check_counters(2, 1'b0, "framing");
    reg_check(ADDR_ERRORS, 32'h0, "ERRORS after the good pairs");

    // reset mid-pair, then the rest of that pair up to its tlast
    good[3] = queue_pair(4);
    wait_beat(good[3], 200, PAIR_WAIT, "pair before reset");
    reset_and_probe(1'b1, -1, 1'b0, "reset mid-pair");
    good[4] = queue_pair(5);
    enable_input();
    remnant = good[3];
    wait_finished(remnant, 2000, "rest of the pair after reset");
    done_before = flow_done;
    wait_flow(done_before + 1, PAIR_WAIT, "good pair after the remnant");
    check_counters(flow_done - 1, 1'b0, "after reset mid-pair");
    reg_check(ADDR_ERRORS, ERROR_SHORT, "ERRORS after the remnant");
    wait_quiet(200);
  endtask

  // ==========================================================================
  // resets: each reset alone and together, minimum length, random start
  // ==========================================================================

  task automatic random_stimulus(input int clk_cycles);
    logic [31:0] word;
    src_raw   = 1'b1;
    reg_raw   = 1'b1;
    sink_mode = SINK_RAW;
    fork
      cycles(clk_cycles);
      begin
        for (int i = 0; i < clk_cycles / 12; i++) begin
          @(negedge tck);
          word        = random_word();
          tap_sel     = word[0] | word[1];
          tap_capture = word[2] & word[3];
          tap_shift   = word[4];
          tap_update  = word[5] & word[6] & word[7];
          tap_tdi     = word[8];
        end
      end
    join
    src_raw     = 1'b0;
    reg_raw     = 1'b0;
    reg_req     = 1'b0;
    s_tile_tvalid = 1'b0;
    tap_sel     = 1'b0;
    tap_capture = 1'b0;
    tap_shift   = 1'b0;
    tap_update  = 1'b0;
    sink_mode   = SINK_READY;
  endtask

  task automatic test_resets();
    logic [19:0] tdr;
    int          index;
    int          done_before;

    // random start: stimulus before any reset, then both resets at their minimum
    random_stimulus(600);
    reset_and_probe(1'b0, -1, 1'b1, "both resets from a random start");
    #(tck_period);
    check_reset_values("after both resets from a random start");
    tdr_read(tdr);
    if (tdr !== 20'd0)
      fail($sformatf("TDR after trst_n shows %s", tdr_text(tdr)));

    // core reset during a load
    index = queue_pair(0);
    wait (cmd_alpha_done[index]);
    enable_input();
    wait_beat(index, 150, 2000, "pair before reset in load");
    reset_and_probe(1'b0, 1, 1'b0, "reset during load");
    index = cmd_count - 1;
    wait_started(index, 100, "pair after reset in load");

    // core reset during processing
    cycles(MID_PROCESSING);
    reg_check_bits(ADDR_STATUS, 32'hF, STATUS_PROCESSING, "STATUS before reset in processing");
    reset_and_probe(1'b0, 2, 1'b0, "reset during processing");
    wait_flow_beat(flow_done, 300, PAIR_WAIT, "pair before reset in output");

    // core reset during output
    reset_and_probe(1'b0, -1, 1'b0, "reset during output");
    check_counters_zero("after reset during output");
    index = queue_pair(3);
    enable_input();

    // trst_n alone during processing, with capture, shift and update held
    wait_started(index, 200, "pair before trst_n");
    cycles(MID_PROCESSING);
    tdr_control = 20'h1;
    tdr_scan(tdr_control, 1'b0, 1'b0, tdr);
    @(negedge tck);
    #(tck_period / 4.0);
    tap_sel     = 1'b1;
    tap_update  = 1'b1;
    tap_capture = 1'b1;
    tap_shift   = 1'b1;
    tck_reset(tck_period);
    tap_sel     = 1'b0;
    tap_update  = 1'b0;
    tap_capture = 1'b0;
    tap_shift   = 1'b0;
    tdr_control = 20'h0;
    tck_wait(4);
    tdr_read(tdr);
    if (tdr !== 20'd0)
      fail($sformatf("TDR after trst_n with update held shows %s", tdr_text(tdr)));
    reg_check_bits(ADDR_ERRORS, ERROR_MBIST_REFUSED, 32'h0, "ERRORS after trst_n with update held");
    reg_check_bits(ADDR_STATUS, STATUS_MBIST, 32'h0, "STATUS after trst_n with update held");
    done_before = flow_done;
    wait_flow(done_before + 1, PAIR_WAIT, "pair through trst_n");
    check_counters(flow_done - 1, 1'b0, "pair through trst_n");

    // both resets together at their minimum, during a load
    index = queue_pair(4);
    wait_beat(index, 300, PAIR_WAIT, "pair before both resets");
    reset_and_probe(1'b0, 5, 1'b1, "both resets together");
    #(tck_period);
    tdr_read(tdr);
    if (tdr !== 20'd0)
      fail($sformatf("TDR after both resets shows %s", tdr_text(tdr)));
    done_before = flow_done;
    wait_flow(done_before + 1, PAIR_WAIT, "pair after both resets");
    check_counters(flow_done - 1, 1'b0, "pair after both resets");
    wait_quiet(200);
    reg_check(ADDR_STATUS, 32'h0, "resets end");

    // Test mode bypasses the reset synchronizer, so the core works from the
    // first edge and the reset lasts four edges only. It comes with the flow
    // output stalled and its buffer full, and no beat may follow it.
    index = queue_pair(6);
    wait_flow_beat(flow_done, 200, PAIR_WAIT, "pair before the reset in test mode");
    sink_mode = SINK_HOLD;
    cycles(20);
    test_mode = 1'b1;
    reset_and_probe(1'b0, -1, 1'b0, "reset in test mode");
    sink_mode = SINK_READY;
    reg_check(ADDR_ALPHA2, ALPHA2_RESET, "ALPHA2 after reset in test mode");
    wait_quiet(50);
    after_posedge();
    test_mode = 1'b0;
    reset_and_probe(1'b0, -1, 1'b0, "reset after test mode");
  endtask

  // ==========================================================================
  // crossing: resets swept across the run and done synchronizers
  // ==========================================================================

  localparam int NO_RESET   = 0;
  localparam int CORE_RESET = 1;
  localparam int TCK_RESET  = 2;

  // A pair stopped after a few beats keeps the datapath busy for as long as
  // the test needs, so that every memory test request meanwhile is refused.
  task automatic hold_pair(input int pair, input string what);
    int index;
    enable_input();
    index = queue_pair(pair);
    wait_beat(index, 8, 1000, what);
    src_pause = 1'b1;
    held_pair = 1'b1;
    cycles(4);
    reg_check_bits(ADDR_STATUS, 32'hF, STATUS_LOADING, {what, ", STATUS"});
  endtask

  // One refused run (group 3, with a pair held in its load) with a reset
  // asserted at a set time from the update edge, and a capture at a set tck
  // edge after that edge. A done shown at any point must carry the refusal,
  // never a pass.
  task automatic refused_run(input int reset_kind, input real offset_ns, input int capture_edge,
                             input string what, output bit captured_done);
    logic [19:0] tdr;
    logic [19:0] unused;
    logic [31:0] errors_value;
    logic [31:0] status;
    longint      duration;
    bit          reset_before_update;

    if (!held_pair)
      hold_pair(6, {what, ", held pair"});
    reset_before_update = reset_kind == CORE_RESET && offset_ns + 4.0 * clk_period < 0.0;
    tdr_control = {17'd0, 2'd3, 1'b1};
    tdr_scan(tdr_control, 1'b0, 1'b0, unused);
    @(negedge tck);
    tap_sel    = 1'b1;
    tap_update = 1'b1;
    fork
      begin
        if (reset_kind != NO_RESET) begin
          #(tck_period / 2.0 + offset_ns);
          if (reset_kind == TCK_RESET)
            tck_reset(tck_period);
          else begin
            core_reset(4.0 * clk_period, 1'b0);
            if (rst_n)
              reset_probe(what);
          end
        end
      end
      begin
        @(negedge tck);
        tap_update = 1'b0;
        repeat (capture_edge - 1)
          @(negedge tck);
        tap_capture = 1'b1;
        @(negedge tck);
        tap_capture = 1'b0;
        tap_shift   = 1'b1;
        for (int i = 0; i < TDR_BITS; i++) begin
          tdr[i]  = tap_tdo;
          tap_tdi = tdr_control[i];
          @(negedge tck);
        end
        tap_shift = 1'b0;
        tap_sel   = 1'b0;
      end
    join
    // trst_n during the capture or shift-out empties the register being read.
    // A capture after trst_n has risen follows no run, so it reads all zero.
    if (reset_kind == TCK_RESET) begin
      tdr_control = 20'd0;
      if (offset_ns + tck_period >= capture_edge * tck_period)
        tdr = 20'd0;
      else if (tdr !== 20'd0)
        fail($sformatf("%s: capture at edge %0d after trst_n shows %s", what, capture_edge, tdr_text(tdr)));
    end
    if (tdr[0] === 1'b1 && tdr[18] !== 1'b1)
      fail($sformatf("%s: capture at edge %0d shows a done without the refusal (%s)", what, capture_edge,
                     tdr_text(tdr)));
    captured_done = tdr[0] === 1'b1;

    // settle, then the shown done and the error flag must agree
    tck_wait(6);
    tdr_read(tdr);
    reg_read(ADDR_ERRORS, errors_value);
    if (reset_kind != TCK_RESET && tdr[0] !== errors_value[2])
      fail($sformatf("%s: TDR done %b but ERRORS.MBIST_REFUSED %b", what, tdr[0], errors_value[2]));
    if (reset_kind == NO_RESET)
      check_mbist_result(tdr, 3, 1'b1, what);
    if (tdr[0] === 1'b1 && tdr[18] !== 1'b1)
      fail($sformatf("%s: TDR shows %s", what, tdr_text(tdr)));
    if (reset_kind == TCK_RESET && tdr !== 20'd0)
      fail($sformatf("%s: TDR after trst_n shows %s", what, tdr_text(tdr)));

    // A core reset that ends before the update leaves the core idle, so the
    // request may then start a real test. At any other time nothing starts.
    reg_read(ADDR_STATUS, status);
    if (status[2] === 1'b1) begin
      if (!reset_before_update)
        fail($sformatf("%s: a memory test started (%s)", what, tdr_text(tdr)));
      time_group(3, duration, {what, ", test started after the reset"});
      tdr_wait_done(8, tdr, what);
      check_mbist_result(tdr, 3, 1'b0, {what, ", test started after the reset"});
    end
    $display("crossing: %s, capture at edge %0d %s, settled %s", what, capture_edge,
             captured_done ? "done" : "no done", tdr_text(tdr));
    reg_write(ADDR_ERRORS, 32'hF);
    if (tdr_control[0])
      tdr_stop();
    else
      tck_wait(5);
  endtask

  // Sweeps one reset from the update edge to one tck period past the first
  // edge that shows the done, a position every fifth of a tck period, each
  // captured at that edge; the last three periods are captured at the next
  // edge as well.
  task automatic sweep_done_window(input int reset_kind, input int done_edge, input string name);
    bit seen_done;
    int with_done;
    int without_done;
    int position;
    with_done    = 0;
    without_done = 0;
    for (int capture = done_edge; capture <= done_edge + 1; capture++)
      for (int k = 0; k <= 5 * done_edge + 5; k++) begin
        position = 20 * k + 10;
        if (capture > done_edge && position < 100 * (done_edge - 3))
          continue;
        refused_run(reset_kind, real'(position), capture,
                    $sformatf("%s %0d ns after the run update", name, position), seen_done);
        if (seen_done)
          with_done++;
        else
          without_done++;
      end
    if (reset_kind == CORE_RESET && (with_done == 0 || without_done == 0))
      fail($sformatf("%s sweep saw %0d captures with a done and %0d without: the done window was missed",
                     name, with_done, without_done));
  endtask

  task automatic test_crossing();
    int done_before;
    int done_edge;
    bit seen_done;

    power_up_reset();
    sink_mode = SINK_READY;
    hold_pair(6, "pair held for the refused runs");

    // first tck edge after the update that shows the refusal's done
    done_edge = 0;
    for (int capture = 1; capture <= 8 && done_edge == 0; capture++) begin
      refused_run(NO_RESET, 0.0, capture, "no reset", seen_done);
      if (seen_done)
        done_edge = capture;
    end
    if (done_edge == 0) begin
      fail("a refused run shows no done within eight tck edges");
      return;
    end
    $display("crossing: a refused run shows its done from tck edge %0d after the update", done_edge);

    // rst_n across the run synchronizer: from before the update edge to after the start
    for (int k = -5; k <= 6; k++)
      refused_run(CORE_RESET, k * clk_period + 0.3 * clk_period, done_edge,
                  $sformatf("rst_n %0d clk periods from the run update", k), seen_done);

    // rst_n across the done synchronizer
    sweep_done_window(CORE_RESET, done_edge, "rst_n");

    // trst_n across both synchronizers, one pair held throughout
    for (int k = 0; k <= 5; k++)
      refused_run(TCK_RESET, k * clk_period + 0.3 * clk_period, done_edge,
                  $sformatf("trst_n %0d clk periods from the run update", k), seen_done);
    sweep_done_window(TCK_RESET, done_edge, "trst_n");

    // the held pair then completes with the model's flow
    done_before = flow_done;
    src_pause   = 1'b0;
    wait_flow(done_before + 1, PAIR_WAIT, "pair held under the trst_n sweeps");
    check_counters(flow_done - 1, 1'b0, "pair held under the trst_n sweeps");
    reg_check(ADDR_ERRORS, 32'h0, "crossing end");
    wait_quiet(200);
  endtask

  // ==========================================================================
  // mbist: groups from idle, refusals, run across reset, stopped TCK
  // ==========================================================================

  // wait for STATUS.MBIST to take a level, reading back to back
  task automatic wait_mbist_status(input logic level, input int limit, output longint seen, input string what);
    logic [31:0] status;
    longint      start;
    start = cyc;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[2] === level) begin
        seen = rq_present_cycle;
        return;
      end
      if (cyc - start > limit) begin
        fail($sformatf("%s: STATUS.MBIST not %b after %0d cycles", what, level, limit));
        seen = cyc;
        return;
      end
    end
  endtask

  // The run lasts from the first STATUS read that shows MBIST to the first
  // that no longer does.
  task automatic check_run_length(input int group, input longint duration, input string what);
    if (duration < mbist_cycles(group) || duration > mbist_cycles(group) + MBIST_ALLOWANCE)
      fail($sformatf("%s: group %0d ran for %0d cycles, expected %0d to %0d", what, group, duration,
                     mbist_cycles(group), mbist_cycles(group) + MBIST_ALLOWANCE));
  endtask

  // Power window of each group's first run in this simulation: its March
  // elements, clear of the first and last 16 cycles.
  bit mbist_window_shown [4];

  task automatic mbist_window(input int group, input longint start, input longint stop);
    if (mbist_window_shown[group])
      return;
    mbist_window_shown[group] = 1'b1;
    $display("FIGURE mbist%0d_from_ns %0d", group, longint'($ceil(cycle_start_ns(start + 16))));
    $display("FIGURE mbist%0d_to_ns %0d", group, longint'($floor(cycle_start_ns(stop - 16))));
  endtask

  task automatic time_group(input int group, output longint duration, input string what);
    longint start;
    longint stop;
    wait_mbist_status(1'b1, 200, start, {what, ", start"});
    wait_mbist_status(1'b0, mbist_wait(group), stop, {what, ", end"});
    duration = stop - start;
    check_run_length(group, duration, what);
    mbist_window(group, start, stop);
  endtask

  task automatic run_group(input int group, output longint duration);
    logic [19:0] tdr;
    tdr_start(group);
    time_group(group, duration, $sformatf("group %0d", group));
    tdr_wait_done(8, tdr, $sformatf("group %0d", group));
    check_mbist_result(tdr, group, 1'b0, $sformatf("group %0d from idle", group));
    $display("mbist: group %0d %s after %0d cycles", group, tdr[17:3] == 15'd0 ? "passes" : "fails",
             duration);
  endtask

  // A request while a pair is in hand is refused at once and touches nothing.
  task automatic refused_request(input int group, input string what);
    logic [19:0] tdr;
    tdr_start(group);
    tdr_wait_done(8, tdr, what);
    check_mbist_result(tdr, group, 1'b1, what);
    $display("mbist: %s shows %s", what, tdr_text(tdr));
    reg_check(ADDR_ERRORS, ERROR_MBIST_REFUSED, {"ERRORS after ", what});
    reg_write(ADDR_ERRORS, ERROR_MBIST_REFUSED);
    reg_check_bits(ADDR_STATUS, STATUS_MBIST, 32'h0, {"STATUS after ", what});
    tdr_stop();
  endtask

  // The pair's first beat is offered a set number of cycles after the update
  // is driven, from before the run bit reaches the core to after the test
  // has taken the memories. The request is then refused with the pair taken
  // whole, or group 3 runs in full with the beat held off until it ends. The
  // pair's flow must equal the model's either way.
  task automatic race_first_beat(input int pair, input int offset);
    logic [19:0] tdr;
    logic [31:0] status;
    longint      duration;
    longint      stop;
    int          index;
    int          done_before;
    string       what;
    what        = $sformatf("first beat %0d cycles after the update is driven", offset);
    done_before = flow_done;
    index       = queue_pair_manual(pair, 64'h7FFF_FFFF_FFFF);
    reg_write(ADDR_ALPHA2, pair_alpha[pair]);
    enable_input();
    fork
      tdr_start(3);
      begin
        wait (tap_update === 1'b1);
        cmd_start_at[index] = cyc + offset;
      end
    join
    tck_wait(8);
    tdr_read(tdr);
    reg_read(ADDR_STATUS, status);
    if (tdr[0] === 1'b1) begin
      check_mbist_result(tdr, 3, 1'b1, what);
      reg_check(ADDR_ERRORS, ERROR_MBIST_REFUSED, {"ERRORS after ", what});
      reg_write(ADDR_ERRORS, ERROR_MBIST_REFUSED);
      if (!cmd_started[index])
        fail($sformatf("%s: refused with no beat of the pair taken", what));
    end else begin
      if (status[2] !== 1'b1)
        fail($sformatf("%s: neither refused nor running (%s)", what, tdr_text(tdr)));
      wait_mbist_status(1'b0, mbist_wait(3), stop, what);
      tdr_wait_done(8, tdr, what);
      check_mbist_result(tdr, 3, 1'b0, what);
      if (cmd_started[index] && cmd_first_cycle[index] <= stop - 2)
        fail($sformatf("%s: a tile beat was accepted while MBIST owned the memories", what));
    end
    $display("mbist: %s shows %s", what, tdr_text(tdr));
    tdr_stop();
    wait_flow(done_before + 1, PAIR_WAIT, what);
    if (flow_done > done_before)
      check_counters(flow_done - 1, 1'b0, what);
  endtask

  task automatic done_window_reset(input int reset_edge, input int capture_edge);
    logic [19:0] tdr;
    longint      duration;
    string       what;
    what = $sformatf("reset at tck edge %0d after group 3 ends, capture %0d edges later", reset_edge,
                     capture_edge);
    tdr_start(3);
    time_group(3, duration, "group 3 before a reset in its done window");
    repeat (reset_edge)
      @(posedge tck);
    #5.0;
    fork
      core_reset(4.0 * clk_period, 1'b0);
      begin
        repeat (capture_edge - 1)
          @(negedge tck);
        @(negedge tck);
        tap_sel     = 1'b1;
        tap_capture = 1'b1;
        @(negedge tck);
        tap_capture = 1'b0;
        tap_shift   = 1'b1;
        for (int i = 0; i < TDR_BITS; i++) begin
          tdr[i]  = tap_tdo;
          tap_tdi = tdr_control[i];
          @(negedge tck);
        end
        tap_shift = 1'b0;
        tap_sel   = 1'b0;
      end
    join
    if (tdr[0] === 1'b1)
      check_mbist_result(tdr, 3, 1'b0, what);
    $display("mbist: %s shows %s", what, tdr_text(tdr));
    tck_wait(4);
    tdr_read(tdr);
    if (tdr[0] !== 1'b0)
      fail($sformatf("%s: TDR keeps a done after the reset (%s)", what, tdr_text(tdr)));
    reg_check_bits(ADDR_STATUS, STATUS_MBIST, 32'h0, what);
    tdr_stop();
  endtask

  task automatic test_mbist();
    logic [19:0] tdr;
    longint      duration;
    longint      start;
    longint      seen;
    int          index;
    int          done_before;

    power_up_reset();
    sink_mode = SINK_READY;
    tdr_read(tdr);
    if (tdr !== 20'd0)
      fail($sformatf("TDR after reset shows %s", tdr_text(tdr)));

    // group 0 from idle, with a pair offered while MBIST owns the memories
    tdr_start(0);
    wait_mbist_status(1'b1, 200, start, "group 0 start");
    index = queue_pair(0);
    enable_input();
    wait_mbist_status(1'b0, mbist_wait(0), seen, "group 0 end");
    check_run_length(0, seen - start, "group 0 from idle");
    mbist_window(0, start, seen);
    if (cmd_started[index] && cmd_first_cycle[index] <= seen - 2)
      fail("a tile beat was accepted while MBIST owned the memories");
    tdr_wait_done(8, tdr, "group 0");
    check_mbist_result(tdr, 0, 1'b0, "group 0 from idle");
    $display("mbist: group 0 from idle shows %s after %0d cycles, input held off during the test",
             tdr_text(tdr), seen - start);
    tdr_stop();

    // requests while the pair loads, is processed and is sent, its flow intact
    wait_beat(index, 64, 1000, "pair after group 0");
    refused_request(3, "request during the load");
    cycles(MID_PROCESSING);
    refused_request(1, "request during processing");
    wait_flow_beat(flow_done, 100, PAIR_WAIT, "pair output");
    refused_request(2, "request during output");
    wait_flow(1, PAIR_WAIT, "pair with refused requests");
    check_counters(0, 1'b0, "pair with refused requests");
    reg_check(ADDR_ERRORS, 32'h0, "ERRORS after the refused requests");

    // group 1 from idle, run then left high across a core reset
    run_group(1, duration);
    done_before = flow_done;
    reset_and_probe(1'b0, 1, 1'b0, "reset with run held high");
    reg_check_bits(ADDR_STATUS, STATUS_MBIST, 32'h0, "STATUS after reset with run high");
    tck_wait(4);
    tdr_read(tdr);
    if (tdr[0] !== 1'b0)
      fail($sformatf("TDR keeps a done after the core reset (%s)", tdr_text(tdr)));
    for (int i = 0; i < 30; i++) begin
      tdr_read(tdr);
      if (tdr[0] !== 1'b0)
        fail($sformatf("TDR shows a new done with run held across reset (%s)", tdr_text(tdr)));
      reg_check_bits(ADDR_STATUS, STATUS_MBIST, 32'h0, "STATUS with run held across reset");
      if (errors > 0)
        break;
    end
    wait_flow(done_before + 1, PAIR_WAIT, "pair after reset with run high");
    check_counters(flow_done - 1, 1'b0, "pair after reset with run high");
    tdr_stop();

    // core reset during a running group aborts it, and nothing restarts
    tdr_stop();
    tdr_set(1'b1, 0);
    wait_mbist_status(1'b1, 200, seen, "group 0 before reset");
    cycles(mbist_cycles(0) / 5);
    reset_and_probe(1'b0, -1, 1'b0, "reset during a memory test");
    reg_check_bits(ADDR_STATUS, STATUS_MBIST, 32'h0, "STATUS after a reset during a memory test");
    for (int i = 0; i < 3; i++) begin
      tdr_read(tdr);
      if (tdr[0] !== 1'b0)
        fail($sformatf("TDR shows a done after a reset aborted the test (%s)", tdr_text(tdr)));
    end
    $display("mbist: core reset during group 0 aborts it, TDR shows %s", tdr_text(tdr));

    // trst_n during a running group: the group finishes and its done is not shown
    tdr_stop();
    tdr_set(1'b1, 2);
    wait_mbist_status(1'b1, 200, start, "group 2 before trst_n");
    cycles(mbist_cycles(2) / 5);
    tck_reset(tck_period);
    tdr_control = 20'd0;
    reg_check_bits(ADDR_STATUS, STATUS_MBIST, STATUS_MBIST, "STATUS right after trst_n during a memory test");
    wait_mbist_status(1'b0, mbist_wait(2), seen, "group 2 after trst_n");
    check_run_length(2, seen - start, "group 2 through trst_n");
    tdr_read(tdr);
    if (tdr !== 20'd0)
      fail($sformatf("TDR after trst_n during a memory test shows %s", tdr_text(tdr)));
    reg_check_bits(ADDR_ERRORS, ERROR_MBIST_REFUSED, 32'h0, "ERRORS after trst_n during a memory test");
    $display("mbist: group 2 finishes after trst_n, TDR shows %s", tdr_text(tdr));
    tck_wait(5);

    // group 3 from idle, the frame-2 banks alone
    run_group(3, duration);
    reg_check(ADDR_ERRORS, 32'h0, "ERRORS after group 3");
    tdr_stop();

    // a request racing the first beat of a pair
    for (int offset = 5; offset <= 11; offset++)
      race_first_beat(offset % PAIRS, offset);
    reg_write(ADDR_CTRL, 32'h0);

    // group 2 with TCK stopped for the whole test
    tdr_set(1'b1, 2);
    tck_enable = 1'b0;
    time_group(2, duration, "group 2 with TCK stopped");
    cycles(20);

    // capture at the third edge after TCK restarts: a done shown then must be the new result
    tap_sel     = 1'b1;
    tap_capture = 1'b1;
    tck_enable  = 1'b1;
    repeat (3)
      @(negedge tck);
    tap_capture = 1'b0;
    tap_shift   = 1'b1;
    for (int i = 0; i < TDR_BITS; i++) begin
      tdr[i]  = tap_tdo;
      tap_tdi = tdr_control[i];
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_sel   = 1'b0;
    if (tdr[0] === 1'b1)
      check_mbist_result(tdr, 2, 1'b0, "group 2 right after TCK restarts");
    $display("mbist: capture at the third edge after TCK restarts shows %s", tdr_text(tdr));
    tdr_wait_done(8, tdr, "group 2 with TCK stopped");
    check_mbist_result(tdr, 2, 1'b0, "group 2 with TCK stopped");
    $display("mbist: group 2 with TCK stopped shows %s", tdr_text(tdr));

    // core reset in the done window of a passing group 3: at the first,
    // third or fifth tck edge after the test ends, captured one to three edges later
    for (int reset_edge = 1; reset_edge <= 5; reset_edge += 2)
      for (int capture_edge = 1; capture_edge <= 3; capture_edge++)
        done_window_reset(reset_edge, capture_edge);
    tdr_stop();

    // Test mode holds every memory enable low, so no March operation reaches
    // a macro and each read returns the macro's last output. Every macro of
    // the group must then fail, and no other.
    test_mode = 1'b1;
    for (int group = 0; group < 4; group++) begin
      tdr_start(group);
      time_group(group, duration, $sformatf("group %0d in test mode", group));
      tdr_wait_done(8, tdr, $sformatf("group %0d in test mode", group));
      if (tdr[0] !== 1'b1 || tdr[18] !== 1'b0 || tdr[2:1] !== 2'(group)
          || tdr[17:3] !== group_macros(group))
        fail($sformatf("group %0d in test mode shows %s, expected fail %015b", group, tdr_text(tdr),
                       group_macros(group)));
      $display("mbist: group %0d in test mode shows %s", group, tdr_text(tdr));
      tdr_stop();
    end
    test_mode = 1'b0;
    wait_quiet(100);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (prng_state == 32'h0)
      prng_state = 32'h1;

    // lane count of the design, before anything is driven
    if (LANES != ofe_pkg::LANES || PAIR_CEILING == 0)
      fail($sformatf("testbench built for %0d lanes, design has %0d", LANES, ofe_pkg::LANES));
    #0;
    if (errors == 0)
      load_vectors();

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    if (errors == 0)
      case (test_name)
        "workload":   test_workload();
        "stalls":     test_stalls();
        "registers":  test_registers();
        "framing":    test_framing();
        "resets":     test_resets();
        "crossing":   test_crossing();
        "mbist":      test_mbist();
        "saturation": test_saturation();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
    finish_run();
  end

endmodule

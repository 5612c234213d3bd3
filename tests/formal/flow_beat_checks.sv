// ============================================================================
// flow_beat_checks.sv
// Handshakes and stalls of one flow stream
// ============================================================================

// The stream window runs from the start cycle to the cycle before done,
// the same cycles that OUTPUT_CYCLES counts. The invariants of the read
// pipeline and buffer below make the proof 1-inductive.
module flow_beat_checks (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        done,
  input  logic        m_flow_tvalid,
  input  logic        m_flow_tready,
  input  logic        m_flow_tlast,
  input  logic        issuing,
  input  logic [10:0] issued,
  input  logic [2:0]  credit,
  input  logic [3:0]  read_en,
  input  logic [2:0]  returning,
  input  logic        arrived,
  input  logic [2:0]  fill,
  input  logic [10:0] sent
);

  localparam logic [10:0] BEATS = 11'd1024;

  logic        past_valid = 1'b0;
  logic        active;
  logic        in_window;
  logic        handshake;
  logic        stalled;
  logic [10:0] taken;
  logic [31:0] stalls;
  logic [31:0] cycles;
  logic        cycles_carry;
  logic [3:0]  in_flight;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The sequencer starts a stream only after the last one's done, which
  // output_phase_checks proves as start_outside_phase.
  always_comb begin
    if (!past_valid) begin
      start_in_reset: assume (!reset_n);
    end
    start_when_idle: assume (!(start && active));
  end

  // ==========================================================================
  // Window counts
  // ==========================================================================

  assign in_window = start || (active && !done);
  assign handshake = m_flow_tvalid && m_flow_tready;
  assign stalled   = m_flow_tvalid && !m_flow_tready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active       <= 1'b0;
      taken        <= 11'd0;
      stalls       <= 32'd0;
      cycles       <= 32'd0;
      cycles_carry <= 1'b0;
    end else begin
      active <= (start || active) && !done;
      if (start) begin
        taken        <= {10'd0, handshake};
        stalls       <= {31'd0, stalled};
        cycles       <= 32'd1;
        cycles_carry <= 1'b0;
      end else if (in_window) begin
        taken                  <= taken + {10'd0, handshake};
        stalls                 <= stalls + {31'd0, stalled};
        {cycles_carry, cycles} <= {cycles_carry, 32'd0} | ({1'b0, cycles} + 33'd1);
      end
    end
  end

  // ==========================================================================
  // Stream properties
  // ==========================================================================

  always_comb begin
    if (reset_n) begin
      beats_at_done:       assert (!done || taken == BEATS);
      stall_bound_at_done: assert (!done || cycles_carry || {1'b0, stalls} + {22'd0, BEATS} <= {1'b0, cycles});
      no_done_at_start:    assert (!(start && done));
      quiet_outside:       assert (active || start || !m_flow_tvalid);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assign in_flight = {3'd0, |read_en} + {3'd0, returning[0]} + {3'd0, returning[1]} + {3'd0, returning[2]} +
                     {3'd0, arrived} + {1'b0, fill};

  always_comb begin
    if (reset_n) begin
      read_one_bank:     assert ((read_en & (read_en - 4'd1)) == 4'd0);
      credit_count:      assert ({1'b0, credit} + in_flight == 4'd6);
      issued_count:      assert (issued == sent + {7'd0, in_flight});
      issued_limit:      assert (issued <= BEATS);
      issuing_limit:     assert (!issuing || issued < BEATS);
      issuing_in_stream: assert (!issuing || active);
      issue_finished:    assert (!active || issuing || issued == BEATS);
      idle_outside:      assert (active || (!issuing && in_flight == 4'd0 && !m_flow_tvalid && !done));
      taken_count:       assert (!active || taken == sent - {10'd0, m_flow_tvalid});
      last_beat:         assert (m_flow_tlast == (m_flow_tvalid && sent == BEATS));
      drained_at_done:   assert (!done || (sent == BEATS && !m_flow_tvalid && in_flight == 4'd0 && !issuing && active));
      window_sum:        assert (!active || cycles_carry || {1'b0, stalls} + {22'd0, taken} <= {1'b0, cycles});
    end
  end

endmodule

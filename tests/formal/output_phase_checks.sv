// ============================================================================
// output_phase_checks.sv
// Output phase reference counts at the sequencer ports
// ============================================================================

// The phase runs from the output_start cycle to the last flow beat taken,
// which is the cycle before output_done. The stall strobe lags the stream by
// one cycle, so the stall of a phase cycle arrives in the cycle after it.
// Each reference count wraps at 32 bits and keeps a sticky carry, so that
// it does not share the sequencer's saturating form.
module output_phase_checks #(
  parameter bit STALL = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        output_start,
  input  logic        output_done,
  input  logic        flow_stall,
  input  logic        pair_done,
  input  logic [31:0] output_cycles,
  input  logic [31:0] stall_cycles
);

  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;

  logic        past_valid = 1'b0;
  logic        after_start;
  logic        done_seen;
  logic [31:0] phase_count;
  logic        phase_carry;
  logic [31:0] stall_count;
  logic        stall_carry;
  logic [31:0] phase_expected;
  logic [31:0] stall_expected;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The flow output raises done one cycle after the handshake of beat 1,024,
  // so never in its start cycle.
  always_comb begin
    if (!past_valid) begin
      start_in_reset: assume (!reset_n);
    end
    done_after_start: assume (!(output_start && output_done));
  end

  // ==========================================================================
  // Reference counts
  // ==========================================================================

  // after_start is high from the cycle after output_start through the
  // output_done cycle, so it marks the cycles whose previous cycle lay in
  // the phase.
  assign done_seen = (output_start || after_start) && output_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      after_start <= 1'b0;
      phase_count <= 32'd0;
      phase_carry <= 1'b0;
      stall_count <= 32'd0;
      stall_carry <= 1'b0;
    end else begin
      after_start <= (output_start || after_start) && !output_done;
      if (output_start) begin
        phase_count <= 32'd0;
        phase_carry <= 1'b0;
        stall_count <= 32'd0;
        stall_carry <= 1'b0;
      end else if (after_start) begin
        {phase_carry, phase_count} <= {phase_carry, 32'd0} | ({1'b0, phase_count} + 33'd1);
        if (flow_stall) begin
          {stall_carry, stall_count} <= {stall_carry, 32'd0} | ({1'b0, stall_count} + 33'd1);
        end
      end
    end
  end

  assign phase_expected = phase_carry ? ALL_ONES : phase_count;
  assign stall_expected = stall_carry ? ALL_ONES : stall_count;

  // ==========================================================================
  // Reported values
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (past_valid && $past(reset_n) && reset_n) begin
      pair_done_timing: assert (pair_done == $past(done_seen));
      if (!pair_done) begin
        output_cycles_hold: assert (output_cycles == $past(output_cycles));
      end
    end
  end

  always_comb begin
    if (reset_n) begin
      start_outside_phase: assert (!(output_start && after_start));
    end
    if (reset_n && pair_done) begin
      output_cycles_value: assert (output_cycles == phase_expected);
    end
  end

  // ==========================================================================
  // Reachability
  // ==========================================================================

  // A cover run shows that a pair reaches the update under the assumptions.
  always_comb begin
    if (reset_n) begin
      output_pair_cover: cover (pair_done && output_cycles == 32'd4);
    end
  end

  if (STALL) begin : stall_checks
    always_ff @(posedge clk) begin
      if (past_valid && $past(reset_n) && reset_n && !pair_done) begin
        stall_cycles_hold: assert (stall_cycles == $past(stall_cycles));
      end
    end

    always_comb begin
      if (reset_n && pair_done) begin
        stall_cycles_value: assert (stall_cycles == stall_expected);
      end
      if (reset_n) begin
        stall_pair_cover: cover (pair_done && output_cycles == 32'd4 && stall_cycles == 32'd2);
      end
    end
  end

endmodule

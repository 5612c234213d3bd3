// ============================================================================
// count_step_checks.sv
// Step properties of a saturating 32-bit cycle counter
// ============================================================================

// Every property spans one clock edge and holds from any state, so the
// proof needs no reset sequence and no invariant of the sequencer.
module count_step_checks (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        window,
  input  logic        tick,
  input  logic        update,
  input  logic [31:0] sum,
  input  logic [31:0] reported
);

  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;

  logic        past_valid = 1'b0;
  logic        counting;
  logic [32:0] sum_plus_tick;
  logic [31:0] with_tick;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  assign counting = !clear && window && tick;

  // count including this cycle, clipped to 32 bits
  assign sum_plus_tick = {1'b0, sum} + {32'd0, tick};
  assign with_tick     = sum_plus_tick[32] ? ALL_ONES : sum_plus_tick[31:0];

  // ==========================================================================
  // Reset
  // ==========================================================================

  always_comb begin
    if (!reset_n) begin
      reset_sum:      assert (sum == 32'd0);
      reset_reported: assert (reported == 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid && !$past(reset_n) && reset_n) begin
      reset_release_sum:      assert (sum == 32'd0);
      reset_release_reported: assert (reported == 32'd0);
    end
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (past_valid && $past(reset_n) && reset_n) begin
      if ($past(clear)) begin
        sum_clear: assert (sum == 32'd0);
      end
      if ($past(counting) && $past(sum) != ALL_ONES) begin
        sum_increment: assert (sum == $past(sum) + 32'd1);
      end
      if ($past(counting) && $past(sum) == ALL_ONES) begin
        sum_saturate: assert (sum == ALL_ONES);
      end
      if ($past(!clear && !counting)) begin
        sum_hold: assert (sum == $past(sum));
      end
    end
  end

  // ==========================================================================
  // Reported value
  // ==========================================================================

  // An update in the start cycle of the output pass, where the accumulator
  // does not count, still loads the count with that cycle's tick.
  always_ff @(posedge clk) begin
    if (past_valid && $past(reset_n) && reset_n) begin
      if ($past(update)) begin
        reported_load: assert (reported == $past(with_tick));
      end
      if ($past(update && window && !clear)) begin
        reported_next_sum: assert (reported == sum);
      end
      if ($past(!update)) begin
        reported_hold: assert (reported == $past(reported));
      end
    end
  end

endmodule

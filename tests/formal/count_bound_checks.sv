// ============================================================================
// count_bound_checks.sv
// Stall count against the output count
// ============================================================================

module count_bound_checks (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] output_sum,
  input  logic [31:0] stall_sum,
  input  logic [31:0] output_cycles,
  input  logic [31:0] stall_cycles
);

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) begin
      start_in_reset: assume (!reset_n);
    end
    stall_sum_bound:    assert (stall_sum <= output_sum);
    stall_cycles_bound: assert (stall_cycles <= output_cycles);
  end

endmodule

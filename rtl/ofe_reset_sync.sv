// ============================================================================
// ofe_reset_sync.sv
// Core reset synchronizer with test bypass
// ============================================================================

module ofe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // tester drives the reset directly in test mode
  assign reset_n = test_mode ? rst_n : stage2;

endmodule

// ============================================================================
// flow_out_checks.sv
// Stall strobe and done pulse of the flow output
// ============================================================================

module flow_out_checks (
  input  logic clk,
  input  logic reset_n,
  input  logic m_flow_tvalid,
  input  logic m_flow_tready,
  input  logic m_flow_tlast,
  input  logic stall,
  input  logic done
);

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (past_valid && $past(reset_n) && reset_n) begin
      stall_timing: assert (stall == $past(m_flow_tvalid && !m_flow_tready));
      done_timing:  assert (done == $past(m_flow_tvalid && m_flow_tready && m_flow_tlast));
    end
  end

endmodule

// ============================================================================
// binds.sv
// Checker binds of the saturation proofs, one per task
// ============================================================================

// ----------------------------------------------------------------------------
// Output count steps
// ----------------------------------------------------------------------------

// The output accumulator counts every cycle of the output pass after its
// start cycle, and the update is the pass's done cycle.
`ifdef OUTPUT_STEP
bind ofe_seq count_step_checks u_output_step (
  .clk      (clk),
  .reset_n  (reset_n),
  .clear    (take),
  .window   (back == BACK_RUN && kind == KIND_OUTPUT && !output_start),
  .tick     (1'b1),
  .update   (back == BACK_RUN && kind == KIND_OUTPUT && output_done),
  .sum      (output_sum),
  .reported (output_cycles)
);
`endif

// ----------------------------------------------------------------------------
// Stall count steps
// ----------------------------------------------------------------------------

// The stall accumulator counts the strobe over the output accumulator's
// cycles.
`ifdef STALL_STEP
bind ofe_seq count_step_checks u_stall_step (
  .clk      (clk),
  .reset_n  (reset_n),
  .clear    (take),
  .window   (back == BACK_RUN && kind == KIND_OUTPUT && !output_start),
  .tick     (flow_stall),
  .update   (back == BACK_RUN && kind == KIND_OUTPUT && output_done),
  .sum      (stall_sum),
  .reported (stall_cycles)
);
`endif

// ----------------------------------------------------------------------------
// Output phase at the ports
// ----------------------------------------------------------------------------

`ifdef OUTPUT_PHASE
bind ofe_seq output_phase_checks #(.STALL(1'b0)) u_output_phase (
  .clk           (clk),
  .reset_n       (reset_n),
  .output_start  (output_start),
  .output_done   (output_done),
  .flow_stall    (1'b0),
  .pair_done     (pair_done),
  .output_cycles (output_cycles),
  .stall_cycles  (32'd0)
);
`endif

`ifdef STALL_PHASE
bind ofe_seq output_phase_checks #(.STALL(1'b1)) u_stall_phase (
  .clk           (clk),
  .reset_n       (reset_n),
  .output_start  (output_start),
  .output_done   (output_done),
  .flow_stall    (flow_stall),
  .pair_done     (pair_done),
  .output_cycles (output_cycles),
  .stall_cycles  (stall_cycles)
);
`endif

// ----------------------------------------------------------------------------
// Stall bound
// ----------------------------------------------------------------------------

`ifdef STALL_BOUND
bind ofe_seq count_bound_checks u_stall_bound (
  .clk           (clk),
  .reset_n       (reset_n),
  .output_sum    (output_sum),
  .stall_sum     (stall_sum),
  .output_cycles (output_cycles),
  .stall_cycles  (stall_cycles)
);
`endif

// ----------------------------------------------------------------------------
// Stall strobe
// ----------------------------------------------------------------------------

`ifdef STROBE
bind ofe_flow_out flow_out_checks u_strobe (
  .clk           (clk),
  .reset_n       (reset_n),
  .m_flow_tvalid (m_flow_tvalid),
  .m_flow_tready (m_flow_tready),
  .m_flow_tlast  (m_flow_tlast),
  .stall         (stall),
  .done          (done)
);
`endif

// ----------------------------------------------------------------------------
// Flow stream beats
// ----------------------------------------------------------------------------

`ifdef STREAM_BEATS
bind ofe_flow_out flow_beat_checks u_beats (
  .clk           (clk),
  .reset_n       (reset_n),
  .start         (start),
  .done          (done),
  .m_flow_tvalid (m_flow_tvalid),
  .m_flow_tready (m_flow_tready),
  .m_flow_tlast  (m_flow_tlast),
  .issuing       (issuing),
  .issued        (issued),
  .credit        (credit),
  .read_en       (read_en),
  .returning     (returning),
  .arrived       (arrived),
  .fill          (fill),
  .sent          (sent)
);
`endif

// ----------------------------------------------------------------------------
// Register reads
// ----------------------------------------------------------------------------

`ifdef READ_RELEASED
bind ofe_regs regs_read_checks #(.STALL_MAPPED(1'b0)) u_read (
  .clk           (clk),
  .reset_n       (reset_n),
  .reg_req       (reg_req),
  .reg_we        (reg_we),
  .reg_addr      (reg_addr),
  .reg_ack       (reg_ack),
  .reg_rdata     (reg_rdata),
  .output_cycles (output_cycles),
  .stall_cycles  (32'd0),
  .errors        (errors)
);
`endif

`ifdef READ_PATCHED
bind ofe_regs regs_read_checks #(.STALL_MAPPED(1'b1)) u_read (
  .clk           (clk),
  .reset_n       (reset_n),
  .reg_req       (reg_req),
  .reg_we        (reg_we),
  .reg_addr      (reg_addr),
  .reg_ack       (reg_ack),
  .reg_rdata     (reg_rdata),
  .output_cycles (output_cycles),
  .stall_cycles  (stall_cycles),
  .errors        (errors)
);
`endif

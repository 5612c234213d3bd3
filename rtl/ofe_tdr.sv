// ============================================================================
// ofe_tdr.sv
// Memory BIST test data register on TCK
// ============================================================================

module ofe_tdr (
  input  logic        tck,
  input  logic        trst_n,

  // TAP
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // control stage
  output logic        run,
  output logic [1:0]  group,

  // result, core clock domain
  input  logic        done,
  input  logic        refused,
  input  logic [1:0]  tested_group,
  input  logic [14:0] fail
);

  // ==========================================================================
  // Result copy
  // ==========================================================================

  logic        done_sync;
  logic [2:0]  done_history;
  logic        done_rise;
  logic        done_steady;
  logic        shown_done;
  logic        copy_refused;
  logic [1:0]  copy_group;
  logic [14:0] copy_fail;

  ofe_sync #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk      (tck),
    .reset_n  (trst_n),
    .async_in (done),
    .sync_out (done_sync)
  );

  // The result is copied on the rising edge of the synchronized done. A core
  // reset can clear the result between that edge and the copy, so done is shown
  // only once the synchronized done has stayed high through a sample taken
  // after the copy.
  assign done_rise   = done_sync & ~done_history[0];
  assign done_steady = done_sync & (&done_history);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_history <= 3'b000;
      shown_done   <= 1'b0;
      copy_refused <= 1'b0;
      copy_group   <= 2'd0;
      copy_fail    <= 15'h0;
    end else begin
      done_history <= {done_history[1:0], done_sync};
      if (!done_sync) begin
        shown_done   <= 1'b0;
        copy_refused <= 1'b0;
        copy_group   <= 2'd0;
        copy_fail    <= 15'h0;
      end else if (done_rise) begin
        copy_refused <= refused;
        copy_group   <= tested_group;
        copy_fail    <= fail;
      end else if (done_steady) begin
        shown_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Shift register and update stage
  // ==========================================================================

  logic [19:0] shift_reg;
  logic [19:0] capture_word;

  assign capture_word = {1'b0, copy_refused, copy_fail, copy_group, shown_done};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_reg <= 20'h0;
      run       <= 1'b0;
      group     <= 2'd0;
    end else if (tap_sel) begin
      if (tap_capture) begin
        shift_reg <= capture_word;
      end else if (tap_shift) begin
        shift_reg <= {tap_tdi, shift_reg[19:1]};
      end else if (tap_update) begin
        run   <= shift_reg[0];
        group <= shift_reg[2:1];
      end
    end
  end

  assign tap_tdo = shift_reg[0];

endmodule

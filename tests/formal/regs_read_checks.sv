// ============================================================================
// regs_read_checks.sv
// Register reads of OUTPUT_CYCLES and STALL_CYCLES
// ============================================================================

// A read is taken in the cycle that reg_req is first seen high and is
// answered in the next one. Without STALL_MAPPED, word 0x0B is the unmapped
// offset of release 1.1.
module regs_read_checks #(
  parameter bit STALL_MAPPED = 1'b1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic [31:0] output_cycles,
  input  logic [31:0] stall_cycles,
  input  logic [3:0]  errors
);

  localparam logic [5:0] WORD_OUTPUT_CYCLES = 6'h0A;
  localparam logic [5:0] WORD_STALL_CYCLES  = 6'h0B;

  logic past_valid = 1'b0;
  logic read_seen;
  logic read_acknowledged;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  assign read_seen         = reg_req && !reg_ack && !reg_we;
  assign read_acknowledged = reg_ack && !reg_we;

  always_ff @(posedge clk) begin
    if (past_valid && $past(reset_n) && reset_n) begin
      if ($past(read_seen && reg_addr[7:2] == WORD_OUTPUT_CYCLES)) begin
        output_read_ack:  assert (reg_ack);
        output_read_data: assert (reg_rdata == $past(output_cycles));
      end
      if ($past(read_seen && reg_addr[7:2] == WORD_STALL_CYCLES)) begin
        stall_read_ack:  assert (reg_ack);
        stall_read_data: assert (reg_rdata == (STALL_MAPPED ? $past(stall_cycles) : 32'd0));
      end
      if ($past(read_acknowledged && reg_addr[7:2] == WORD_STALL_CYCLES)) begin
        stall_read_address_error: assert (errors[3] == (STALL_MAPPED ? $past(errors[3]) : 1'b1));
      end
    end
  end

endmodule

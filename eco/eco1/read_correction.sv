// ============================================================================
// read_correction.sv
// ECO 1 correction of the register read path
// ============================================================================

// The released read multiplexer returns 0 for word 0x0B and the revision
// 0x01 for word 0x00, and a read of word 0x0B sets ERRORS.ADDRESS. These
// gates take the released next states of reg_rdata and ERRORS.ADDRESS and
// give the patched ones; equivalence with the patched RTL proves the sum.
// They are drawn as cells, so that each released next state passes through
// one AND-OR cell only: its path from reg_addr had 0.40 ns to spare.
module read_correction (
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:2]  reg_addr,
  input  logic        reg_ack,
  input  logic        address_error,
  input  logic [31:0] stall_cycles,
  input  logic [31:0] rdata_released,
  input  logic        address_error_released,
  output logic [31:0] rdata_next,
  output logic        address_error_next
);

  logic idle_write;
  logic read_seen;
  logic read_acknowledged;
  logic stall_high;
  logic stall_low;
  logic stall_word;
  logic identity_high;
  logic identity_low;
  logic identity_word;
  logic stall_read;
  logic identity_read;
  logic error_keep;
  logic bit0_released;
  logic bit1_released;
  logic [31:0] stall_late;

  // request decode
  sg13g2_nor2_1  u_idle_write  (.A(reg_ack), .B(reg_we), .Y(idle_write));
  sg13g2_and2_1  u_read_seen   (.A(reg_req), .B(idle_write), .X(read_seen));
  sg13g2_nor2b_1 u_read_ack    (.A(reg_we), .B_N(reg_ack), .Y(read_acknowledged));

  // word 0x0B
  sg13g2_and3_1  u_stall_high  (.A(reg_addr[5]), .B(reg_addr[3]), .C(reg_addr[2]), .X(stall_high));
  sg13g2_nor3_1  u_stall_low   (.A(reg_addr[7]), .B(reg_addr[6]), .C(reg_addr[4]), .Y(stall_low));
  sg13g2_and2_1  u_stall_word  (.A(stall_high), .B(stall_low), .X(stall_word));
  sg13g2_and2_1  u_stall_read  (.A(read_seen), .B(stall_word), .X(stall_read));
  sg13g2_and2_1  u_error_keep  (.A(read_acknowledged), .B(stall_word), .X(error_keep));

  // word 0x00
  sg13g2_nor3_1  u_id_high     (.A(reg_addr[7]), .B(reg_addr[6]), .C(reg_addr[5]), .Y(identity_high));
  sg13g2_nor3_1  u_id_low      (.A(reg_addr[4]), .B(reg_addr[3]), .C(reg_addr[2]), .Y(identity_low));
  sg13g2_and2_1  u_id_word     (.A(identity_high), .B(identity_low), .X(identity_word));
  sg13g2_and2_1  u_id_read     (.A(read_seen), .B(identity_word), .X(identity_read));

  // revision bits 1:0 from 01 to 10
  sg13g2_nor2b_1 u_bit0        (.A(identity_read), .B_N(rdata_released[0]), .Y(bit0_released));
  sg13g2_or2_1   u_bit1        (.A(rdata_released[1]), .B(identity_read), .X(bit1_released));

  // The read data registers are clocked later than the count, on the
  // register port's tree: the count reaches them through a delay cell, or
  // hold missed by 8 ps at the fast corner.
  for (genvar k = 0; k < 32; k++) begin : g_late
    sg13g2_dlygate4sd1_1 u_late (.A(stall_cycles[k]), .X(stall_late[k]));
  end

  // read data
  sg13g2_a21o_1  u_rdata0      (.A1(stall_read), .A2(stall_late[0]), .B1(bit0_released), .X(rdata_next[0]));
  sg13g2_a21o_1  u_rdata1      (.A1(stall_read), .A2(stall_late[1]), .B1(bit1_released), .X(rdata_next[1]));
  for (genvar k = 2; k < 32; k++) begin : g_rdata
    sg13g2_a21o_1 u_rdata (.A1(stall_read), .A2(stall_late[k]), .B1(rdata_released[k]), .X(rdata_next[k]));
  end

  // address error
  sg13g2_mux2_1  u_error       (.A0(address_error_released), .A1(address_error), .S(error_keep),
                                .X(address_error_next));

endmodule

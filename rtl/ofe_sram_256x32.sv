// ============================================================================
// ofe_sram_256x32.sv
// Wrapper of the 256x32 SRAM macro
// ============================================================================

module ofe_sram_256x32 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,

  // functional port
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // BIST port
  input  logic        bist_clk,
  input  logic        bist_select,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // ==========================================================================
  // BIST enable and guard
  // ==========================================================================

  // A_BIST_EN is the second stage behind bist_select. The stage before it and
  // the one after it give a window of three cycles around every change of
  // A_BIST_EN in which neither enable can be launched.
  logic select_stage;
  logic bist_enable;
  logic select_history;
  logic functional_window;
  logic bist_window;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_stage   <= 1'b0;
      bist_enable    <= 1'b0;
      select_history <= 1'b0;
    end else begin
      select_stage   <= bist_select;
      bist_enable    <= select_stage;
      select_history <= bist_enable;
    end
  end

  assign functional_window = ~(bist_select | select_stage | bist_enable | select_history);
  assign bist_window       = bist_select & select_stage & bist_enable & select_history;

  // ==========================================================================
  // Functional launch registers
  // ==========================================================================

  logic        men_launch;
  logic        wen_launch;
  logic        ren_launch;
  logic [7:0]  addr_launch;
  logic [31:0] din_launch;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      men_launch  <= 1'b0;
      wen_launch  <= 1'b0;
      ren_launch  <= 1'b0;
      addr_launch <= 8'h0;
      din_launch  <= 32'h0;
    end else begin
      men_launch  <= en & functional_window;
      wen_launch  <= en & we;
      ren_launch  <= en & ~we;
      addr_launch <= addr;
      din_launch  <= wdata;
    end
  end

  // ==========================================================================
  // BIST launch registers
  // ==========================================================================

  logic       bist_men_launch;
  logic       bist_wen_launch;
  logic       bist_ren_launch;
  logic [7:0] bist_addr_launch;
  logic       bist_in_range;
  logic       bist_even_launch;
  logic       bist_odd_launch;
  logic       pattern_even;
  logic       pattern_odd;

  // The upper half of the group's 512-word sweep is skipped.
  assign bist_in_range = ~bist_addr[8];

  // March word, one bit for even and one for odd data lines
  assign pattern_even = bist_invert ^ (bist_checker & ~bist_addr[0]);
  assign pattern_odd  = bist_invert ^ (bist_checker & bist_addr[0]);

  always_ff @(posedge bist_clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_men_launch  <= 1'b0;
      bist_wen_launch  <= 1'b0;
      bist_ren_launch  <= 1'b0;
      bist_addr_launch <= 8'h0;
      bist_even_launch <= 1'b0;
      bist_odd_launch  <= 1'b0;
    end else begin
      bist_men_launch  <= bist_valid & bist_in_range & bist_window;
      bist_wen_launch  <= bist_write;
      bist_ren_launch  <= ~bist_write;
      bist_addr_launch <= bist_addr[7:0];
      bist_even_launch <= pattern_even;
      bist_odd_launch  <= pattern_odd;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] macro_bist_din;
  logic [31:0] macro_dout;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i % 2 == 0) begin
        macro_bist_din[i] = bist_even_launch;
      end else begin
        macro_bist_din[i] = bist_odd_launch;
      end
    end
  end

  // Enables are held off in scan so that shifting never reaches the array.
  // The AND with test_mode is the only gate between a launch register and a
  // macro pin, and test_mode is static in every mode. March C- writes whole
  // words, so the BIST mask is tied high.
  // Frame 2 is always written in whole words, so the mask is tied high.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_launch & ~test_mode),
    .A_WEN       (wen_launch),
    .A_REN       (ren_launch),
    .A_ADDR      (addr_launch),
    .A_DIN       (din_launch),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men_launch & ~test_mode),
    .A_BIST_WEN  (bist_wen_launch),
    .A_BIST_REN  (bist_ren_launch),
    .A_BIST_ADDR (bist_addr_launch),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // ==========================================================================
  // Capture register
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rdata <= 32'h0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  // expected data travels with the read, three cycles to the capture register
  logic [2:0] check_pipe;
  logic [2:0] invert_pipe;
  logic [2:0] checker_pipe;
  logic [2:0] parity_pipe;
  logic       expect_even;
  logic       expect_odd;
  logic [31:0] expected;
  logic       mismatch;

  always_ff @(posedge bist_clk or negedge reset_n) begin
    if (!reset_n) begin
      check_pipe   <= 3'h0;
      invert_pipe  <= 3'h0;
      checker_pipe <= 3'h0;
      parity_pipe  <= 3'h0;
    end else begin
      check_pipe   <= {check_pipe[1:0], bist_valid & bist_in_range & ~bist_write & bist_window};
      invert_pipe  <= {invert_pipe[1:0], bist_invert};
      checker_pipe <= {checker_pipe[1:0], bist_checker};
      parity_pipe  <= {parity_pipe[1:0], bist_addr[0]};
    end
  end

  assign expect_even = invert_pipe[2] ^ (checker_pipe[2] & ~parity_pipe[2]);
  assign expect_odd  = invert_pipe[2] ^ (checker_pipe[2] & parity_pipe[2]);
  assign expected    = {16{expect_odd, expect_even}};
  assign mismatch    = check_pipe[2] & (|(rdata ^ expected));

  always_ff @(posedge bist_clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule

// ============================================================================
// ofe_pyramid.sv
// Levels 1 and 2 of both frame pyramids
// ============================================================================

module ofe_pyramid (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         start,
  output logic         done,

  // frame 1 bank
  output logic         f1_en,
  output logic         f1_we,
  output logic [8:0]   f1_addr,
  output logic [63:0]  f1_wdata,
  input  logic [63:0]  f1_rdata,

  // frame 2 banks
  output logic [3:0]   f2_en,
  output logic [3:0]   f2_we,
  output logic [31:0]  f2_addr,
  output logic [127:0] f2_wdata,
  input  logic [127:0] f2_rdata
);

  // ==========================================================================
  // Span schedule
  // ==========================================================================

  // Span n builds output word n: 0..63 at level 1, 64..79 at level 2. Each
  // span takes five cycles. Phases 0..3 read frame 1 (rows 2y and 2y+1,
  // words 2j and 2j+1), phases 0..1 read words 2j and 2j+1 of the four
  // frame-2 banks, and phase 4 writes the word of the previous span.
  localparam logic [6:0] LAST_SPAN = 7'd80;

  logic       running;
  logic [6:0] span;
  logic [2:0] phase;
  logic [6:0] previous;
  logic       span_end;
  logic       finish;

  assign span_end = (phase == 3'd4);
  assign finish   = running & span_end & (span == LAST_SPAN);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running  <= 1'b0;
      span     <= 7'd0;
      phase    <= 3'd0;
      previous <= 7'd0;
      done     <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        running <= 1'b1;
        span    <= 7'd0;
        phase   <= 3'd0;
      end else if (running) begin
        if (span_end) begin
          running  <= ~finish;
          span     <= span + 7'd1;
          phase    <= 3'd0;
          previous <= span;
        end else begin
          phase <= phase + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Addresses
  // ==========================================================================

  logic       read_span;
  logic       write_span;
  logic       upper;
  logic [8:0] f1_read_addr;
  logic [7:0] f2_read_addr;
  logic [8:0] f1_write_addr;
  logic [7:0] f2_write_addr;
  logic       write_row;

  assign read_span  = running & (span != LAST_SPAN);
  assign write_span = running & (span != 7'd0);
  assign upper      = span[6];

  // reads of the finer level
  assign f1_read_addr = upper ? {3'b100, span[3:1], phase[1], span[0], phase[0]}
                              : {1'b0, span[5:2], phase[1], span[1:0], phase[0]};
  assign f2_read_addr = upper ? {3'b100, span[3:1], span[0], phase[0]}
                              : {1'b0, span[5:2], span[1:0], phase[0]};

  // write of the previous span
  assign f1_write_addr = 9'd256 + {2'b00, previous};
  assign f2_write_addr = previous[6] ? 8'd160 + {5'd0, previous[3:2], previous[0]}
                                     : 8'd128 + {3'd0, previous[5:3], previous[1:0]};
  assign write_row     = previous[6] ? previous[1] : previous[2];

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  logic [7:0] f2_addr_reg;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      f1_en       <= 1'b0;
      f1_we       <= 1'b0;
      f1_addr     <= 9'd0;
      f2_en       <= 4'd0;
      f2_we       <= 4'd0;
      f2_addr_reg <= 8'd0;
    end else begin
      f1_en <= 1'b0;
      f1_we <= 1'b0;
      f2_en <= 4'd0;
      f2_we <= 4'd0;
      if (span_end) begin
        f1_en       <= write_span;
        f1_we       <= write_span;
        f1_addr     <= f1_write_addr;
        f2_en       <= {4{write_span}} & {write_row, write_row, ~write_row, ~write_row};
        f2_we       <= {4{write_span}} & {write_row, write_row, ~write_row, ~write_row};
        f2_addr_reg <= f2_write_addr;
      end else begin
        f1_en   <= read_span;
        f1_addr <= f1_read_addr;
        if (!phase[1]) begin
          f2_en       <= {4{read_span}};
          f2_addr_reg <= f2_read_addr;
        end
      end
    end
  end

  assign f2_addr = {4{f2_addr_reg}};

  // ==========================================================================
  // Read data transport
  // ==========================================================================

  // Data of the read issued at (span n, phase p) is in the transport
  // registers while the schedule stands at (span n+1, phase p).
  logic [63:0]  f1_data;
  logic [127:0] f2_data;
  logic         data_span;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      f1_data <= 64'd0;
      f2_data <= 128'd0;
    end else begin
      f1_data <= f1_rdata;
      f2_data <= f2_rdata;
    end
  end

  assign data_span = write_span;

  // ==========================================================================
  // Frame 1 average
  // ==========================================================================

  // Phases 0 and 1 keep the upper row's pair sums plus the rounding term,
  // phases 2 and 3 add the lower row and write the result byte.
  logic [79:0] top_sum;
  logic [35:0] pair_sum;
  logic [39:0] total;
  logic [63:0] average;
  logic        lower_word;

  assign lower_word = ~phase[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_sum[9*k +: 9] = {1'b0, f1_data[16*k +: 8]} + {1'b0, f1_data[16*k+8 +: 8]};
    end
    for (int k = 0; k < 4; k++) begin
      total[10*k +: 10] = (lower_word ? top_sum[10*k +: 10] : top_sum[10*k+40 +: 10]) + {1'b0, pair_sum[9*k +: 9]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      top_sum <= 80'd0;
      average <= 64'd0;
    end else if (data_span && !span_end) begin
      for (int k = 0; k < 4; k++) begin
        if (!phase[1] && !phase[0]) begin
          top_sum[10*k +: 10] <= {1'b0, pair_sum[9*k +: 9]} + 10'd2;
        end
        if (!phase[1] && phase[0]) begin
          top_sum[10*k+40 +: 10] <= {1'b0, pair_sum[9*k +: 9]} + 10'd2;
        end
        if (phase[1] && !phase[0]) begin
          average[8*k +: 8] <= total[10*k+2 +: 8];
        end
        if (phase[1] && phase[0]) begin
          average[8*k+32 +: 8] <= total[10*k+2 +: 8];
        end
      end
    end
  end

  assign f1_wdata = average;

  // ==========================================================================
  // Frame 2 average
  // ==========================================================================

  // Pixel q of a bank word holds output column parity q & 1, and output
  // position 2h + (q >> 1) for word 2j + h.
  logic [31:0] bank_average;
  logic [31:0] even_word;
  logic [31:0] odd_word;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      bank_average[8*q +: 8] = 8'(({2'b00, f2_data[8*q +: 8]} + {2'b00, f2_data[32+8*q +: 8]} +
                                   {2'b00, f2_data[64+8*q +: 8]} + {2'b00, f2_data[96+8*q +: 8]} + 10'd2) >> 2);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      even_word <= 32'd0;
      odd_word  <= 32'd0;
    end else if (data_span && !phase[1] && !span_end) begin
      if (phase[0]) begin
        even_word[31:16] <= {bank_average[23:16], bank_average[7:0]};
        odd_word[31:16]  <= {bank_average[31:24], bank_average[15:8]};
      end else begin
        even_word[15:0] <= {bank_average[23:16], bank_average[7:0]};
        odd_word[15:0]  <= {bank_average[31:24], bank_average[15:8]};
      end
    end
  end

  assign f2_wdata = {odd_word, even_word, odd_word, even_word};

endmodule

// ============================================================================
// ofe_lane.sv
// Jacobi update of one flow pixel
// ============================================================================

module ofe_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] flow_north,
  input  logic [31:0] flow_south,
  input  logic [31:0] flow_west,
  input  logic [31:0] flow_east,
  input  logic [31:0] coef,
  output logic [31:0] flow_new
);

  // Flow words are {v, u}. The coefficient word {e, b, a} enters one cycle
  // after its neighbors, in step with stage 2, which saves a register copy.

  // The sums are built from explicit partial-product rows, carry-save
  // compression and a parallel-prefix adder, because synthesis maps plain
  // operators to ripple-carry adders, which do not fit a stage. Every row
  // is taken modulo 2^32, so each result is exact in its low bits.

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  localparam int MAX_ROWS = 16;

  // One 3:2 pass over the first count rows. Rows beyond count are zero.
  function automatic logic [MAX_ROWS-1:0][31:0] compress(
    input logic [MAX_ROWS-1:0][31:0] rows,
    input int                        count
  );
    logic [MAX_ROWS-1:0][31:0] result;
    int                        groups;
    groups = count / 3;
    result = '0;
    for (int k = 0; k < MAX_ROWS / 3; k++) begin
      if (k < groups) begin
        result[2*k]   = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
        result[2*k+1] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2]) | (rows[3*k+1] & rows[3*k+2])) << 1;
      end
    end
    for (int r = 0; r < MAX_ROWS; r++) begin
      if ((r >= 3 * groups) && (r < count)) begin
        result[r - groups] = rows[r];
      end
    end
    return result;
  endfunction

  // Sklansky parallel-prefix adder
  function automatic logic [31:0] prefix_add(
    input logic [31:0] x,
    input logic [31:0] y,
    input logic        carry_in
  );
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    int          lower;
    generate_bits   = x & y;
    propagate_bits  = x ^ y;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          lower              = ((i >> level) << level) - 1;
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[lower]);
          group_propagate[i] = group_propagate[i] & group_propagate[lower];
        end
      end
    end
    return propagate_bits ^ {group_generate[30:0], carry_in};
  endfunction

  // Radix-4 Booth rows of multiplier times multiplicand, with the +1 of each
  // negated row gathered in row 5.
  function automatic logic [5:0][31:0] booth_rows(
    input logic [8:0]  multiplier,
    input logic [31:0] multiplicand
  );
    logic [5:0][31:0] rows;
    logic [10:0]      digits;
    logic [31:0]      magnitude;
    logic             negative;
    digits = {multiplier[8], multiplier, 1'b0};
    rows   = '0;
    for (int i = 0; i < 5; i++) begin
      negative = digits[2*i+2] && !(digits[2*i+1] && digits[2*i]);
      if (digits[2*i+1] ^ digits[2*i]) begin
        magnitude = multiplicand;
      end else if (digits[2*i+2] ^ digits[2*i+1]) begin
        magnitude = multiplicand << 1;
      end else begin
        magnitude = '0;
      end
      rows[i] = (negative ? ~magnitude : magnitude) << (2 * i);
      rows[5][2*i] = negative;
    end
    return rows;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: neighbor means
  // --------------------------------------------------------------------------

  logic [MAX_ROWS-1:0][31:0] mean_u_rows5;
  logic [MAX_ROWS-1:0][31:0] mean_u_rows4;
  logic [MAX_ROWS-1:0][31:0] mean_u_rows3;
  logic [MAX_ROWS-1:0][31:0] mean_u_rows2;
  logic [MAX_ROWS-1:0][31:0] mean_v_rows5;
  logic [MAX_ROWS-1:0][31:0] mean_v_rows4;
  logic [MAX_ROWS-1:0][31:0] mean_v_rows3;
  logic [MAX_ROWS-1:0][31:0] mean_v_rows2;
  logic [31:0]               sum_u;
  logic [31:0]               sum_v;

  always_comb begin
    mean_u_rows5    = '0;
    mean_u_rows5[0] = 32'(signed'(flow_north[15:0]));
    mean_u_rows5[1] = 32'(signed'(flow_south[15:0]));
    mean_u_rows5[2] = 32'(signed'(flow_west[15:0]));
    mean_u_rows5[3] = 32'(signed'(flow_east[15:0]));
    mean_u_rows5[4] = 32'd2;
    mean_v_rows5    = '0;
    mean_v_rows5[0] = 32'(signed'(flow_north[31:16]));
    mean_v_rows5[1] = 32'(signed'(flow_south[31:16]));
    mean_v_rows5[2] = 32'(signed'(flow_west[31:16]));
    mean_v_rows5[3] = 32'(signed'(flow_east[31:16]));
    mean_v_rows5[4] = 32'd2;
  end

  assign mean_u_rows4 = compress(mean_u_rows5, 5);
  assign mean_u_rows3 = compress(mean_u_rows4, 4);
  assign mean_u_rows2 = compress(mean_u_rows3, 3);
  assign sum_u        = prefix_add(mean_u_rows2[0], mean_u_rows2[1], 1'b0);
  assign mean_v_rows4 = compress(mean_v_rows5, 5);
  assign mean_v_rows3 = compress(mean_v_rows4, 4);
  assign mean_v_rows2 = compress(mean_v_rows3, 3);
  assign sum_v        = prefix_add(mean_v_rows2[0], mean_v_rows2[1], 1'b0);

  logic [15:0] mean_u1;
  logic [15:0] mean_v1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mean_u1 <= '0;
      mean_v1 <= '0;
    end else begin
      mean_u1 <= sum_u[17:2];
      mean_v1 <= sum_v[17:2];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: data term t = (a*ubar + b*vbar + e*2^11 + 128) >> 8
  // --------------------------------------------------------------------------

  logic [8:0]                coef_a;
  logic [8:0]                coef_b;
  logic [5:0][31:0]          term_rows_a;
  logic [5:0][31:0]          term_rows_b;
  logic [MAX_ROWS-1:0][31:0] term_rows12;
  logic [MAX_ROWS-1:0][31:0] term_rows8;
  logic [MAX_ROWS-1:0][31:0] term_rows6;
  logic [MAX_ROWS-1:0][31:0] term_rows4;
  logic [MAX_ROWS-1:0][31:0] term_rows3;
  logic [MAX_ROWS-1:0][31:0] term_rows2;
  logic [31:0]               term_sum;

  assign coef_a      = coef[8:0];
  assign coef_b      = coef[17:9];
  assign term_rows_a = booth_rows(coef_a, 32'(signed'(mean_u1)));
  assign term_rows_b = booth_rows(coef_b, 32'(signed'(mean_v1)));

  // Row 10 carries the e term, the rounding constant and the +1 bits of
  // the a rows, which occupy disjoint bits.
  always_comb begin
    term_rows12     = '0;
    term_rows12[0]  = term_rows_a[0];
    term_rows12[1]  = term_rows_a[1];
    term_rows12[2]  = term_rows_a[2];
    term_rows12[3]  = term_rows_a[3];
    term_rows12[4]  = term_rows_a[4];
    term_rows12[5]  = term_rows_b[0];
    term_rows12[6]  = term_rows_b[1];
    term_rows12[7]  = term_rows_b[2];
    term_rows12[8]  = term_rows_b[3];
    term_rows12[9]  = term_rows_b[4];
    term_rows12[10] = (32'(signed'(coef[31:18])) << 11) | 32'd128 | term_rows_a[5];
    term_rows12[11] = term_rows_b[5];
  end

  assign term_rows8 = compress(term_rows12, 12);
  assign term_rows6 = compress(term_rows8, 8);
  assign term_rows4 = compress(term_rows6, 6);
  assign term_rows3 = compress(term_rows4, 4);
  assign term_rows2 = compress(term_rows3, 3);
  assign term_sum   = prefix_add(term_rows2[0], term_rows2[1], 1'b0);

  logic [17:0] term2;
  logic [8:0]  coef_a2;
  logic [8:0]  coef_b2;
  logic [15:0] mean_u2;
  logic [15:0] mean_v2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      term2   <= '0;
      coef_a2 <= '0;
      coef_b2 <= '0;
      mean_u2 <= '0;
      mean_v2 <= '0;
    end else begin
      term2   <= term_sum[25:8];
      coef_a2 <= coef_a;
      coef_b2 <= coef_b;
      mean_u2 <= mean_u1;
      mean_v2 <= mean_v1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: corrections (a*t + 128) >> 8 and (b*t + 128) >> 8
  // --------------------------------------------------------------------------

  logic [5:0][31:0]          correction_rows_u;
  logic [5:0][31:0]          correction_rows_v;
  logic [MAX_ROWS-1:0][31:0] correction_u_rows6;
  logic [MAX_ROWS-1:0][31:0] correction_u_rows4;
  logic [MAX_ROWS-1:0][31:0] correction_u_rows3;
  logic [MAX_ROWS-1:0][31:0] correction_u_rows2;
  logic [MAX_ROWS-1:0][31:0] correction_v_rows6;
  logic [MAX_ROWS-1:0][31:0] correction_v_rows4;
  logic [MAX_ROWS-1:0][31:0] correction_v_rows3;
  logic [MAX_ROWS-1:0][31:0] correction_v_rows2;
  logic [31:0]               product_u;
  logic [31:0]               product_v;

  assign correction_rows_u = booth_rows(coef_a2, 32'(signed'(term2)));
  assign correction_rows_v = booth_rows(coef_b2, 32'(signed'(term2)));

  always_comb begin
    correction_u_rows6    = '0;
    correction_u_rows6[0] = correction_rows_u[0];
    correction_u_rows6[1] = correction_rows_u[1];
    correction_u_rows6[2] = correction_rows_u[2];
    correction_u_rows6[3] = correction_rows_u[3];
    correction_u_rows6[4] = correction_rows_u[4];
    correction_u_rows6[5] = correction_rows_u[5] | 32'd128;
    correction_v_rows6    = '0;
    correction_v_rows6[0] = correction_rows_v[0];
    correction_v_rows6[1] = correction_rows_v[1];
    correction_v_rows6[2] = correction_rows_v[2];
    correction_v_rows6[3] = correction_rows_v[3];
    correction_v_rows6[4] = correction_rows_v[4];
    correction_v_rows6[5] = correction_rows_v[5] | 32'd128;
  end

  assign correction_u_rows4 = compress(correction_u_rows6, 6);
  assign correction_u_rows3 = compress(correction_u_rows4, 4);
  assign correction_u_rows2 = compress(correction_u_rows3, 3);
  assign product_u          = prefix_add(correction_u_rows2[0], correction_u_rows2[1], 1'b0);
  assign correction_v_rows4 = compress(correction_v_rows6, 6);
  assign correction_v_rows3 = compress(correction_v_rows4, 4);
  assign correction_v_rows2 = compress(correction_v_rows3, 3);
  assign product_v          = prefix_add(correction_v_rows2[0], correction_v_rows2[1], 1'b0);

  logic [18:0] correction_u3;
  logic [18:0] correction_v3;
  logic [15:0] mean_u3;
  logic [15:0] mean_v3;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      correction_u3 <= '0;
      correction_v3 <= '0;
      mean_u3       <= '0;
      mean_v3       <= '0;
    end else begin
      correction_u3 <= product_u[26:8];
      correction_v3 <= product_v[26:8];
      mean_u3       <= mean_u2;
      mean_v3       <= mean_v2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: subtract and saturate
  // --------------------------------------------------------------------------

  logic [31:0] difference_u;
  logic [31:0] difference_v;
  logic [15:0] saturated_u;
  logic [15:0] saturated_v;

  assign difference_u = prefix_add(32'(signed'(mean_u3)), ~32'(signed'(correction_u3)), 1'b1);
  assign difference_v = prefix_add(32'(signed'(mean_v3)), ~32'(signed'(correction_v3)), 1'b1);

  // The difference fits 20 bits; bits 19:15 all equal means no overflow.
  always_comb begin
    if (difference_u[19:15] == 5'b00000 || difference_u[19:15] == 5'b11111) begin
      saturated_u = difference_u[15:0];
    end else if (difference_u[19]) begin
      saturated_u = 16'h8000;
    end else begin
      saturated_u = 16'h7fff;
    end
  end

  always_comb begin
    if (difference_v[19:15] == 5'b00000 || difference_v[19:15] == 5'b11111) begin
      saturated_v = difference_v[15:0];
    end else if (difference_v[19]) begin
      saturated_v = 16'h8000;
    end else begin
      saturated_v = 16'h7fff;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flow_new <= '0;
    end else begin
      flow_new <= {saturated_v, saturated_u};
    end
  end

endmodule
